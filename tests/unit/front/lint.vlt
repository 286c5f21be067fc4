`verilator_config

// The kit's SRAM models carry timing placeholders that lint does not model
lint_off -rule SPECIFYIGN -file "*/fakeram_256x*.v"
lint_off -rule UNUSEDSIGNAL -file "*/fakeram_256x*.v" -match "*notifier*"

// The clock gate model takes the name of the kit cell that it stands for
lint_off -rule DECLFILENAME -file "*icg_cell.sv"
