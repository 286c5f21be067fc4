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
  //
  // Even hops hold the complement of the value and odd hops the value.
  // The library's flip-flops have an inverted output only, so a plain copy
  // from one register to the next takes an inverter per bit, and an
  // inverting copy takes none.
  for (genvar k = 0; k < HOPS; k++) begin : g_hop
    logic             gated;
    logic [WIDTH-1:0] held;

    lom_clock_gate u_gate (
      .clk       (clk),
      .enable    (advance & hop[k]),
      .scan_en   (scan_en),
      .gated_clk (gated)
    );

    if (k == 0) begin : g_first
      always_ff @(posedge gated) begin
        held <= ~data_in;
      end
    end else begin : g_next
      always_ff @(posedge gated) begin
        held <= ~g_hop[k-1].held;
      end
    end

    assign taps[k] = k % 2 == 0 ? ~held : held;
  end

  assign data_out = taps[HOPS-1];

endmodule
