#!/bin/sh
# SDRAM controller against the SDRAM model: run.sh [--fault NAME] [plusargs...]
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
fault=""
if [ "${1:-}" = "--fault" ]; then
    fault=$2
    shift 2
fi
out=${SDRAM_TB_OUT:-$root/build/sdram_w/tb${fault:+_$fault}}
mkdir -p "$out"

define=""
if [ -n "$fault" ]; then
    define="+define+FAULT_$(echo "$fault" | tr a-z- A-Z_)"
fi

for tool in verilator timeout iverilog vvp; do
    command -v $tool > /dev/null || { echo "FAIL sdram: $tool not on PATH"; exit 1; }
done

verilator --binary --timing -j 0 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 \
    --top-module tb_sdram -Mdir "$out" -o tb_sdram $define \
    "$root/tb/models/ecp5_io.sv" "$root/tb/models/sdram_model.sv" \
    "$root/rtl/sdram/sdram_fifo.sv" "$root/rtl/sdram/sdram_io.sv" "$root/rtl/sdram/sdram_ctrl.sv" \
    "$root/tb/unit/sdram/tb_sdram.sv" > "$out/build.log" 2>&1 || { tail -n 40 "$out/build.log"; echo "FAIL sdram: build"; exit 1; }

status=0
timeout 300 "$out/tb_sdram" "$@" > "$out/sim.log" 2>&1 || status=$?
grep -E "^(INFO|ERROR|PASS|FAIL)|sdram_model:" "$out/sim.log" || true
if [ "$status" -ne 0 ]; then
    echo "FAIL sdram: simulation exited with $status (see $out/sim.log)"
    exit 1
fi
grep -q "^PASS sdram" "$out/sim.log" || { echo "FAIL sdram: no PASS line"; exit 1; }

# The model under Icarus: a short write and read-back
iverilog -g2012 -s icarus_smoke -o "$out/icarus_smoke.vvp" \
    "$root/tb/models/ecp5_io.sv" "$root/tb/models/sdram_model.sv" \
    "$root/rtl/sdram/sdram_fifo.sv" "$root/rtl/sdram/sdram_io.sv" "$root/rtl/sdram/sdram_ctrl.sv" \
    "$root/tb/unit/sdram/icarus_smoke.sv" > "$out/icarus_build.log" 2>&1 || { cat "$out/icarus_build.log"; echo "FAIL sdram: Icarus build"; exit 1; }
status=0
timeout 120 vvp -n "$out/icarus_smoke.vvp" > "$out/icarus.log" 2>&1 || status=$?
grep -E "^(ERROR|PASS|FAIL)|sdram_model:" "$out/icarus.log" || true
if [ "$status" -ne 0 ] || ! grep -q "^PASS sdram icarus" "$out/icarus.log"; then
    echo "FAIL sdram: Icarus run (see $out/icarus.log)"
    exit 1
fi
