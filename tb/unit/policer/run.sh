#!/bin/sh
# Policer unit test: run.sh [--corrupt] [--mutant noscrub|early|nodefer] [--seed N]
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${POLICER_TB_OUT:-$root/build/policer/tb}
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
policer=$root/rtl/capture/capture_policer.sv
if [ -n "$mutant" ]; then
    case $mutant in
        noscrub) pattern="s/scrub_due <= 1'b1;/scrub_due <= 1'b0;/" ;;
        early)   pattern="s/stage\[5:1\] == '0;/stage[4:1] == '0;/" ;;
        nodefer) pattern="s/^ *\&\& !accept;$/;/" ;;
        *) echo "unknown mutant $mutant"; exit 2 ;;
    esac
    sed "$pattern" "$policer" > "$out/capture_policer.sv"
    if cmp -s "$policer" "$out/capture_policer.sv"; then
        echo "FAIL mutant $mutant changed nothing"
        exit 1
    fi
    policer=$out/capture_policer.sv
fi

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_policer \
    -Mdir "$out/obj" -o tb_policer \
    "$root/rtl/pkg/probe_pkg.sv" "$here/dp16kd_x4.sv" "$root/rtl/capture/policer_ram.sv" \
    "$policer" "$here/tb_policer.sv" > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; exit 1; }

rm -f "$out/policer.log"
status=0
timeout 300 "$out/obj/tb_policer" +log="$out/policer.log" +seed="$seed" > "$out/sim.log" 2>&1 || status=$?
tail -n 3 "$out/sim.log"
if [ "$status" -ne 0 ] || ! grep -q "^TB DONE" "$out/sim.log"; then
    echo "FAIL simulation ended with status $status (see $out/sim.log)"
    exit 1
fi

python3 "$here/check.py" $corrupt "$out/policer.log"
