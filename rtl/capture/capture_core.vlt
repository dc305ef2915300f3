`verilator_config
// The capture FIFO word names its roll-back flag abort, as the ring engine does
lint_off -rule SYMRSVDWORD -file "*rtl/pkg/probe_pkg.sv" -match "*abort*"
