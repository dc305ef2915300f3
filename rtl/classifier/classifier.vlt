`verilator_config
// The shared package carries sizes for every unit, most of them unused here
lint_off -rule UNUSEDPARAM -file "*/probe_pkg.sv"
// Simulation models of vendor primitives are not part of the design
lint_off -file "*tb/models/*"
// The capture word's abort flag shares its name with a C++ library function
lint_off -rule SYMRSVDWORD -file "*/probe_pkg.sv"
// The per-bank default and runt actions start from flop initial values
lint_off -rule PROCASSINIT -file "*rtl/classifier/classifier.sv"
// The search's per-column bank copies carry an initial value on purpose
lint_off -rule PROCASSINIT -file "*rtl/classifier/classifier_search.sv"
