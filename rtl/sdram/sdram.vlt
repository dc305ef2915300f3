`verilator_config
// The falling-edge sample of each read capture cell is not used
lint_off -rule PINCONNECTEMPTY -file "*rtl/sdram/sdram_io.sv" -match "*Q1*"
