# Gate-level simulation of the synthesized netlist
.PHONY: gate four-state four-state-selftest bram-reading-selftest

GATE_NETLIST := $(BUILD)/gate/$(TOP)_gate.v
GATE_CASES   := line_rate_short errors

$(GATE_NETLIST): $(BUILD)/synth/$(TOP).json flow/netlist.ys
	@mkdir -p $(BUILD)/gate
	yosys -q -l $(BUILD)/gate/netlist.log -s flow/netlist.ys

# Testbench smoke test on the netlist, Verilator, then the DP16KD model read
# a second time through the Yosys block RAM mapping
gate: $(GATE_NETLIST)
	python3 tb/run_case.py --netlist $(GATE_CASES)
	python3 tb/gate/bram_reading.py --netlist $(GATE_NETLIST) --out $(BUILD)/gate/bram_reading

# No unknown control output after reset, Icarus
four-state: $(GATE_NETLIST)
	bash tb/gate/four_state.sh $(GATE_NETLIST)

# The four-state check must fail on broken copies of the netlist
four-state-selftest: $(GATE_NETLIST)
	bash tb/gate/selftest.sh $(GATE_NETLIST)

# The second reading must fail when two address pins of one mapped RAM are swapped
bram-reading-selftest:
	@mkdir -p $(BUILD)/gate
	@if python3 tb/gate/bram_reading.py --corrupt --out $(BUILD)/gate/bram_corrupt > $(BUILD)/gate/bram_corrupt.log; then \
	    echo "FAIL selftest: the DP16KD reading passed with two address pins swapped"; exit 1; fi
	@grep -q "^    FAIL .* on the mapped DP16KD" $(BUILD)/gate/bram_corrupt.log || \
	    { cat $(BUILD)/gate/bram_corrupt.log; echo "FAIL selftest: the DP16KD reading failed for another reason"; exit 1; }
	@echo "PASS selftest: the DP16KD reading failed on the swapped pins, as it must"
