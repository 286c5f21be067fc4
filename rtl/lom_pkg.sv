// ============================================================================
// lom_pkg.sv : shared sizes of the odometry engine
// ============================================================================

package lom_pkg;

  // Sizes
  localparam int BANKS           = 8;
  localparam int FEATURES        = 1024;
  localparam int POWER_ITERATIONS = 6;
  localparam int OUTBUF_DEPTH    = 16;
  localparam int SCAN_CHAINS     = 12;

  // Stall copies, one for each floorplan region that holds stalled logic.
  // The lanes at the bank rows are never held, so the north and south rows
  // take no copy.
  localparam int STALL_COPIES    = 3;
  localparam int REGION_WEST     = 0;
  localparam int REGION_CENTRE   = 1;
  localparam int REGION_EAST     = 2;

  // Register offsets
  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CTRL            = 12'h004;
  localparam logic [11:0] ADDR_STATUS          = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE      = 12'h010;
  localparam logic [11:0] ADDR_VOXEL_SHIFT     = 12'h014;
  localparam logic [11:0] ADDR_LINES_PER_SWEEP = 12'h018;
  localparam logic [11:0] ADDR_LINE_CAP        = 12'h01C;
  localparam logic [11:0] ADDR_MIN_GAP         = 12'h020;
  localparam logic [11:0] ADDR_EDGE_THR        = 12'h024;
  localparam logic [11:0] ADDR_PLANE_THR       = 12'h028;
  localparam logic [11:0] ADDR_MAX_DIST2       = 12'h02C;
  localparam logic [11:0] ADDR_POSE_R0         = 12'h040;
  localparam logic [11:0] ADDR_POSE_T0         = 12'h064;
  localparam logic [11:0] ADDR_FEAT_COUNT      = 12'h080;
  localparam logic [11:0] ADDR_MAP_COUNT       = 12'h084;
  localparam logic [11:0] ADDR_MAP_DROPPED     = 12'h088;
  localparam logic [11:0] ADDR_USED            = 12'h08C;
  localparam logic [11:0] ADDR_SKIPPED         = 12'h090;
  localparam logic [11:0] ADDR_PASS_CYCLES     = 12'h094;
  localparam logic [11:0] ADDR_JTJ0            = 12'h100;
  localparam logic [11:0] ADDR_JTR0            = 12'h1A8;

  localparam logic [31:0] BLOCK_ID             = 32'h4C4F_4D01;

endpackage
