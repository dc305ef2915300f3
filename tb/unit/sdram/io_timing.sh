#!/bin/sh
# SDRAM pin timing as nextpnr reports it: io_timing.sh [GRADE...]
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/sdram_w/io
mkdir -p "$out"
export TMPDIR=/tmp

yosys -q -l "$out/yosys.log" -p "read_slang -D SYNTHESIS --top io_top $root/flow/ecp5_cells.sv \
    $root/rtl/lib/reset_sync.sv $root/rtl/sdram/sdram_fifo.sv $root/rtl/sdram/sdram_io.sv \
    $root/rtl/sdram/sdram_ctrl.sv $root/tb/unit/sdram/io_top.sv; \
    synth_ecp5 -top io_top -nowidelut -json $out/io_top.json"

for grade in ${*:-8 7}; do
    nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" --json "$out/io_top.json" \
        --lpf "$root/constraints/probe.lpf" --seed 1 --placer static \
        --report "$out/report$grade.json" --detailed-timing-report --write "$out/placed$grade.json" \
        --log "$out/nextpnr$grade.log" > /dev/null 2>&1
    python3 "$root/tb/unit/sdram/io_report.py" "$out/report$grade.json" "$out/placed$grade.json" "$grade"
done
