// ============================================================================
// lom_lane.sv : search lane, five nearest points of its banks
// ============================================================================

module lom_lane #(
  parameter int LANES = 8
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  input  logic                                          clear,
  input  logic                                          start,

  input  logic [lom_pkg::BANKS/LANES-1:0][4:0]          bucket,
  input  logic [lom_pkg::BANKS/LANES-1:0][3:0]          count,
  input  logic [2:0][15:0]                              feature_q,
  input  logic                                          feature_type,
  input  logic [14:0]                                   voxel_mask,
  input  logic [lom_pkg::BANKS/LANES-1:0][2:0][14:0]    voxel_low,

  output logic [lom_pkg::BANKS/LANES-1:0]               bank_ce,
  output logic [7:0]                                    bank_addr,
  input  logic [lom_pkg::BANKS/LANES-1:0][63:0]         bank_rdata,

  output logic [4:0][58:0]                              finished
);

  localparam int BANKS_PER_LANE = lom_pkg::BANKS / LANES;
  localparam int BANK_BITS      = BANKS_PER_LANE > 1 ? $clog2(BANKS_PER_LANE) : 1;

  // Bank of a lane with one bank is always 0
  function automatic logic [BANK_BITS-1:0] local_bank(input logic [BANK_BITS-1:0] bank);
    return BANKS_PER_LANE > 1 ? bank : '0;
  endfunction

  // List entry: distance in 58:36, offset from the feature z, y, x in
  // 35:24, 23:12 and 11:0. An empty entry has a distance of all ones, which
  // no usable point reaches.

  // --------------------------------------------------------------------------
  // Read sequencer
  // --------------------------------------------------------------------------

  // The lane is never held by the stall. It reads from the first cycle of
  // the slot, one occupied slot a cycle, bank by bank.

  logic                   first_cycle;
  logic                   reading;
  logic [BANK_BITS-1:0]   read_bank;
  logic [2:0]             read_slot;

  logic                   current_read;
  logic [BANK_BITS-1:0]   current_bank;
  logic [2:0]             current_slot;
  logic                   last_in_bank;
  logic                   next_bank_found;
  logic [BANK_BITS-1:0]   next_bank;

  always_comb begin
    current_bank = '0;
    current_read = 1'b0;
    if (first_cycle) begin
      for (int bank = BANKS_PER_LANE - 1; bank >= 0; bank--) begin
        if (count[bank] != 4'd0) begin
          current_bank = BANK_BITS'(bank);
          current_read = 1'b1;
        end
      end
      current_slot = '0;
    end else begin
      current_bank = read_bank;
      current_read = reading;
      current_slot = read_slot;
    end
  end

  always_comb begin
    next_bank       = current_bank;
    next_bank_found = 1'b0;
    for (int bank = BANKS_PER_LANE - 1; bank >= 0; bank--) begin
      if (BANK_BITS'(bank) > current_bank && count[bank] != 4'd0) begin
        next_bank       = BANK_BITS'(bank);
        next_bank_found = 1'b1;
      end
    end
  end

  assign last_in_bank = 4'(current_slot) + 4'd1 == count[local_bank(current_bank)];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      first_cycle <= 1'b0;
      reading     <= 1'b0;
      read_bank   <= '0;
      read_slot   <= '0;
    end else begin
      first_cycle <= start;
      if (current_read && !last_in_bank) begin
        reading   <= 1'b1;
        read_bank <= current_bank;
        read_slot <= current_slot + 3'd1;
      end else if (current_read && next_bank_found) begin
        reading   <= 1'b1;
        read_bank <= next_bank;
        read_slot <= '0;
      end else begin
        reading   <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS_PER_LANE; bank++) begin
      bank_ce[bank] = current_read & (current_bank == BANK_BITS'(bank));
    end
  end

  assign bank_addr = {bucket[local_bank(current_bank)], current_slot};

  // --------------------------------------------------------------------------
  // Read word
  // --------------------------------------------------------------------------

  // Tokens travel with the words: start marks the first cycle of a
  // feature, read marks a word, usable a point that passed the tests.

  logic                   read_start;
  logic                   read_valid;
  logic [BANK_BITS-1:0]   read_word_bank;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_start <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_start <= first_cycle;
      read_valid <= current_read;
    end
    read_word_bank <= current_bank;
  end

  // Each bank word is registered straight off the macro, and the bank is
  // chosen behind the register, since the macro read path leaves no room
  // for a multiplexer.
  logic                                   point_start;
  logic                                   point_valid;
  logic [BANK_BITS-1:0]                   point_bank;
  logic [BANKS_PER_LANE-1:0][48:0]        bank_word;
  logic [2:0][15:0]                       point;
  logic                                   point_type;

  for (genvar bank = 0; bank < BANKS_PER_LANE; bank++) begin : g_word
    logic        word_clk;
    logic [48:0] word;

    lom_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (read_valid & (read_word_bank == BANK_BITS'(bank))),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= {bank_rdata[bank][63], bank_rdata[bank][47:0]};
    end

    assign bank_word[bank] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      point_start <= 1'b0;
      point_valid <= 1'b0;
    end else begin
      point_start <= read_start;
      point_valid <= read_valid;
    end
    point_bank <= read_word_bank;
  end

  assign point      = bank_word[local_bank(point_bank)][47:0];
  assign point_type = bank_word[local_bank(point_bank)][48];

  // --------------------------------------------------------------------------
  // Usable test and offset
  // --------------------------------------------------------------------------

  // A usable point lies in the wanted voxel, so each offset from the
  // feature fits 12 bits. Offsets of other points are never used.

  logic                   offset_clk;
  logic                   offset_start;
  logic                   offset_valid;
  logic [2:0]             voxel_match;
  logic                   usable;
  logic [2:0][11:0]       offset;
  logic [2:0][11:0]       offset_q;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      voxel_match[axis] = ((({point[axis][15], point[axis][15:2]}) ^ voxel_low[local_bank(point_bank)][axis])
                           & voxel_mask) == 15'd0;
      offset[axis]      = 12'(point[axis] - feature_q[axis]);
    end
  end

  assign usable = point_valid & (point_type == feature_type) & (&voxel_match);

  lom_clock_gate u_offset_gate (
    .clk       (clk),
    .enable    (point_valid),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset_q <= offset;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      offset_start <= 1'b0;
      offset_valid <= 1'b0;
    end else begin
      offset_start <= point_start;
      offset_valid <= usable;
    end
  end

  // --------------------------------------------------------------------------
  // Squared distance
  // --------------------------------------------------------------------------

  logic                   distance_clk;
  logic                   distance_valid;
  logic [22:0]            distance;
  logic [22:0]            distance_q;
  logic [2:0][11:0]       distance_offset;

  always_comb begin
    distance = '0;
    for (int axis = 0; axis < 3; axis++) begin
      distance = distance + 23'($signed(offset_q[axis]) * $signed(offset_q[axis]));
    end
  end

  lom_clock_gate u_distance_gate (
    .clk       (clk),
    .enable    (offset_valid),
    .scan_en   (scan_en),
    .gated_clk (distance_clk)
  );

  always_ff @(posedge distance_clk) begin
    distance_q      <= distance;
    distance_offset <= offset_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      distance_valid <= 1'b0;
    end else begin
      distance_valid <= offset_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Sorted list
  // --------------------------------------------------------------------------

  // Points arrive in bank and slot order, so a new point goes behind every
  // entry of equal distance.
  localparam logic [58:0] EMPTY = {23'h7FFFFF, 36'd0};

  logic                   list_clk;
  logic                   finished_clk;
  logic [4:0][58:0]       list;
  logic [4:0][58:0]       inserted;
  logic [4:0]             nearer;
  logic [58:0]            entry;

  assign entry = {distance_q, distance_offset[2], distance_offset[1], distance_offset[0]};

  always_comb begin
    for (int rank = 0; rank < 5; rank++) begin
      nearer[rank] = distance_valid & (distance_q < list[rank][58:36]);
    end
    inserted[0] = nearer[0] ? entry : list[0];
    for (int rank = 1; rank < 5; rank++) begin
      if (!nearer[rank]) begin
        inserted[rank] = list[rank];
      end else if (!nearer[rank - 1]) begin
        inserted[rank] = entry;
      end else begin
        inserted[rank] = list[rank - 1];
      end
    end
  end

  // The finished list is written while the next feature's first token is
  // one stage before the list, so it holds the complete list of the
  // feature, with a point still being inserted in this cycle. This happens
  // during a stall too, because the lane is never held. The list is emptied
  // in the same cycle, so the next feature's first point meets no stale
  // entry.
  lom_clock_gate u_list_gate (
    .clk       (clk),
    .enable    (offset_start | distance_valid),
    .scan_en   (scan_en),
    .gated_clk (list_clk)
  );

  always_ff @(posedge list_clk) begin
    list <= offset_start ? {5{EMPTY}} : inserted;
  end

  lom_clock_gate u_finished_gate (
    .clk       (clk),
    .enable    (offset_start),
    .scan_en   (scan_en),
    .gated_clk (finished_clk)
  );

  always_ff @(posedge finished_clk) begin
    finished <= inserted;
  end

endmodule
