tb/models/icg_cell.sv
rtl/lom_pkg.sv
rtl/lom_round.sv
rtl/lom_clock_gate.sv
rtl/lom_rsqrt_table.sv
rtl/lom_fit_scale.sv
rtl/lom_fit_norm11.sv
rtl/lom_fit_delay.sv
rtl/lom_fit_covariance.sv
rtl/lom_fit_matrix.sv
rtl/lom_fit_power.sv
rtl/lom_fit_unit.sv
rtl/lom_fit_edge.sv
rtl/lom_fit_residual.sv
rtl/lom_fit.sv
rtl/lom_accumulator.sv
tests/unit/fit/lom_fit_tb.sv
