// ============================================================================
// lom_tb_pkg.sv : register map and helpers of the testbench
// ============================================================================

package lom_tb_pkg;

  // --------------------------------------------------------------------------
  // Register offsets
  // --------------------------------------------------------------------------

  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CTRL            = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS      = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE      = 12'h010;
  localparam logic [11:0] REG_VOXEL_SHIFT     = 12'h014;
  localparam logic [11:0] REG_LINES_PER_SWEEP = 12'h018;
  localparam logic [11:0] REG_LINE_CAP        = 12'h01C;
  localparam logic [11:0] REG_MIN_GAP         = 12'h020;
  localparam logic [11:0] REG_EDGE_THR        = 12'h024;
  localparam logic [11:0] REG_PLANE_THR       = 12'h028;
  localparam logic [11:0] REG_MAX_DIST2       = 12'h02C;
  localparam logic [11:0] REG_POSE_R0         = 12'h040;
  localparam logic [11:0] REG_POSE_T0         = 12'h064;
  localparam logic [11:0] REG_FEAT_COUNT      = 12'h080;
  localparam logic [11:0] REG_MAP_COUNT       = 12'h084;
  localparam logic [11:0] REG_MAP_DROPPED     = 12'h088;
  localparam logic [11:0] REG_USED            = 12'h08C;
  localparam logic [11:0] REG_SKIPPED         = 12'h090;
  localparam logic [11:0] REG_PASS_CYCLES     = 12'h094;
  localparam logic [11:0] REG_JTJ0            = 12'h100;
  localparam logic [11:0] REG_JTR0            = 12'h1A8;
  localparam logic [11:0] REG_SUMS_END        = 12'h1D4;

  localparam logic [31:0] ID_VALUE            = 32'h4C4F_4D01;

  // --------------------------------------------------------------------------
  // Command and event bits
  // --------------------------------------------------------------------------

  localparam logic [31:0] SEL_START           = 32'h1;
  localparam logic [31:0] MAP_START           = 32'h2;
  localparam logic [31:0] MATCH_START         = 32'h4;

  localparam int          SEL_DONE            = 0;
  localparam int          MAP_DONE            = 1;
  localparam int          MATCH_DONE          = 2;
  localparam int          ERROR               = 3;

  localparam int          SEL_BUSY            = 0;
  localparam int          MAP_BUSY            = 1;
  localparam int          MATCH_BUSY          = 2;

  // --------------------------------------------------------------------------
  // Read-write registers
  // --------------------------------------------------------------------------

  localparam int          RW_COUNT            = 20;

  function automatic logic [11:0] rw_address(input int index);
    logic [11:0] table_of [RW_COUNT];
    table_of = '{REG_IRQ_ENABLE, REG_VOXEL_SHIFT, REG_LINES_PER_SWEEP, REG_LINE_CAP,
                 REG_MIN_GAP, REG_EDGE_THR, REG_PLANE_THR, REG_MAX_DIST2,
                 12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058,
                 12'h05C, 12'h060, 12'h064, 12'h068, 12'h06C};
    return table_of[index];
  endfunction

  function automatic bit is_pose(input logic [11:0] address);
    return address[11:2] >= REG_POSE_R0[11:2] && address[11:2] <= 10'h01B;
  endfunction

  function automatic bit is_rw(input logic [11:0] address);
    for (int index = 0; index < RW_COUNT; index++) begin
      if (rw_address(index)[11:2] == address[11:2]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Stored bits of a read-write register
  function automatic logic [31:0] rw_field(input logic [11:0] address);
    case (address[11:2])
      REG_IRQ_ENABLE[11:2]:      return 32'h0000_000F;
      REG_VOXEL_SHIFT[11:2]:     return 32'h0000_000F;
      REG_LINES_PER_SWEEP[11:2]: return 32'h0000_00FF;
      REG_LINE_CAP[11:2]:        return 32'h0000_07FF;
      REG_MIN_GAP[11:2]:         return 32'h0000_000F;
      REG_EDGE_THR[11:2]:        return 32'h0000_FFFF;
      REG_PLANE_THR[11:2]:       return 32'h0000_FFFF;
      REG_MAX_DIST2[11:2]:       return 32'h00FF_FFFF;
      default:                   return is_pose(address) ? 32'h0000_FFFF : 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] rw_reset(input logic [11:0] address);
    case (address[11:2])
      REG_VOXEL_SHIFT[11:2]:     return 32'd6;
      REG_LINES_PER_SWEEP[11:2]: return 32'd16;
      REG_LINE_CAP[11:2]:        return 32'd64;
      REG_MIN_GAP[11:2]:         return 32'd2;
      REG_EDGE_THR[11:2]:        return 32'd256;
      REG_PLANE_THR[11:2]:       return 32'd26;
      REG_MAX_DIST2[11:2]:       return 32'd16384;
      10'h010, 10'h014, 10'h018: return 32'd16384;
      default:                   return 32'd0;
    endcase
  endfunction

  // Stored field after a write with byte enables
  function automatic logic [31:0] rw_merge(input logic [11:0] address, input logic [31:0] stored,
                                           input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] bytes;
    bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    return ((stored & ~bytes) | (data & bytes)) & rw_field(address);
  endfunction

  // Value read back from a stored field. Values of LINE_CAP above 1,024
  // are never written by the testbench, so the field reads back as stored.
  function automatic logic [31:0] rw_readback(input logic [11:0] address, input logic [31:0] stored);
    logic [31:0] value;
    value = stored & rw_field(address);
    case (address[11:2])
      REG_VOXEL_SHIFT[11:2]:     return value < 2 ? 32'd2 : (value > 10 ? 32'd10 : value);
      REG_LINES_PER_SWEEP[11:2]: return value == 0 ? 32'd1 : value;
      default:                   return is_pose(address) ? {{16{value[15]}}, value[15:0]} : value;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Read-only registers
  // --------------------------------------------------------------------------

  function automatic bit is_result(input logic [11:0] address);
    return (address[11:2] >= REG_FEAT_COUNT[11:2] && address[11:2] <= REG_PASS_CYCLES[11:2])
        || (address[11:2] >= REG_JTJ0[11:2] && address[11:2] <= REG_SUMS_END[11:2]);
  endfunction

  function automatic bit is_mapped(input logic [11:0] address);
    return address[11:2] <= REG_IRQ_STATUS[11:2] || is_rw(address) || is_result(address);
  endfunction

  // Low word of a 48-bit sum
  function automatic bit is_sum_low(input logic [11:0] address);
    return address[11:2] >= REG_JTJ0[11:2] && address[11:2] <= REG_SUMS_END[11:2]
        && address[2] == 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Pseudo-random numbers
  // --------------------------------------------------------------------------

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state == 32'd0 ? 32'h2545_F491 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Names in messages
  // --------------------------------------------------------------------------

  function automatic string register_name(input logic [11:0] address);
    int index;
    case (address[11:2])
      REG_ID[11:2]:              return "ID";
      REG_CTRL[11:2]:            return "CTRL";
      REG_STATUS[11:2]:          return "STATUS";
      REG_IRQ_STATUS[11:2]:      return "IRQ_STATUS";
      REG_IRQ_ENABLE[11:2]:      return "IRQ_ENABLE";
      REG_VOXEL_SHIFT[11:2]:     return "VOXEL_SHIFT";
      REG_LINES_PER_SWEEP[11:2]: return "LINES_PER_SWEEP";
      REG_LINE_CAP[11:2]:        return "LINE_CAP";
      REG_MIN_GAP[11:2]:         return "MIN_GAP";
      REG_EDGE_THR[11:2]:        return "EDGE_THR";
      REG_PLANE_THR[11:2]:       return "PLANE_THR";
      REG_MAX_DIST2[11:2]:       return "MAX_DIST2";
      REG_FEAT_COUNT[11:2]:      return "FEAT_COUNT";
      REG_MAP_COUNT[11:2]:       return "MAP_COUNT";
      REG_MAP_DROPPED[11:2]:     return "MAP_DROPPED";
      REG_USED[11:2]:            return "USED";
      REG_SKIPPED[11:2]:         return "SKIPPED";
      REG_PASS_CYCLES[11:2]:     return "PASS_CYCLES";
      default: ;
    endcase
    if (is_pose(address)) begin
      index = (int'(address[11:2]) - int'(REG_POSE_R0[11:2]));
      return index < 9 ? $sformatf("POSE_R%0d", index) : $sformatf("POSE_T%0d", index - 9);
    end
    if (address[11:2] >= REG_JTR0[11:2] && address[11:2] <= REG_SUMS_END[11:2]) begin
      index = (int'(address[11:2]) - int'(REG_JTR0[11:2])) / 2;
      return $sformatf("JTR[%0d] %s", index, address[2] ? "high" : "low");
    end
    if (address[11:2] >= REG_JTJ0[11:2] && address[11:2] < REG_JTR0[11:2]) begin
      index = (int'(address[11:2]) - int'(REG_JTJ0[11:2])) / 2;
      return $sformatf("JTJ[%0d] %s", index, address[2] ? "high" : "low");
    end
    return $sformatf("unmapped 0x%03h", address);
  endfunction

  function automatic string event_name(input int event_bit);
    case (event_bit)
      SEL_DONE:   return "SEL_DONE";
      MAP_DONE:   return "MAP_DONE";
      MATCH_DONE: return "MATCH_DONE";
      default:    return "ERROR";
    endcase
  endfunction

endpackage
