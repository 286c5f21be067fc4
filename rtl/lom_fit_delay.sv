// ============================================================================
// lom_fit_delay.sv : feature data carried along the fit pipeline
// ============================================================================

module lom_fit_delay #(
  parameter int WIDTH = 1,
  parameter int HOPS  = 1
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      advance,
  input  logic [HOPS-1:0]           hop,
  input  logic [WIDTH-1:0]          data_in,
  output logic [HOPS-1:0][WIDTH-1:0] taps,
  output logic [WIDTH-1:0]          data_out
);

  // Hops are at most one issue interval apart, so a feature's value is
  // always moved on before the next feature reaches the same hop.
  for (genvar k = 0; k < HOPS; k++) begin : g_hop
    logic gated;

    lom_clock_gate u_gate (
      .clk       (clk),
      .enable    (advance & hop[k]),
      .scan_en   (scan_en),
      .gated_clk (gated)
    );

    logic [WIDTH-1:0] held;

    if (k == 0) begin : g_first
      always_ff @(posedge gated) begin
        held <= data_in;
      end
    end else begin : g_next
      always_ff @(posedge gated) begin
        held <= taps[k-1];
      end
    end

    assign taps[k] = held;
  end

  assign data_out = taps[HOPS-1];

endmodule
