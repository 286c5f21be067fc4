// ============================================================================
// lom_macro_checker.sv : SRAM macro enables while the core is in reset
// ============================================================================

// Bound into the SRAM macro modules by their names, which netlists keep, so
// that the enable pin is the only signal inside the design that the bench
// reads.
module lom_macro_checker (
  input logic ce_in
);

  timeunit 1ns;
  timeprecision 1ps;

  bit reset_before;

  initial begin
    reset_before = 1'b0;
  end

  // rst_n clears every pipeline at the first edge that samples it low, so
  // from the next sample on no macro may be enabled until it rises
  always @(posedge yangqin_lom_tb.sample_clk) begin
    if (yangqin_lom_tb.rst_n === 1'b0 && reset_before && ce_in !== 1'b0) begin
      lom_tb_pkg::macro_errors++;
      if (lom_tb_pkg::macro_errors <= 20) begin
        $display("ERROR macro: %m has ce_in %b while rst_n is low", ce_in);
      end
    end
    reset_before = yangqin_lom_tb.rst_n === 1'b0;
  end

endmodule

bind fakeram_256x64  lom_macro_checker u_macro_checker (.ce_in (ce_in));
bind fakeram_256x128 lom_macro_checker u_macro_checker (.ce_in (ce_in));
