// ============================================================================
// lom_feature_store.sv : feature store of two 256x128 macros
// ============================================================================

module lom_feature_store (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [lom_pkg::STALL_COPIES-1:0]   match_stall_src,
  input  logic [lom_pkg::STALL_COPIES-1:0]   outbuf_stall_src,

  input  logic                               feature_valid,
  input  logic [63:0]                        feature_data,
  input  logic [9:0]                         feature_index,
  input  logic                               sweep_end,

  input  logic                               fs_rd_en,
  input  logic [8:0]                         fs_rd_addr,
  output logic [127:0]                       fs_rd_data
);

  localparam int REGION = lom_pkg::REGION_WEST;

  logic stall;
  logic advance;

  assign stall   = match_stall_src[REGION] | outbuf_stall_src[REGION];
  assign advance = ~stall;

  // ==========================================================================
  // Write side
  // ==========================================================================

  // An even feature waits here for its odd partner, or for the sweep end,
  // which writes it with a zero odd half. The end marker carries the feature
  // count, whose word address is that of the waiting feature.
  logic        even_clk;
  logic        even_take;
  logic        even_waiting;
  logic [63:0] even_data;
  logic        write_odd;
  logic        write_even_last;
  logic        write_flush;
  logic        write;
  logic [127:0] write_data;

  assign write_odd       = feature_valid & feature_index[0];
  assign write_even_last = feature_valid & ~feature_index[0] & sweep_end;
  assign write_flush     = ~feature_valid & sweep_end & even_waiting;
  assign even_take       = advance & feature_valid & ~feature_index[0] & ~sweep_end;

  lom_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (even_take),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_data <= feature_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_waiting <= 1'b0;
    end else if (advance & (feature_valid | sweep_end)) begin
      even_waiting <= feature_valid & ~feature_index[0] & ~sweep_end;
    end
  end

  assign write       = write_odd | write_even_last | write_flush;

  always_comb begin
    if (write_odd) begin
      write_data = {feature_data, even_data};
    end else if (write_even_last) begin
      write_data = {64'd0, feature_data};
    end else begin
      write_data = {64'd0, even_data};
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Selection and a match pass never overlap, so a macro serves either the
  // write side or the read side in a given cycle. The stall is the wrapper's
  // hold, which drops a write issued in a stall cycle; the selector keeps
  // the feature in place, so the write is issued again.
  logic [1:0]         macro_ce;
  logic [1:0]         macro_we;
  logic [7:0]         macro_addr;
  logic [1:0][127:0]  macro_rdata;

  assign macro_addr = write ? feature_index[8:1] : fs_rd_addr[7:0];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign macro_we[m] = write & (feature_index[9] == m[0]);
    assign macro_ce[m] = macro_we[m] | (fs_rd_en & (fs_rd_addr[8] == m[0]));

    lom_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .hold    (stall),
      .ce      (macro_ce[m]),
      .we      (macro_we[m]),
      .addr    (macro_addr),
      .wdata   (write_data),
      .rdata   (macro_rdata[m])
    );
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  // The macro choice of the last request is held with the request, so the
  // word of a read taken just before a stall stays selected through it.
  logic read_clk;
  logic read_enable;
  logic read_macro;

  assign read_enable = advance & fs_rd_en;

  lom_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_macro <= fs_rd_addr[8];
  end

  assign fs_rd_data = macro_rdata[read_macro];

endmodule
