#!/bin/sh
# Capture core unit test: run.sh [--corrupt] [--no-flush] [--seed N] [--standins] [--core FILE]
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${CAPTURE_TB_OUT:-$root/build/capture/tb}
export PYTHONPATH=$root/python

seed=1
check_options=
plusargs=
core=$root/rtl/capture/capture_core.sv
units="$root/rtl/capture/policer_ram.sv $root/rtl/capture/capture_policer.sv $root/rtl/capture/capture_distributor.sv"
while [ $# -gt 0 ]; do
    case $1 in
        --corrupt) check_options=--corrupt ;;
        --no-flush) plusargs=+no_flush ;;
        --seed) seed=$2; shift ;;
        --core) core=$2; shift ;;
        --standins) units="$CAPTURE_STANDINS/capture_policer.sv $CAPTURE_STANDINS/capture_distributor.sv" ;;
        *) echo "unknown option $1"; exit 2 ;;
    esac
    shift
done
for tool in verilator python3 timeout; do
    command -v $tool > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done
[ -f "$core" ] || { echo "FAIL no core $core"; exit 1; }
mkdir -p "$out"

python3 "$here/gen.py" --out "$out" --seed "$seed"

verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 --build-jobs 8 \
    --top-module tb_capture -Mdir "$out/obj" -o Vtb_capture \
    "$root/rtl/pkg/probe_pkg.sv" "$root/rtl/capture/capture_pkg.sv" "$root/tb/models/ecp5_ram.sv" \
    "$root/rtl/lib/sync_bit.sv" $units "$root/rtl/capture/capture_hash.sv" \
    "$root/rtl/capture/capture_reader.sv" "$core" \
    "$here/tb_capture.sv" > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; echo "FAIL build"; exit 1; }

status=0
timeout 300 "$out/obj/Vtb_capture" +stimulus="$out/stimulus.txt" +log="$out/capture.log" $plusargs > "$out/sim.log" 2>&1 || status=$?
tail -n 3 "$out/sim.log"
if [ "$status" -ne 0 ] || grep -q "%Error\|^ERROR" "$out/sim.log"; then
    grep -m 10 "%Error\|^ERROR" "$out/sim.log" || true
    echo "FAIL simulation (status $status)"
    exit 1
fi
python3 "$here/check.py" --frames "$out/stimulus.json" --log "$out/capture.log" $check_options || status=1
if [ "$status" -ne 0 ]; then
    echo "capture unit test FAILED (see $out)"
    exit 1
fi
echo PASS
