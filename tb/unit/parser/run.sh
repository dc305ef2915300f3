#!/bin/sh
# Parser unit test: run.sh [extra check.py options]
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${PARSER_TB_OUT:-$root/build/core/tb_parser}
export PYTHONPATH=$root/python
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_parser \
    -Mdir "$out/obj" -o tb_parser \
    "$root/rtl/pkg/probe_pkg.sv" "$root/tb/models/ecp5_ram.sv" "$root/rtl/classifier/classifier_ram.sv" \
    "$root/rtl/core/time_history.sv" "$root/rtl/core/parser.sv" "$here/tb_parser.sv" > "$out/build.log"

# The classifier takes a request every 32 cycles, or every 8 so that one port's results come
# back as close together as the real classifier allows.
status=0
for run in full:32 full:8 latency:1 flood:32; do
    mode=${run%:*}
    ready=${run#*:}
    dir=$out/$mode-$ready
    mkdir -p "$dir"
    python3 "$here/gen.py" --mode "$mode" --out "$dir"
    echo "== $mode, requests taken every $ready cycles"
    if ! timeout 300 "$out/obj/tb_parser" +stimulus="$dir/stimulus.txt" +log="$dir/parser.log" \
        +ready_every="$ready" > "$dir/sim.log"; then
        grep "%Error" "$dir/sim.log" | head -n 5
        echo "FAIL simulation stopped or timed out"
        status=1
        continue
    fi
    if grep -q "%Error" "$dir/sim.log"; then
        grep "%Error" "$dir/sim.log" | head -n 5
        echo "FAIL simulation reported errors"
        status=1
    fi
    python3 "$here/check.py" --mode "$mode" --frames "$dir/frames.json" --log "$dir/parser.log" "$@" || status=1
done
if [ $status -eq 0 ]; then echo PASS; fi
exit $status
