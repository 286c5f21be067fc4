// ============================================================================
// icg_box.sv : clock gate cell as a box for the proofs
// ============================================================================

(* blackbox *)
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
