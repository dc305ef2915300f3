`verilator_config
// Simulation models of vendor primitives are not part of the design
lint_off -file "*tb/models/*"
lint_off -rule ZERODLY -file "*tb/models/*"
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/probe_pkg.sv"
// Outputs of vendor cells and the credit view of the host link are left open
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/probe_top.sv"
// Configuration resets start from flop initial values
lint_off -rule PROCASSINIT -file "*rtl/top/probe_top.sv"
// Clock-loss pulses are seen through the receive domains' reset state instead
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/probe_top.sv" -match "*rx_clock_lost*"
// The capture FIFO word has a field named abort, a word that only PSL reserves
lint_off -rule SYMRSVDWORD -file "*rtl/pkg/probe_pkg.sv"
