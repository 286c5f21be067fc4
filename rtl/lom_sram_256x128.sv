// ============================================================================
// lom_sram_256x128.sv : 256x128 SRAM wrapper with held request
// ============================================================================

module lom_sram_256x128 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          hold,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [127:0]  wdata,
  output logic [127:0]  rdata
);

  logic          held_ce;
  logic [7:0]    held_addr;

  logic          macro_ce;
  logic          macro_we;
  logic [7:0]    macro_addr;

  // Last issued request
  always_ff @(posedge clk) begin
    if (!hold) begin
      held_ce    <= ce;
      held_addr  <= addr;
    end
  end

  // During a stall the macro reads the address of its last request again,
  // so that the word on its output survives. A held write is not repeated,
  // since it has already been done. No request while scan shifts.
  assign macro_ce    = (hold ? held_ce : ce) & ~scan_en;
  assign macro_we    = we & ~hold;
  assign macro_addr  = hold ? held_addr : addr;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
