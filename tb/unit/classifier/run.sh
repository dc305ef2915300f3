#!/bin/sh
# Classifier unit test: tb/unit/classifier/run.sh [--corrupt] [--corrupt-runt] [--corrupt-ram] [--early-ack] [--seed N]
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${CLASSIFIER_TB_OUT:-$root/build/classifier/tb}
mkdir -p "$out"

vector_options=""
ram_options=""
early_ack=0
for option in "$@"; do
    case $option in
        --corrupt-ram) ram_options="--corrupt" ;;
        --early-ack) early_ack=1 ;;
        *) vector_options="$vector_options $option" ;;
    esac
done

# shellcheck disable=SC2086
PYTHONPATH=$root/python python3 "$here/gen_vectors.py" --out "$out" $vector_options

# --early-ack answers a table write one cycle sooner, before the write has landed
classifier_source=$root/rtl/classifier/classifier.sv
if [ "$early_ack" -eq 1 ]; then
    classifier_source=$out/classifier_early_ack.sv
    sed 's/ack: rsp_pending\[1\]/ack: rsp_pending[0]/' "$root/rtl/classifier/classifier.sv" > "$classifier_source"
    if cmp -s "$classifier_source" "$root/rtl/classifier/classifier.sv"; then
        echo "classifier unit test FAILED: --early-ack found nothing to change"
        exit 1
    fi
fi

verilator --binary --timing --assert --timescale 1ns/1ps -Wno-INITIALDLY -O2 --build-jobs 8 \
    --top-module tb_classifier -Mdir "$out/obj" -o Vtb_classifier \
    "$root/rtl/classifier/classifier.vlt" \
    "$root/rtl/pkg/probe_pkg.sv" \
    "$root/tb/models/ecp5_ram.sv" \
    "$root/rtl/classifier/classifier_ram.sv" \
    "$root/rtl/classifier/classifier_search.sv" \
    "$root/rtl/classifier/classifier_select.sv" \
    "$root/rtl/classifier/classifier_encode.sv" \
    "$root/rtl/classifier/classifier_arbiter.sv" \
    "$classifier_source" \
    "$here/tb_classifier.sv" > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; exit 1; }

status=0
"$out/obj/Vtb_classifier" +vectors="$out" > "$out/sim.log" 2>&1 || status=$?
grep -v "^ERROR" "$out/sim.log" | tail -n 16
grep -m 10 "^ERROR" "$out/sim.log" || true
if [ "$status" -ne 0 ] || ! grep -q "^PASS" "$out/sim.log"; then
    echo "classifier unit test FAILED (see $out/sim.log)"
    exit 1
fi

# Yosys has no DP16KD simulation model, so the second reading of the cell is
# its block RAM mapping, compared pin by pin with the wrapper's
status=0
# shellcheck disable=SC2086
python3 "$here/ram_reading.py" --out "$out/ram_reading" $ram_options > "$out/ram_reading.log" 2>&1 || status=$?
cat "$out/ram_reading.log"
if [ "$status" -ne 0 ] || ! grep -q "^ram_reading: PASS" "$out/ram_reading.log"; then
    echo "classifier unit test FAILED: the DP16KD wrapper disagrees with the Yosys mapping"
    exit 1
fi
echo "classifier unit test: PASS"
