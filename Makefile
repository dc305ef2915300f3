# sandakan-pcap build, test and implementation flow

SHELL       := /bin/bash
export TMPDIR := /tmp
export PYTHONPATH := $(CURDIR)/python

BUILD       := build
TOP         := probe_top
LPF         := constraints/probe.lpf
SEED        := 28
OTHER_SEEDS := 9 2 3
GRADE       ?= 8

RTL_PKG     := rtl/pkg/probe_pkg.sv $(sort $(filter-out rtl/pkg/probe_pkg.sv,$(wildcard rtl/*/*_pkg.sv)))
RTL         := $(RTL_PKG) $(sort $(filter-out $(RTL_PKG),$(wildcard rtl/*/*.sv)))
LINT_WAIVERS := flow/lint.vlt $(sort $(wildcard rtl/*/*.vlt))
SIM_MODELS  := $(sort $(wildcard tb/models/*.sv))

.PHONY: ci lint unit full synth pins pack test mutants coverage pnr pnr7 release model clean

ci: lint unit synth pins pack mutants test

# Lint
lint:
	verilator --lint-only -Wall --timescale 1ns/1ps $(LINT_WAIVERS) $(SIM_MODELS) $(RTL) --top-module $(TOP)

# Unit testbenches
# Unit testbenches side by side, each with a log of its own under build/unit,
# printed in order once all have finished
UNIT_RUNS := $(sort $(wildcard tb/unit/*/run.sh)) tb/full/run.sh

unit:
	@mkdir -p $(BUILD)/unit
	@pids=""; for script in $(UNIT_RUNS); do \
	    name=$$(basename $$(dirname $$script)); \
	    args=$$([ $$name = full ] && echo --short); \
	    bash $$script $$args > $(BUILD)/unit/$$name.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; set -- $(UNIT_RUNS); \
	for pid in $$pids; do \
	    script=$$1; shift; name=$$(basename $$(dirname $$script)); \
	    if wait $$pid; then result=pass; else result=FAIL; status=1; fi; \
	    echo "== $$script: $$result"; cat $(BUILD)/unit/$$name.log; \
	done; exit $$status

# Full-length runs outside CI: the capture back end with a 100 ms host stall,
# and 10 ms of capture at 1.2 Gb/s through the whole probe. The whole-probe
# 100 ms stall (dr12_host_stall_full) would take about two days, so it runs
# only by name.
full:
	bash tb/full/run.sh --full
	python3 tb/run_case.py capture_rate_full

# Synthesis
$(BUILD)/synth/$(TOP).json: FORCE
	@mkdir -p $(BUILD)/synth
	python3 flow/cached.py $(BUILD)/synth/stamp $(RTL) flow/synth.ys flow/ecp5_cells.sv -- $@ -- \
	    yosys -q -l $(BUILD)/synth/yosys.log -p "read_slang -D SYNTHESIS --top $(TOP) flow/ecp5_cells.sv $(RTL); script flow/synth.ys"

synth: $(BUILD)/synth/$(TOP).json
	@grep -A40 "=== $(TOP) ===" $(BUILD)/synth/utilization.txt | grep -E "LUT4|TRELLIS_FF|DP16KD|CCU2C|Number of cells" | head -n 8

# Pin and bank check
pins: $(BUILD)/synth/$(TOP).json
	python3 flow/check_pins.py --lpf $(LPF) --json $<

# Packing for the device
pack: $(BUILD)/synth/$(TOP).json
	nextpnr-ecp5 --85k --package CABGA554 --speed $(GRADE) --json $< --lpf $(LPF) --pack-only \
	    --log $(BUILD)/synth/pack.log > /dev/null
	@grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_IO" $(BUILD)/synth/pack.log | tail -n 4

# Planted faults, each of which its check must catch
mutants:
	python3 flow/mutants.py run

# Python and top-level tests
test:
	python3 -m pytest -q tests/python

# Every top-level case with line coverage of the RTL, 90 % required
coverage:
	python3 tb/run_case.py --all --coverage 90

# Full-device place and route, committed seed and three others side by side
pnr: $(BUILD)/synth/$(TOP).json pins
	@rm -rf $(BUILD)/pnr$(GRADE)
	@for seed in $(SEED) $(OTHER_SEEDS); do \
	    flow/pnr.sh $< $(LPF) $(GRADE) $$seed $(BUILD)/pnr$(GRADE)/seed$$seed & \
	done; wait
	python3 flow/placement_png.py $(BUILD)/pnr$(GRADE)/seed$(SEED)/placed.json $(BUILD)/pnr$(GRADE)/placement.png
	@set -o pipefail; status=0; \
	python3 flow/pnr_summary.py $(addprefix $(BUILD)/pnr$(GRADE)/seed,$(SEED) $(OTHER_SEEDS)) \
	    | tee $(BUILD)/pnr$(GRADE)/summary.md || status=1; \
	python3 flow/crossing_report.py --grade $(GRADE) $(BUILD)/pnr$(GRADE)/seed$(SEED) \
	    | tee $(BUILD)/pnr$(GRADE)/crossings.md || status=1; \
	exit $$status

pnr7:
	$(MAKE) pnr GRADE=7

release: ci coverage gate four-state model full pnr

include $(wildcard mk/*.mk)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr* $(BUILD)/tb $(BUILD)/gate

FORCE:
