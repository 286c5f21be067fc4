// ============================================================================
// norm11_window.sv : norm11 of power iteration 1 against mutant 18
// ============================================================================

module norm11_window #(
  parameter bit WRONG = 0
) (
  input  logic [2:0][24:0] value
);

  // ==========================================================================
  // Design and mutant
  // ==========================================================================

  // lom_fit gives SET_BIT to g_power[1] alone, whose norm11 has WIDTH 25
  // and TWICE 0
  logic [2:0][12:0] design_result;
  logic [2:0][12:0] mutant_result;
  logic             design_zero;
  logic             mutant_zero;

  lom_fit_norm11 #(
    .WIDTH (25),
    .TWICE (0)
  ) u_design (
    .value  (value),
    .result (design_result),
    .zero   (design_zero)
  );

  lom_fit_norm11_mutant #(
    .WIDTH   (25),
    .TWICE   (0),
    .SET_BIT (1)
  ) u_mutant (
    .value  (value),
    .result (mutant_result),
    .zero   (mutant_zero)
  );

  // ==========================================================================
  // Condition and property
  // ==========================================================================

  // C: the largest magnitude of N v is below 2^15 and not zero. Outside C
  // the results are equal. The zero flag of this iteration is not read by
  // lom_fit and is left out. WRONG drops the condition and must fail.
  logic [24:0] combined;

  assign combined = u_design.combined;

  always_comb begin
    if (!WRONG) begin
      assume (combined == '0 || combined >= 25'd32768);
    end
    assert (mutant_result == design_result);
  end

endmodule
