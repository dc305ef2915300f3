`verilator_config
// probe_pkg holds constants for every unit, most of which the port pair never reads
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/probe_pkg.sv"
// The FIFO's in_reset outputs are also its internal async resets, and we read them as levels on purpose
lint_off -rule SYNCASYNCNET -file "*rtl/lib/async_fifo.sv"
// The capture FIFO word names its abort bit after the ring engine's term, which Verilator flags as a C++ word
lint_off -rule SYMRSVDWORD -file "*rtl/pkg/probe_pkg.sv" -match "*abort*"
// Stand-in cells keep the parameters of the cells they replace
lint_off -rule UNUSEDPARAM -file "*rtl/port/ooc_ddr_standin.sv"
