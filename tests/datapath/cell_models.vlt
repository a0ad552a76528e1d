`verilator_config
// the cell model is named after the kit cell, not its file
lint_off -rule DECLFILENAME -file "*tests/trainer/icg_model.sv"
