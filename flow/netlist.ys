# Gate-level Verilog of the synthesized design, for netlist simulation
read_json build/synth/probe_top.json

# Inferred block RAMs carry parameters that the DP16KD model does not take,
# so they get their own type, which tb/gate/dp16kd_inferred.sv maps back.
select -assert-min 1 t:DP16KD r:CLKAMUX %i
chtype -set DP16KD_INFERRED t:DP16KD r:CLKAMUX %i

# Verilator takes the library's bidirectional pad for a tristate on its T input,
# so bidirectional pads get a type of their own, modelled in tb/gate.
select -assert-min 1 t:TRELLIS_IO r:DIR=BIDIR %i
chtype -set TRELLIS_IO_BIDIR t:TRELLIS_IO r:DIR=BIDIR %i

tee -q -o build/gate/cells.txt stat
write_verilog -noattr build/gate/probe_top_gate.v
