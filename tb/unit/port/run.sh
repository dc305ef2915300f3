#!/bin/sh
# Builds and runs the port_pair and receive-flush unit testbenches; extra arguments go to both simulations as plusargs
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${PORT_TB_OUT:-$root/build/port/tb}
mkdir -p "$out/pair" "$out/flush"

verilator --binary --timing -j 0 --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
    --top-module port_pair_tb -Mdir "$out/pair" -o port_pair_tb \
    "$root/rtl/pkg/probe_pkg.sv" "$root/rtl/port/port_pkg.sv" \
    "$root/rtl/lib/reset_sync.sv" "$root/rtl/lib/sync_bit.sv" "$root/rtl/lib/toggle_sync.sv" \
    "$root/rtl/lib/async_fifo.sv" "$root/rtl/lib/record_fifo.sv" \
    "$root/tb/models/ecp5_io.sv" "$root/tb/models/ecp5_delay.sv" \
    "$root/rtl/port/read_ahead.sv" "$root/rtl/port/rgmii_rx.sv" "$root/rtl/port/rgmii_tx.sv" "$root/rtl/port/rx_clock_guard.sv" \
    "$root/rtl/port/port_rx.sv" "$root/rtl/port/event_pacer.sv" "$root/rtl/port/port_tx.sv" "$root/rtl/port/port_pair.sv" \
    "$root/tb/unit/port/port_pair_tb.sv" > "$out/pair/build.log" 2>&1 || { tail -n 40 "$out/pair/build.log"; exit 1; }

verilator --binary --timing -j 0 --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
    --top-module flush_count_tb -Mdir "$out/flush" -o flush_count_tb \
    "$root/rtl/pkg/probe_pkg.sv" "$root/rtl/port/port_pkg.sv" "$root/rtl/capture/capture_pkg.sv" \
    "$root/rtl/lib/reset_sync.sv" "$root/rtl/lib/sync_bit.sv" \
    "$root/rtl/lib/async_fifo.sv" "$root/rtl/lib/record_fifo.sv" \
    "$root/tb/models/ecp5_io.sv" "$root/tb/models/ecp5_delay.sv" \
    "$root/rtl/port/read_ahead.sv" "$root/rtl/port/rgmii_rx.sv" "$root/rtl/port/rx_clock_guard.sv" \
    "$root/rtl/port/port_rx.sv" "$root/rtl/capture/capture_reader.sv" \
    "$root/tb/unit/port/flush_count_tb.sv" > "$out/flush/build.log" 2>&1 || { tail -n 40 "$out/flush/build.log"; exit 1; }

# The simulations stop themselves at 40 and 20 ms of simulated time; the
# wall-clock limit catches a hang, and only the PASS lines count as success.
status=0
for bench in pair/port_pair_tb flush/flush_count_tb; do
    name=${bench#*/}
    code=0
    timeout 300 "$out/$bench" "$@" > "$out/$name.log" 2>&1 || code=$?
    cat "$out/$name.log"
    if [ "$code" -ne 0 ]; then
        echo "$name: simulation exited with status $code"
        status=1
    elif ! grep -q "^$name: PASS$" "$out/$name.log"; then
        echo "$name: no PASS line"
        status=1
    fi
done
exit $status
