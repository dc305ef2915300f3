#!/bin/sh
# Crossing cells under resets of one side alone: run.sh [--old]
#
# --old builds the same testbench against the cells as they stood before the
# reset rework (commit 92ce324), which must fail.
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${LIB_TB_OUT:-$root/build/lib/tb}
cells="reset_sync sync_bit toggle_sync async_fifo"

mode=new
case "${1:-}" in
    "") ;;
    --old) mode=old ;;
    *) echo "usage: run.sh [--old]"; exit 2 ;;
esac

out=$out/$mode
rm -rf "$out"
mkdir -p "$out/cells"

for cell in $cells; do
    if [ "$mode" = old ]; then
        git -C "$root" show "92ce3245589add96f98af93d99023670331bd56b:rtl/lib/$cell.sv" > "$out/cells/$cell.sv"
    else
        cp "$root/rtl/lib/$cell.sv" "$out/cells/$cell.sv"
    fi
done

# Two builds: the cells as written, and with sync_bit replaced by a stand-in
# that resolves late-moving bits at random
for build in rtl skew; do
    sync="$out/cells/sync_bit.sv"
    [ "$build" = skew ] && sync="$here/sync_bit_skew.sv"
    verilator --binary --timing -j 0 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_lib -Mdir "$out/$build" -o tb_lib \
        "$out/cells/reset_sync.sv" "$sync" "$out/cells/toggle_sync.sv" \
        "$out/cells/async_fifo.sv" "$here/tb_lib.sv" > "$out/build_$build.log" 2>&1 \
        || { tail -n 30 "$out/build_$build.log"; echo "tb_lib: $build build failed"; exit 1; }
done

# Write clock faster, slower, and much slower than the read clock
status=0
for build in rtl skew; do
    for clocks in "4000 5150 1" "5150 4000 2" "4000 18550 3" "18550 4000 4"; do
        set -- $clocks
        log=$out/sim_${build}_$1_$2.log
        echo "== $build build, half periods $1/$2 ps"
        if ! timeout 120 "$out/$build/tb_lib" +wr_half=$1 +rd_half=$2 +seed=$3 +rounds=60 > "$log" 2>&1; then
            echo "tb_lib: simulation crashed or timed out, see $log"
            status=1
        fi
        grep -E "^(FAIL|tb_lib: clocks|tb_lib: [0-9]+ failures)" "$log" | head -n 20
        grep -qx "tb_lib: PASS" "$log" || status=1
    done
done

if [ "$status" -ne 0 ]; then
    echo "tb_lib: FAIL ($mode cells)"
    exit 1
fi
echo "tb_lib: PASS"
