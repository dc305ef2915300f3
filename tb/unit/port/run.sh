#!/bin/sh
# Builds and runs the port_pair unit testbench; extra arguments go to the simulation as plusargs
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${PORT_TB_OUT:-$root/build/port/tb}
mkdir -p "$out"

verilator --binary --timing -j 0 --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
    --top-module port_pair_tb -Mdir "$out" -o port_pair_tb \
    "$root/rtl/pkg/probe_pkg.sv" "$root/rtl/port/port_pkg.sv" \
    "$root/rtl/lib/reset_sync.sv" "$root/rtl/lib/sync_bit.sv" "$root/rtl/lib/toggle_sync.sv" \
    "$root/rtl/lib/async_fifo.sv" "$root/rtl/lib/record_fifo.sv" \
    "$root/tb/models/ecp5_io.sv" "$root/tb/models/ecp5_delay.sv" \
    "$root/rtl/port/read_ahead.sv" "$root/rtl/port/rgmii_rx.sv" "$root/rtl/port/rgmii_tx.sv" "$root/rtl/port/rx_clock_guard.sv" \
    "$root/rtl/port/port_rx.sv" "$root/rtl/port/event_pacer.sv" "$root/rtl/port/port_tx.sv" "$root/rtl/port/port_pair.sv" \
    "$root/tb/unit/port/port_pair_tb.sv" > "$out/build.log" 2>&1 || { tail -n 40 "$out/build.log"; exit 1; }

# The simulation stops itself at 40 ms of simulated time; the wall-clock limit
# catches a hang, and only the PASS line counts as success.
status=0
timeout 300 "$out/port_pair_tb" "$@" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
if [ "$status" -ne 0 ]; then
    echo "port_pair_tb: simulation exited with status $status"
    exit 1
fi
grep -q "^port_pair_tb: PASS$" "$out/sim.log" || { echo "port_pair_tb: no PASS line"; exit 1; }
