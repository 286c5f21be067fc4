// ============================================================================
// lom_map_store.sv : map fill, bucket counts and the eight map banks
// ============================================================================

module lom_map_store (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    s_map_tvalid,
  output logic                                    s_map_tready,
  input  logic [63:0]                             s_map_tdata,
  input  logic                                    s_map_tlast,

  input  logic                                    map_start,
  output logic                                    map_done,
  input  logic [3:0]                              cfg_voxel_shift,
  output logic [11:0]                             map_count,
  output logic [15:0]                             map_dropped,

  output logic [lom_pkg::BANKS*32-1:0][3:0]       bucket_count,

  input  logic [lom_pkg::BANKS-1:0]               lane_ce,
  input  logic [lom_pkg::BANKS-1:0][7:0]          lane_addr,
  output logic [lom_pkg::BANKS-1:0][63:0]         bank_rdata
);

  localparam int BANKS = lom_pkg::BANKS;

  function automatic logic [4:0] rotl5(input logic [4:0] value, input int count);
    return 5'((value << count) | (value >> (5 - count)));
  endfunction

  // ==========================================================================
  // Stream input
  // ==========================================================================

  logic        accepting;
  logic        take;
  logic        shift_clk;
  logic [3:0]  shift;

  // tready is the accepting register alone, so the port has no path from
  // rst_n or map_start. It rises in the cycle after map_start and falls
  // after the TLAST word.
  assign s_map_tready = accepting;
  assign take         = s_map_tvalid & s_map_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
    end else if (take & s_map_tlast) begin
      accepting <= 1'b0;
    end else if (map_start) begin
      accepting <= 1'b1;
    end
  end

  lom_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (map_start),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift <= cfg_voxel_shift;
  end

  // Input register
  logic        input_clk;
  logic        input_valid;
  logic        input_last;
  logic [63:0] input_word;

  lom_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_word <= s_map_tdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_last  <= 1'b0;
    end else begin
      input_valid <= take;
      input_last  <= take & s_map_tlast;
    end
  end

  // ==========================================================================
  // Voxel, bank and bucket
  // ==========================================================================

  logic [2:0][5:0] voxel_low;
  logic [2:0]      bank_next;
  logic [4:0]      bucket_next;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      voxel_low[axis] = 6'($signed(input_word[16 * axis +: 16]) >>> shift);
      bank_next[axis] = voxel_low[axis][0];
    end
    bucket_next = voxel_low[0][5:1] ^ rotl5(voxel_low[1][5:1], 1) ^ rotl5(voxel_low[2][5:1], 2);
  end

  logic        hash_clk;
  logic        hash_valid;
  logic        hash_last;
  logic [2:0]  hash_bank;
  logic [4:0]  hash_bucket;
  logic [63:0] hash_word;

  lom_clock_gate u_hash_gate (
    .clk       (clk),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_bank   <= bank_next;
    hash_bucket <= bucket_next;
    hash_word   <= input_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || map_start) begin
      hash_valid <= 1'b0;
      hash_last  <= 1'b0;
    end else begin
      hash_valid <= input_valid;
      hash_last  <= input_last;
    end
  end

  // ==========================================================================
  // Bucket counts
  // ==========================================================================

  // The count is read, tested and written back in one cycle, so a word
  // that follows another into the same bucket sees the new count.
  logic [7:0] bucket_index;
  logic [3:0] bucket_fill;
  logic       bucket_full;
  logic       store;

  assign bucket_index = {hash_bank, hash_bucket};
  assign bucket_fill  = bucket_count[bucket_index];
  assign bucket_full  = bucket_fill[3];
  assign store        = hash_valid & ~bucket_full;

  always_ff @(posedge clk) begin
    if (!rst_n || map_start) begin
      bucket_count <= '0;
    end else if (store) begin
      bucket_count[bucket_index] <= bucket_fill + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || map_start) begin
      map_count   <= '0;
      map_dropped <= '0;
    end else if (hash_valid) begin
      if (!bucket_full) begin
        map_count <= map_count + 12'd1;
      end else if (map_dropped != 16'hFFFF) begin
        map_dropped <= map_dropped + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Bank write request
  // ==========================================================================

  logic                  write_clk;
  logic [BANKS-1:0]      write_ce;
  logic [7:0]            write_addr;
  logic [63:0]           write_data;

  lom_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (store),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= {hash_bucket, bucket_fill[2:0]};
    write_data <= hash_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ce <= '0;
      map_done <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        write_ce[bank] <= store & (hash_bank == 3'(bank));
      end
      map_done <= hash_last;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  // Map fill and a match pass exclude each other, so a bank is driven by
  // its write request or by its lane, never both. The lanes are never held,
  // and neither is map fill, so the wrapper's hold stays low.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic       bank_ce;
    logic [7:0] bank_addr;

    assign bank_ce   = write_ce[bank] | lane_ce[bank];
    assign bank_addr = write_ce[bank] ? write_addr : lane_addr[bank];

    lom_sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .hold    (1'b0),
      .ce      (bank_ce),
      .we      (write_ce[bank]),
      .addr    (bank_addr),
      .wdata   (write_data),
      .rdata   (bank_rdata[bank])
    );
  end

endmodule
