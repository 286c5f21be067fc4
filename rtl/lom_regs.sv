// ============================================================================
// lom_regs.sv : AXI4-Lite register block
// ============================================================================

module lom_regs (
  input  logic                lite_clk,
  input  logic                lite_rst_n,
  input  logic                core_rst_n,

  input  logic                s_axil_awvalid,
  output logic                s_axil_awready,
  input  logic [11:0]         s_axil_awaddr,
  input  logic                s_axil_wvalid,
  output logic                s_axil_wready,
  input  logic [31:0]         s_axil_wdata,
  input  logic [3:0]          s_axil_wstrb,
  output logic                s_axil_bvalid,
  input  logic                s_axil_bready,
  output logic [1:0]          s_axil_bresp,
  input  logic                s_axil_arvalid,
  output logic                s_axil_arready,
  input  logic [11:0]         s_axil_araddr,
  output logic                s_axil_rvalid,
  input  logic                s_axil_rready,
  output logic [31:0]         s_axil_rdata,
  output logic [1:0]          s_axil_rresp,
  output logic                irq,

  output logic                lite_reset,
  output logic [2:0]          command_toggle,
  input  logic [2:0]          phase_busy,
  input  logic                core_reset,
  input  logic [2:0]          done_toggle,
  input  logic                error_toggle,

  output logic [3:0]          cfg_voxel_shift,
  output logic [7:0]          cfg_lines_per_sweep,
  output logic [10:0]         cfg_line_cap,
  output logic [3:0]          cfg_min_gap,
  output logic [15:0]         cfg_edge_thr,
  output logic [15:0]         cfg_plane_thr,
  output logic [23:0]         cfg_max_dist2,
  output logic [8:0][15:0]    cfg_pose_r,
  output logic [2:0][15:0]    cfg_pose_t,

  input  logic [10:0]         feat_count,
  input  logic [11:0]         map_count,
  input  logic [15:0]         map_dropped,
  input  logic [10:0]         used_count,
  input  logic [10:0]         skipped_count,
  input  logic [31:0]         pass_cycles,
  input  logic [20:0][47:0]   jtj,
  input  logic [5:0][47:0]    jtr
);

  import lom_pkg::*;

  localparam int          SUMS      = 27;
  localparam logic [9:0]  POSE_WORD = ADDR_POSE_R0[11:2];

  // The pose words and the sums are decoded as two unbroken runs
  if (ADDR_POSE_T0 != ADDR_POSE_R0 + 12'd36) begin : g_pose_map_check
    $error("POSE_T0 must follow POSE_R8");
  end

  if (ADDR_JTR0 != ADDR_JTJ0 + 12'd168) begin : g_sum_map_check
    $error("JTR[0] must follow JTJ[20]");
  end

  // ==========================================================================
  // Reset copy for the core
  // ==========================================================================

  // lite_rst_n has no time to reach a core register at the next clk edge, so
  // the core takes this copy, one lite cycle later.
  always_ff @(posedge lite_clk) begin
    lite_reset <= ~lite_rst_n;
  end

  // ==========================================================================
  // Write channels
  // ==========================================================================

  logic         aw_full;
  logic [11:2]  aw_word;
  logic         w_full;
  logic [31:0]  w_data;
  logic [3:0]   w_strb;
  logic         aw_take;
  logic         w_take;
  logic         write_go;
  logic         aw_full_next;
  logic         w_full_next;

  // The readies take rst_n itself at the lite edge rather than the core's
  // registered copy, so that only the first lite edge that samples rst_n low
  // can still take a transfer. A start taken there is refused.
  assign aw_take  = s_axil_awvalid & s_axil_awready;
  assign w_take   = s_axil_wvalid & s_axil_wready;
  assign write_go = aw_full & w_full & ~s_axil_bvalid;

  assign aw_full_next = aw_take | (aw_full & ~write_go);
  assign w_full_next  = w_take | (w_full & ~write_go);

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      aw_full        <= 1'b0;
      w_full         <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_bvalid  <= 1'b0;
    end else begin
      aw_full        <= aw_full_next;
      w_full         <= w_full_next;
      s_axil_awready <= ~aw_full_next & core_rst_n;
      s_axil_wready  <= ~w_full_next & core_rst_n;
      s_axil_bvalid  <= write_go | (s_axil_bvalid & ~s_axil_bready);
    end
  end

  always_ff @(posedge lite_clk) begin
    if (aw_take) begin
      aw_word <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
  end

  assign s_axil_bresp = 2'b00;

  // Byte lanes of a write
  function automatic logic [31:0] merge(input logic [31:0] old_value,
                                        input logic [31:0] data,
                                        input logic [3:0]  strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    end
    return result;
  endfunction

  logic [3:0] irq_clear;
  logic       unused_address_bits;

  assign irq_clear           = w_data[3:0] & {4{w_strb[0]}};
  assign unused_address_bits = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  logic write_ctrl;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_voxel_shift;
  logic write_lines;
  logic write_line_cap;
  logic write_min_gap;
  logic write_edge_thr;
  logic write_plane_thr;
  logic write_max_dist2;

  assign write_ctrl        = write_go & ({aw_word, 2'b00} == ADDR_CTRL);
  assign write_irq_status  = write_go & ({aw_word, 2'b00} == ADDR_IRQ_STATUS);
  assign write_irq_enable  = write_go & ({aw_word, 2'b00} == ADDR_IRQ_ENABLE);
  assign write_voxel_shift = write_go & ({aw_word, 2'b00} == ADDR_VOXEL_SHIFT);
  assign write_lines       = write_go & ({aw_word, 2'b00} == ADDR_LINES_PER_SWEEP);
  assign write_line_cap    = write_go & ({aw_word, 2'b00} == ADDR_LINE_CAP);
  assign write_min_gap     = write_go & ({aw_word, 2'b00} == ADDR_MIN_GAP);
  assign write_edge_thr    = write_go & ({aw_word, 2'b00} == ADDR_EDGE_THR);
  assign write_plane_thr   = write_go & ({aw_word, 2'b00} == ADDR_PLANE_THR);
  assign write_max_dist2   = write_go & ({aw_word, 2'b00} == ADDR_MAX_DIST2);

  // ==========================================================================
  // Configuration and pose
  // ==========================================================================

  logic [3:0] voxel_shift_written;
  logic [7:0] lines_written;

  assign voxel_shift_written = w_strb[0] ? w_data[3:0] : cfg_voxel_shift;
  assign lines_written       = w_strb[0] ? w_data[7:0] : cfg_lines_per_sweep;

  // Out-of-range values are clamped as they are written
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      cfg_voxel_shift     <= 4'd6;
      cfg_lines_per_sweep <= 8'd16;
      cfg_line_cap        <= 11'd64;
      cfg_min_gap         <= 4'd2;
      cfg_edge_thr        <= 16'd256;
      cfg_plane_thr       <= 16'd26;
      cfg_max_dist2       <= 24'd16384;
    end else begin
      if (write_voxel_shift) begin
        if (voxel_shift_written < 4'd2) begin
          cfg_voxel_shift <= 4'd2;
        end else if (voxel_shift_written > 4'd10) begin
          cfg_voxel_shift <= 4'd10;
        end else begin
          cfg_voxel_shift <= voxel_shift_written;
        end
      end
      if (write_lines) begin
        if (lines_written == 8'd0) begin
          cfg_lines_per_sweep <= 8'd1;
        end else begin
          cfg_lines_per_sweep <= lines_written;
        end
      end
      if (write_line_cap) begin
        cfg_line_cap <= 11'(merge({21'd0, cfg_line_cap}, w_data, w_strb));
      end
      if (write_min_gap) begin
        cfg_min_gap <= 4'(merge({28'd0, cfg_min_gap}, w_data, w_strb));
      end
      if (write_edge_thr) begin
        cfg_edge_thr <= 16'(merge({16'd0, cfg_edge_thr}, w_data, w_strb));
      end
      if (write_plane_thr) begin
        cfg_plane_thr <= 16'(merge({16'd0, cfg_plane_thr}, w_data, w_strb));
      end
      if (write_max_dist2) begin
        cfg_max_dist2 <= 24'(merge({8'd0, cfg_max_dist2}, w_data, w_strb));
      end
    end
  end

  // Pose words R0..R8 and T0..T2 lie at consecutive word addresses
  logic [11:0][15:0] pose;
  logic [11:0]       write_pose;

  for (genvar i = 0; i < 12; i++) begin : g_pose
    assign write_pose[i] = write_go & ({aw_word, 2'b00} == ADDR_POSE_R0 + 12'(4 * i));

    always_ff @(posedge lite_clk) begin
      if (!lite_rst_n) begin
        pose[i] <= (i == 0 || i == 4 || i == 8) ? 16'd16384 : 16'd0;
      end else if (write_pose[i]) begin
        pose[i] <= 16'(merge({16'd0, pose[i]}, w_data, w_strb));
      end
    end
  end

  assign cfg_pose_r = pose[8:0];
  assign cfg_pose_t = pose[11:9];

  // ==========================================================================
  // Commands and events
  // ==========================================================================

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      command_toggle <= '0;
    end else if (write_ctrl & w_strb[0]) begin
      command_toggle <= command_toggle ^ w_data[2:0];
    end
  end

  logic [3:0] event_seen;
  logic [3:0] event_new;
  logic [3:0] irq_status;
  logic [3:0] irq_status_next;
  logic [3:0] irq_enable;
  logic [3:0] irq_enable_next;

  assign event_new = {error_toggle, done_toggle} ^ event_seen;

  // An event wins over a write-1-to-clear of the same bit
  assign irq_status_next = (irq_status & ~(irq_clear & {4{write_irq_status}})) | event_new;

  assign irq_enable_next = write_irq_enable ? 4'(merge({28'd0, irq_enable}, w_data, w_strb)) : irq_enable;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      event_seen <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      event_seen <= {error_toggle, done_toggle};
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic         ar_take;
  logic         rvalid_next;
  logic [31:0]  read_value;
  logic [9:0]   read_word;

  assign ar_take     = s_axil_arvalid & s_axil_arready;
  assign rvalid_next = ar_take | (s_axil_rvalid & ~s_axil_rready);
  assign read_word   = s_axil_araddr[11:2];

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else begin
      s_axil_arready <= ~rvalid_next & core_rst_n;
      s_axil_rvalid  <= rvalid_next;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (ar_take) begin
      s_axil_rdata <= read_value;
    end
  end

  assign s_axil_rresp = 2'b00;

  // Sums JTJ[0..20] and JTR[0..5] sit at 0x100 + 8k, low word first. The
  // index reaches 31, so the view is padded with zero words past JTR[5].
  logic [31:0][47:0]     sums;
  logic [4:0]            sum_index;
  logic                  sum_hit;
  logic                  sum_high;
  logic [47:0]           sum_selected;
  logic                  latch_valid;
  logic [4:0]            latch_index;
  logic [15:0]           latch_bits;
  logic [15:0]           high_bits;

  assign sums      = {{(32 - SUMS){48'd0}}, jtr, jtj};
  assign sum_index = read_word[5:1];
  assign sum_hit   = (read_word[9:6] == ADDR_JTJ0[11:8]) & (sum_index < 5'(SUMS));
  assign sum_high  = read_word[0];
  assign sum_selected = sums[sum_index];

  // A high word read straight after its low word returns the latched bits
  assign high_bits = (latch_valid & (latch_index == sum_index)) ? latch_bits : sum_selected[47:32];

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      latch_valid <= 1'b0;
    end else if (ar_take) begin
      latch_valid <= sum_hit & ~sum_high;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (ar_take) begin
      latch_index <= sum_index;
      latch_bits  <= sum_selected[47:32];
    end
  end

  // Pose words sit at word addresses 16 to 27. The index reaches 15, so
  // the view is padded with zero words past T2.
  logic [15:0][15:0] pose_words;
  logic              pose_hit;
  logic [3:0]        pose_index;

  assign pose_words = {{4{16'd0}}, pose};
  assign pose_index = 4'(read_word - POSE_WORD);
  assign pose_hit   = (read_word >= POSE_WORD) & (read_word < POSE_WORD + 10'd12);

  // Register read multiplexer
  always_comb begin
    read_value = '0;
    if (sum_hit) begin
      if (sum_high) begin
        read_value = {{16{high_bits[15]}}, high_bits};
      end else begin
        read_value = sum_selected[31:0];
      end
    end else if (pose_hit) begin
      read_value = {{16{pose_words[pose_index][15]}}, pose_words[pose_index]};
    end else begin
      case ({read_word, 2'b00})
        ADDR_ID:              read_value = BLOCK_ID;
        ADDR_STATUS:          read_value = {23'd0, core_reset, 5'd0, phase_busy};
        ADDR_IRQ_STATUS:      read_value = {28'd0, irq_status};
        ADDR_IRQ_ENABLE:      read_value = {28'd0, irq_enable};
        ADDR_VOXEL_SHIFT:     read_value = {28'd0, cfg_voxel_shift};
        ADDR_LINES_PER_SWEEP: read_value = {24'd0, cfg_lines_per_sweep};
        ADDR_LINE_CAP:        read_value = {21'd0, cfg_line_cap};
        ADDR_MIN_GAP:         read_value = {28'd0, cfg_min_gap};
        ADDR_EDGE_THR:        read_value = {16'd0, cfg_edge_thr};
        ADDR_PLANE_THR:       read_value = {16'd0, cfg_plane_thr};
        ADDR_MAX_DIST2:       read_value = {8'd0, cfg_max_dist2};
        ADDR_FEAT_COUNT:      read_value = {21'd0, feat_count};
        ADDR_MAP_COUNT:       read_value = {20'd0, map_count};
        ADDR_MAP_DROPPED:     read_value = {16'd0, map_dropped};
        ADDR_USED:            read_value = {21'd0, used_count};
        ADDR_SKIPPED:         read_value = {21'd0, skipped_count};
        ADDR_PASS_CYCLES:     read_value = pass_cycles;
        default:              read_value = '0;
      endcase
    end
  end

endmodule
