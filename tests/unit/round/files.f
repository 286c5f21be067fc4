rtl/lom_round.sv
tests/unit/round/lom_round_tb.sv
