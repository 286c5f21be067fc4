// ============================================================================
// fakeram_256x64.sv : behavioural 256x64 SRAM for four-state simulation
// ============================================================================

module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] memory [256];

  // A write replaces the word, and the read port returns the old word. An
  // idle cycle leaves X on the output, as the kit's view does, so a word
  // that the design fails to hold through a stall is seen as lost.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown({we_in, addr_in})) begin
        foreach (memory[index]) memory[index] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
