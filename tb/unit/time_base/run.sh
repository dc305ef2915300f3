#!/bin/sh
# Time base unit test: run.sh [+break=1]
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/core/tb_time_base
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_time_base \
    -Mdir "$out/obj" -o tb_time_base \
    "$root/rtl/pkg/probe_pkg.sv" "$root/rtl/lib/sync_bit.sv" "$root/rtl/core/time_base.sv" \
    "$root/tb/models/ecp5_ram.sv" "$root/rtl/classifier/classifier_ram.sv" \
    "$root/rtl/core/time_history.sv" "$here/tb_time_base.sv" > "$out/build.log"

stdbuf -oL "$out/obj/tb_time_base" "$@" | tee "$out/sim.log"
grep -qx PASS "$out/sim.log" && ! grep -q "^FAIL" "$out/sim.log"
