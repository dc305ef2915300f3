#!/bin/sh
# Distributor unit test: run.sh [--corrupt] [--mutant lfsr|ramp] [--seed N]
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${DISTRIBUTOR_TB_OUT:-$root/build/distributor/tb}
export PYTHONPATH=$root/python

corrupt=""
mutant=""
seed=1
while [ $# -gt 0 ]; do
    case $1 in
        --corrupt) corrupt=--corrupt ;;
        --mutant) mutant=$2; shift ;;
        --seed) seed=$2; shift ;;
        *) echo "unknown option $1"; exit 2 ;;
    esac
    shift
done

for tool in verilator python3 timeout; do
    command -v $tool > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done
mkdir -p "$out"

# Planted faults go into a copy of the RTL
distributor=$root/rtl/capture/capture_distributor.sv
if [ -n "$mutant" ]; then
    case $mutant in
        lfsr) pattern="s/32'h80200003/32'h80200001/" ;;
        ramp) pattern="s/product_random\[39:8\] < product_excess/product_random[39:8] <= product_excess/" ;;
        *) echo "unknown mutant $mutant"; exit 2 ;;
    esac
    sed "$pattern" "$distributor" > "$out/capture_distributor.sv"
    if cmp -s "$distributor" "$out/capture_distributor.sv"; then
        echo "FAIL mutant $mutant changed nothing"
        exit 1
    fi
    distributor=$out/capture_distributor.sv
fi

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_distributor \
    -Mdir "$out/obj" -o tb_distributor \
    "$root/rtl/pkg/probe_pkg.sv" "$distributor" "$here/tb_distributor.sv" > "$out/build.log" 2>&1 \
    || { tail -n 30 "$out/build.log"; exit 1; }

rm -f "$out/distributor.log"
status=0
timeout 300 "$out/obj/tb_distributor" +log="$out/distributor.log" +seed="$seed" > "$out/sim.log" 2>&1 || status=$?
tail -n 3 "$out/sim.log"
if [ "$status" -ne 0 ] || ! grep -q "^TB DONE" "$out/sim.log"; then
    echo "FAIL simulation ended with status $status (see $out/sim.log)"
    exit 1
fi

python3 "$here/check.py" $corrupt "$out/distributor.log"
