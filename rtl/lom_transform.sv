// ============================================================================
// lom_transform.sv : feature transform, neighbourhood and lane broadcast
// ============================================================================

module lom_transform #(
  parameter int LANES       = 8,
  parameter int FETCH_PHASE = 3
) (
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              scan_en,
  input  logic                                              stall,

  input  logic                                              match_start,
  input  logic                                              match_abort,
  input  logic [3:0]                                        cfg_voxel_shift,
  input  logic [8:0][15:0]                                  cfg_pose_r,
  input  logic [2:0][15:0]                                  cfg_pose_t,

  input  logic                                              pass_active,
  input  logic [$clog2(32/LANES)-1:0]                       phase,
  input  logic                                              fetch_valid,
  input  logic                                              fetch_end,
  input  logic [9:0]                                        fetch_index,

  output logic                                              fs_rd_en,
  output logic [8:0]                                        fs_rd_addr,
  input  logic [127:0]                                      fs_rd_data,

  input  logic [lom_pkg::BANKS*32-1:0][3:0]                 bucket_count,

  output logic [lom_pkg::BANKS-1:0][3:0]                    issue_count,
  output logic                                              issue_valid,
  output logic                                              issue_end,
  output logic                                              issue_type,
  output logic [2:0][15:0]                                  issue_q,
  output logic [2:0][18:0]                                  issue_h,

  input  logic [LANES-1:0]                                  lane_start,
  input  logic [LANES-1:0]                                  lane_settle,
  output logic [LANES-1:0][lom_pkg::BANKS/LANES-1:0][4:0]   lane_bucket,
  output logic [LANES-1:0][lom_pkg::BANKS/LANES-1:0][3:0]   lane_count,
  output logic [LANES-1:0][2:0][15:0]                       lane_q,
  output logic [LANES-1:0]                                  lane_type,
  output logic [LANES-1:0][14:0]                            lane_mask,
  output logic [LANES-1:0][lom_pkg::BANKS/LANES-1:0][2:0][14:0] lane_low
);

  localparam int ISSUE          = 32 / LANES;
  localparam int PHASE_BITS     = $clog2(ISSUE);
  localparam int BANKS          = lom_pkg::BANKS;
  localparam int BANKS_PER_LANE = BANKS / LANES;

  // Steps count from the cycle after the store request. The request phase
  // is chosen so that the lane copies, one step after the issue registers,
  // fall in the last cycle of a slot. The first request of a pass leaves in
  // the cycle of match_start.
  localparam int ISSUE_STEP = 6;

  if ((FETCH_PHASE + ISSUE_STEP + 2) % ISSUE != ISSUE - 1) begin : g_phase_check
    $error("FETCH_PHASE does not place the lane copies at a slot end");
  end

  function automatic logic at_step(input logic [PHASE_BITS-1:0] now, input int step);
    return now == PHASE_BITS'((step + FETCH_PHASE + 1) % ISSUE);
  endfunction

  function automatic logic [4:0] rotl5(input logic [4:0] value, input int count);
    return 5'((value << count) | (value >> (5 - count)));
  endfunction

  logic run;
  logic flush;

  assign run   = ~stall;
  assign flush = ~rst_n | match_start | match_abort;

  // --------------------------------------------------------------------------
  // Pass configuration
  // --------------------------------------------------------------------------

  logic                   config_clk;
  logic [8:0][15:0]       pose_r;
  logic [2:0][15:0]       pose_t;
  logic [3:0]             shift;
  logic [16:0]            half_voxel;
  logic [14:0]            voxel_mask;
  logic [14:0]            voxel_step;

  lom_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (match_start),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    pose_r <= cfg_pose_r;
    pose_t <= cfg_pose_t;
    shift  <= cfg_voxel_shift;
  end

  // Voxel sizes on bits 16:2 of a 17-bit coordinate, since the shift is at
  // least 2
  always_comb begin
    half_voxel = 17'd1 << (shift - 4'd1);
    voxel_step = 15'd1 << (shift - 4'd2);
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      voxel_mask[bit_index] = (bit_index + 2) >= int'(shift);
    end
  end

  // --------------------------------------------------------------------------
  // Feature store read
  // --------------------------------------------------------------------------

  // The request goes to the store in the fetch cycle itself. The store
  // registers it and holds its read word through a stall.
  logic       fetch_clk;
  logic       fetch_now;
  logic       fetch_load;
  logic       fetch_token_valid;
  logic       fetch_token_end;
  logic       fetch_token_odd;

  assign fetch_now  = match_start | (run & pass_active & at_step(phase, ISSUE - 1));
  assign fetch_load = fetch_now | flush;
  assign fs_rd_en   = fetch_now & fetch_valid & ~fetch_index[0];
  assign fs_rd_addr = fetch_index[9:1];

  lom_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (fetch_load),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (!rst_n || match_abort) begin
      fetch_token_valid <= 1'b0;
      fetch_token_end   <= 1'b0;
    end else begin
      fetch_token_valid <= fetch_now & fetch_valid;
      fetch_token_end   <= fetch_now & fetch_end;
    end
    fetch_token_odd <= fetch_index[0];
  end

  // --------------------------------------------------------------------------
  // Feature point
  // --------------------------------------------------------------------------

  // A store word holds two features and is read for the even one. It is
  // registered as it leaves the store and kept for the odd one, and the
  // half is chosen in front of the multipliers.
  logic              word_clk;
  logic [48:0]       word_even;
  logic [48:0]       word_odd;
  logic [2:0][15:0]  point;
  logic              point_type;

  lom_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (run & at_step(phase, 0) & fetch_token_valid & ~fetch_token_odd),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_even <= {fs_rd_data[63], fs_rd_data[47:0]};
    word_odd  <= {fs_rd_data[127], fs_rd_data[111:64]};
  end

  assign point      = fetch_token_odd ? word_odd[47:0] : word_even[47:0];
  assign point_type = fetch_token_odd ? word_odd[48] : word_even[48];

  // --------------------------------------------------------------------------
  // Rotation, one row a cycle
  // --------------------------------------------------------------------------

  logic                    product_clk;
  logic [2:0][15:0]        row_coefficient;
  logic signed [31:0]      product [3];
  logic signed [31:0]      product_q [3];

  always_comb begin
    if (at_step(phase, 1)) begin
      row_coefficient = pose_r[2:0];
    end else if (at_step(phase, 2)) begin
      row_coefficient = pose_r[5:3];
    end else begin
      row_coefficient = pose_r[8:6];
    end
  end

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      product[axis] = $signed(row_coefficient[axis]) * $signed(point[axis]);
    end
  end

  lom_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (run & (at_step(phase, 1) | at_step(phase, 2) | at_step(phase, 3))),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_q <= product;
  end

  // Row sum and rounding in one step. With s = v + 2^13, rnd(v, 14) is
  // s >>> 14, less one where v is negative and s has no bits below 14.
  logic signed [32:0] row_sum;
  logic               row_negative;
  logic               row_down;
  logic signed [18:0] row_rounded;
  logic [2:0][18:0]   rotated_q;

  assign row_sum      = 33'(product_q[0]) + 33'(product_q[1]) + 33'(product_q[2]) + 33'sd8192;
  assign row_negative = row_sum[32] | (row_sum[31:13] == 19'd0);
  assign row_down     = row_negative & (row_sum[13:0] == 14'd0);
  assign row_rounded  = 19'(row_sum >>> 14) - {18'd0, row_down};

  for (genvar row = 0; row < 3; row++) begin : g_row
    logic        row_clk;
    logic [18:0] rounded_q;

    lom_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (run & at_step(phase, 2 + row)),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      rounded_q <= row_rounded;
    end

    assign rotated_q[row] = rounded_q;
  end

  // --------------------------------------------------------------------------
  // Translation and low corner
  // --------------------------------------------------------------------------

  // q - 2^(S-1) is formed beside q = sat16(h + t) and replaced by the
  // saturated value's offset where h + t leaves the 16-bit range
  logic                 corner_clk;
  logic [2:0][20:0]     moved_wide;
  logic [2:0][20:0]     offset_wide;
  logic [2:0]           moved_high;
  logic [2:0]           moved_low;
  logic [2:0][15:0]     moved;
  logic [2:0][16:0]     offset;
  logic [2:0][15:0]     moved_q;
  logic [2:0][18:0]     rotated_late;
  logic [2:0][16:0]     offset_q;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      moved_wide[axis]  = 21'($signed(rotated_q[axis])) + 21'($signed(pose_t[axis]));
      offset_wide[axis] = 21'($signed(rotated_q[axis])) + 21'($signed(pose_t[axis])) - 21'(half_voxel);
      moved_high[axis]  = $signed(moved_wide[axis]) > 21'sd32767;
      moved_low[axis]   = $signed(moved_wide[axis]) < -21'sd32768;
      if (moved_high[axis]) begin
        moved[axis]  = 16'h7FFF;
        offset[axis] = 17'h07FFF - half_voxel;
      end else if (moved_low[axis]) begin
        moved[axis]  = 16'h8000;
        offset[axis] = 17'h18000 - half_voxel;
      end else begin
        moved[axis]  = moved_wide[axis][15:0];
        offset[axis] = offset_wide[axis][16:0];
      end
    end
  end

  lom_clock_gate u_corner_gate (
    .clk       (clk),
    .enable    (run & at_step(phase, 5)),
    .scan_en   (scan_en),
    .gated_clk (corner_clk)
  );

  // The first row's h is overwritten four steps after it is formed, so h
  // travels with q from here on
  always_ff @(posedge corner_clk) begin
    moved_q      <= moved;
    rotated_late <= rotated_q;
    offset_q     <= offset;
  end

  // --------------------------------------------------------------------------
  // Wanted voxel and bucket of every bank
  // --------------------------------------------------------------------------

  // Each axis has an even and an odd wanted voxel: the low corner and the
  // one above it. Bank b takes the parity of its bank bit on each axis.
  logic [2:0][14:0]              low_even;
  logic [2:0][14:0]              low_odd;
  logic [2:0][4:0]               hash_even;
  logic [2:0][4:0]               hash_odd;
  logic [BANKS-1:0][4:0]         bucket;

  logic [2:0][14:0]              low_q;
  logic [2:0][5:0]               corner_q;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      low_q[axis]    = offset_q[axis][16:2] & voxel_mask;
      corner_q[axis] = 6'($signed(offset_q[axis]) >>> shift);
    end
    for (int axis = 0; axis < 3; axis++) begin
      if (corner_q[axis][0]) begin
        low_even[axis] = low_q[axis] + voxel_step;
        low_odd[axis]  = low_q[axis];
      end else begin
        low_even[axis] = low_q[axis];
        low_odd[axis]  = low_q[axis] + voxel_step;
      end
      hash_even[axis] = corner_q[axis][5:1] + 5'(corner_q[axis][0]);
      hash_odd[axis]  = corner_q[axis][5:1];
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      bucket[bank] = (bank[0] ? hash_odd[0] : hash_even[0])
                   ^ rotl5(bank[1] ? hash_odd[1] : hash_even[1], 1)
                   ^ rotl5(bank[2] ? hash_odd[2] : hash_even[2], 2);
    end
  end

  // --------------------------------------------------------------------------
  // Feature tokens
  // --------------------------------------------------------------------------

  logic middle_clk;
  logic late_clk;
  logic middle_valid;
  logic middle_end;
  logic middle_type;
  logic late_valid;
  logic late_end;
  logic late_type;

  lom_clock_gate u_middle_gate (
    .clk       (clk),
    .enable    ((run & at_step(phase, 3)) | flush),
    .scan_en   (scan_en),
    .gated_clk (middle_clk)
  );

  lom_clock_gate u_late_gate (
    .clk       (clk),
    .enable    ((run & at_step(phase, 5)) | flush),
    .scan_en   (scan_en),
    .gated_clk (late_clk)
  );

  always_ff @(posedge middle_clk) begin
    if (flush) begin
      middle_valid <= 1'b0;
      middle_end   <= 1'b0;
    end else begin
      middle_valid <= fetch_token_valid;
      middle_end   <= fetch_token_end;
    end
    middle_type <= point_type;
  end

  always_ff @(posedge late_clk) begin
    if (flush) begin
      late_valid <= 1'b0;
      late_end   <= 1'b0;
    end else begin
      late_valid <= middle_valid;
      late_end   <= middle_end;
    end
    late_type <= middle_type;
  end

  // --------------------------------------------------------------------------
  // Issue registers
  // --------------------------------------------------------------------------

  logic                          issue_clk;
  logic [2:0][14:0]              issue_low_even;
  logic [2:0][14:0]              issue_low_odd;
  logic [BANKS-1:0][4:0]         issue_bucket;

  lom_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    ((run & at_step(phase, ISSUE_STEP)) | flush),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (flush) begin
      issue_valid <= 1'b0;
      issue_end   <= 1'b0;
      issue_count <= '0;
    end else begin
      issue_valid <= late_valid;
      issue_end   <= late_end;
      for (int bank = 0; bank < BANKS; bank++) begin
        issue_count[bank] <= late_valid ? bucket_count[bank * 32 + int'(bucket[bank])] : 4'd0;
      end
    end
    issue_type     <= late_type;
    issue_q        <= moved_q;
    issue_h        <= rotated_late;
    issue_low_even <= low_even;
    issue_low_odd  <= low_odd;
    issue_bucket   <= bucket;
  end

  // --------------------------------------------------------------------------
  // Copies for each lane
  // --------------------------------------------------------------------------

  // A lane reads with its bucket copy from the first cycle of the slot and
  // compares with its feature copy two cycles later, when its first word
  // reaches the compare stage. Both copies are taken from the issue
  // registers, which change in the cycle before the last of the ISSUE-cycle
  // budget, after the feature copy of cycle 1 and before the bucket copy of
  // the slot's last cycle.

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                                bucket_clk;
    logic                                feature_clk;
    logic [BANKS_PER_LANE-1:0][4:0]      bucket_copy;
    logic [BANKS_PER_LANE-1:0][3:0]      count_copy;
    logic [BANKS_PER_LANE-1:0][2:0][14:0] low_copy;
    logic [2:0][15:0]                    q_copy;
    logic                                type_copy;
    logic [14:0]                         mask_copy;

    lom_clock_gate u_bucket_gate (
      .clk       (clk),
      .enable    (lane_start[lane]),
      .scan_en   (scan_en),
      .gated_clk (bucket_clk)
    );

    lom_clock_gate u_feature_gate (
      .clk       (clk),
      .enable    (lane_settle[lane]),
      .scan_en   (scan_en),
      .gated_clk (feature_clk)
    );

    always_ff @(posedge bucket_clk) begin
      for (int local_bank = 0; local_bank < BANKS_PER_LANE; local_bank++) begin
        bucket_copy[local_bank] <= issue_bucket[lane * BANKS_PER_LANE + local_bank];
        count_copy[local_bank]  <= issue_count[lane * BANKS_PER_LANE + local_bank];
      end
    end

    always_ff @(posedge feature_clk) begin
      for (int local_bank = 0; local_bank < BANKS_PER_LANE; local_bank++) begin
        for (int axis = 0; axis < 3; axis++) begin
          low_copy[local_bank][axis] <= (((lane * BANKS_PER_LANE + local_bank) >> axis) & 1) != 0
                                      ? issue_low_odd[axis] : issue_low_even[axis];
        end
      end
      q_copy    <= issue_q;
      type_copy <= issue_type;
      mask_copy <= voxel_mask;
    end

    assign lane_bucket[lane] = bucket_copy;
    assign lane_count[lane]  = count_copy;
    assign lane_low[lane]    = low_copy;
    assign lane_q[lane]      = q_copy;
    assign lane_type[lane]   = type_copy;
    assign lane_mask[lane]   = mask_copy;
  end

endmodule
