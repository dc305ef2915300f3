#!/usr/bin/env bash
# Four-state run of the gate netlist: fails if a control output is X or Z after reset
# Usage: four_state.sh [NETLIST [WORK_DIR]], RUN_US sets the simulated time.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/gate/probe_top_gate.v}
work=${2:-$root/build/gate/four_state}
run_us=${RUN_US:-40}

fail() {
    echo "FAIL four-state: $*"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist at $netlist"
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp not on PATH"
cells=$(yosys-config --datdir)/ecp5
[ -f "$cells/common_sim.vh" ] || fail "no Yosys ECP5 cell library in $cells"
mkdir -p "$work"

# Compile
# The tb/models PLL and RAM do not compile in Icarus, so icarus_cells.v stands in for them.
iverilog -g2012 -s four_state_tb -P four_state_tb.RUN_US="$run_us" -I "$cells" -o "$work/four_state.vvp" \
    "$netlist" "$root/tb/gate/fabric_cells.v" "$root/tb/gate/dp16kd_inferred.sv" \
    "$root/tb/gate/icarus_cells.v" "$root/tb/models/ecp5_io.sv" "$root/tb/models/ecp5_delay.sv" \
    "$root/tb/gate/four_state_tb.sv" \
    > "$work/iverilog.log" 2>&1 || { cat "$work/iverilog.log"; fail "iverilog failed"; }

# Run
vvp -n "$work/four_state.vvp" > "$work/four_state.log" 2>&1 || fail "vvp exited with $? (see $work/four_state.log)"
grep -E "^(PASS|FAIL|INFO|UNKNOWN|NEVER)" "$work/four_state.log"
grep -E "^KNOWN" "$work/four_state.log" | grep -vE "^KNOWN (rgmii_txd|sdram_address)" \
    | awk '{printf "  %-18s known at %s ns\n", $2, $5}'

# Verdict
done_line=$(grep -E "^DONE " "$work/four_state.log") || fail "no DONE line, the run did not finish"
unknown=$(echo "$done_line" | awk '{print $5}')
[[ "$unknown" =~ ^[0-9]+$ ]] || fail "cannot parse '$done_line'"
grep -qE "^FAIL" "$work/four_state.log" && fail "$done_line"
[ "$unknown" -eq 0 ] || fail "$done_line"
echo "PASS four-state: $done_line"
