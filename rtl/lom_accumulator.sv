// ============================================================================
// lom_accumulator.sv : JTJ and JTR sums of the used rows
// ============================================================================

module lom_accumulator #(
  parameter int LANES = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [lom_pkg::STALL_COPIES-1:0] match_stall_src,
  input  logic [lom_pkg::STALL_COPIES-1:0] outbuf_stall_src,
  input  logic                             clear,
  input  logic                             row_valid,
  input  logic                             row_used,
  input  logic [5:0][15:0]                 row_j,
  input  logic [15:0]                      row_r,
  output logic [20:0][47:0]                jtj,
  output logic [5:0][47:0]                 jtr,
  output logic [10:0]                      used_count,
  output logic [10:0]                      skipped_count,
  output logic                             busy
);

  // Sums 0 to 20 are JTJ in the order (0,0), (0,1) .. (5,5), 21 to 26 JTR.
  // Multiplier m serves the sums of slots m, m + MULTIPLIERS, ... in that
  // order, one per cycle, reading the row that the fit holds for an issue
  // interval. In row phase p it takes the operands of its p-th sum, in phase
  // p + 1 it forms their product and in phase p + 2 it adds the product to
  // the sum. Its sums form a ring that turns once per used row, so that the
  // head always meets its own product and the ring is back in place when
  // the row is done.
  localparam int ISSUE       = 32 / LANES;
  localparam int SUMS        = 27;
  localparam int MULTIPLIERS = (SUMS + ISSUE - 1) / ISSUE;
  localparam int DEPTH       = (SUMS + MULTIPLIERS - 1) / MULTIPLIERS;

  // Each slot serves the sum of the same number, but sums 11 and 13 trade
  // slots, so that at LANES = 8 multiplier 6 forms the squares (1,1), (2,2)
  // and (5,5) only and is built as a squarer, about half the size of a
  // multiplier.
  function automatic int slot_sum(input int slot);
    return slot == 11 ? 13 : slot == 13 ? 11 : slot;
  endfunction

  // At most 1,024 products below 2^30 in magnitude: 42 bits hold every sum
  localparam int WIDTH = 42;

  localparam int LEFT [SUMS]  = '{0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 4, 4, 5,
                                  0, 1, 2, 3, 4, 5};
  localparam int RIGHT [SUMS] = '{0, 1, 2, 3, 4, 5, 1, 2, 3, 4, 5, 2, 3, 4, 5, 3, 4, 5, 4, 5, 5,
                                  6, 6, 6, 6, 6, 6};

  // ==========================================================================
  // Stall and row phases
  // ==========================================================================

  logic             stall;
  logic             advance;
  logic             unused_stall_copies;
  logic             restart;
  logic             take;
  logic [DEPTH+1:1] phase;
  logic             gated_phase;

  assign stall               = match_stall_src[lom_pkg::REGION_EAST]
                             | outbuf_stall_src[lom_pkg::REGION_EAST];
  assign advance             = ~stall;
  assign unused_stall_copies = ^{match_stall_src, outbuf_stall_src};
  assign restart             = clear | ~rst_n;
  assign take                = row_valid & row_used;

  lom_clock_gate u_gate_phase (
    .clk       (clk),
    .enable    (advance | restart),
    .scan_en   (scan_en),
    .gated_clk (gated_phase)
  );

  always_ff @(posedge gated_phase) begin
    if (restart) begin
      phase <= '0;
    end else begin
      phase <= {phase[DEPTH:1], take};
    end
  end

  assign busy = |phase;

  // ==========================================================================
  // Counts
  // ==========================================================================

  logic gated_count;

  lom_clock_gate u_gate_count (
    .clk       (clk),
    .enable    (row_valid | restart),
    .scan_en   (scan_en),
    .gated_clk (gated_count)
  );

  always_ff @(posedge gated_count) begin
    if (restart) begin
      used_count    <= '0;
      skipped_count <= '0;
    end else if (row_used) begin
      used_count    <= used_count + 11'd1;
    end else begin
      skipped_count <= skipped_count + 11'd1;
    end
  end

  // ==========================================================================
  // Products and rings
  // ==========================================================================

  logic signed [15:0] element [7];

  always_comb begin
    for (int a = 0; a < 6; a++) begin
      element[a] = row_j[a];
    end
    element[6] = row_r;
  end

  logic [SUMS-1:0][WIDTH-1:0] total;

  function automatic bit squares_only(input int m, input int count);
    for (int p = 0; p < count; p++) begin
      if (LEFT[slot_sum(m + p * MULTIPLIERS)] != RIGHT[slot_sum(m + p * MULTIPLIERS)]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    localparam int COUNT  = (SUMS - m + MULTIPLIERS - 1) / MULTIPLIERS;
    localparam bit SQUARE = squares_only(m, COUNT);

    // Operands, selected one phase ahead of the multiplier
    logic signed [15:0] left_next;
    logic signed [15:0] right_next;
    logic signed [15:0] left;
    logic signed [15:0] right;
    logic               later;
    logic               gated_operand;

    always_comb begin
      later      = 1'b0;
      left_next  = '0;
      right_next = '0;
      for (int p = 1; p < COUNT; p++) begin
        later      = later | phase[p];
        left_next  = left_next  | ({16{phase[p]}} & element[LEFT[slot_sum(m + p * MULTIPLIERS)]]);
        right_next = right_next | ({16{phase[p]}} & element[RIGHT[slot_sum(m + p * MULTIPLIERS)]]);
      end
      if (!later) begin
        left_next  = element[LEFT[slot_sum(m)]];
        right_next = element[RIGHT[slot_sum(m)]];
      end
    end

    lom_clock_gate u_gate_operand (
      .clk       (clk),
      .enable    (advance & (take | later)),
      .scan_en   (scan_en),
      .gated_clk (gated_operand)
    );

    always_ff @(posedge gated_operand) begin
      left <= left_next;
    end

    if (SQUARE) begin : g_square
      logic unused_right;

      assign unused_right = ^right_next;
      assign right        = left;
    end else begin : g_right
      always_ff @(posedge gated_operand) begin
        right <= right_next;
      end
    end

    // Product, registered before it is added
    logic signed [31:0] product;
    logic               gated_product;

    lom_clock_gate u_gate_product (
      .clk       (clk),
      .enable    (advance & |phase[COUNT:1]),
      .scan_en   (scan_en),
      .gated_clk (gated_product)
    );

    always_ff @(posedge gated_product) begin
      product <= left * right;
    end

    // Ring: the head leaves with its product added, the others move up.
    // The ring holds the complement of each sum, which the head forms as
    // ~(s + p) = ~s - p. The library's flip-flops have an inverted output
    // only, so the sums then leave without an inverter per bit.
    logic [COUNT-1:0][WIDTH-1:0] ring;
    logic                        gated_ring;

    lom_clock_gate u_gate_ring (
      .clk       (clk),
      .enable    ((advance & |phase[COUNT+1:2]) | restart),
      .scan_en   (scan_en),
      .gated_clk (gated_ring)
    );

    always_ff @(posedge gated_ring) begin
      if (restart) begin
        ring <= '1;
      end else begin
        ring[COUNT-1] <= ring[0] - WIDTH'(product);
        for (int k = 0; k < COUNT - 1; k++) begin
          ring[k] <= ring[k+1];
        end
      end
    end

    for (genvar k = 0; k < COUNT; k++) begin : g_total
      assign total[slot_sum(m + k * MULTIPLIERS)] = ~ring[k];
    end
  end

  // ==========================================================================
  // Outputs, sign extended
  // ==========================================================================

  always_comb begin
    for (int s = 0; s < 21; s++) begin
      jtj[s] = 48'(signed'(total[s]));
    end
    for (int s = 0; s < 6; s++) begin
      jtr[s] = 48'(signed'(total[21 + s]));
    end
  end

endmodule
