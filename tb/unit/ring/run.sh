#!/bin/bash
# Ring engine unit testbench: run.sh [--corrupt=stall|return|publish|lock|late_lock|next|room|pop|flush|release|settle|idle|answer_room|follows] [--test=CASE] [--rate-only] [--real]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${RING_TB_OUT:-$root/build/ring/tb}
mkdir -p "$out"

corrupt=""
test=all
rate=1
directed=1
real=0
for arg in "$@"; do
    case $arg in
        --corrupt=*) corrupt="+corrupt=${arg#--corrupt=}"; rate=0 ;;
        --test=*) test=${arg#--test=}; rate=0 ;;
        --rate-only) directed=0 ;;
        --real) real=1 ;;
        *) echo "FAIL: unknown argument $arg"; exit 2 ;;
    esac
done

for tool in verilator make g++ timeout stdbuf; do
    command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

sources="$root/rtl/pkg/probe_pkg.sv $root/rtl/lib/reset_sync.sv $root/rtl/lib/sync_bit.sv
         $root/rtl/lib/async_fifo.sv $root/rtl/ring/ring_skid.sv $root/rtl/ring/ring_control.sv
         $root/rtl/ring/ring_registers.sv $root/rtl/ring/ring_engine.sv"
memory="$here/ring_memory.sv"
defines=""
# The real controller and SDRAM model take the place of the behavioural memory. They have none of
# its knobs, so only the random and rate cases run against them.
if [ $real -eq 1 ]; then
    memory="$root/tb/models/ecp5_io.sv $root/rtl/sdram/sdram_fifo.sv $root/rtl/sdram/sdram_io.sv $root/rtl/sdram/sdram_ctrl.sv
            $root/tb/models/sdram_model.sv $here/ring_sdram.sv"
    defines="+define+REAL_SDRAM"
    out=$out/real
    mkdir -p "$out"
fi
for file in $sources $memory $here/tb_ring.sv; do
    [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

# Small pages (16 of 64 words) for the directed and random cases, the real sizes for the rate
build() {
    local name=$1 pages=$2 offset=$3
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style $defines \
        --top-module tb_ring -GPAGE_BITS=$pages -GOFFSET_BITS=$offset \
        -Mdir "$out/$name" -o tb_ring $sources $memory $here/tb_ring.sv > "$out/$name.build.log" 2>&1
}

build small 4 6 & small_build=$!
build full 9 14 & full_build=$!
status=0
wait $small_build || { tail -n 30 "$out/small.build.log"; echo "FAIL: build of the small configuration"; exit 1; }
wait $full_build || { tail -n 30 "$out/full.build.log"; echo "FAIL: build of the full configuration"; exit 1; }

# A run passes only with a PASS line, no FAIL line and a clean exit within its time limit
run() {
    local name=$1 log=$2 limit=$3
    shift 3
    timeout "$limit" stdbuf -oL "$out/$name/tb_ring" "$@" > "$out/$log.log" 2>&1
    local rc=$?
    grep -E "^(random|rate|meetings|two|FAIL)" "$out/$log.log" | head -n 20
    if [ $rc -ne 0 ] || ! grep -qx PASS "$out/$log.log" || grep -q "FAIL" "$out/$log.log"; then
        [ $rc -eq 124 ] && echo "FAIL: $log timed out after $limit s"
        tail -n 5 "$out/$log.log"
        echo "FAIL: $log (exit $rc)"
        return 1
    fi
    echo "ok $log"
}

if [ $real -eq 1 ]; then
    [ $directed -eq 1 ] && { run small random 300 +test=random +records=3000 $corrupt || status=1; }
elif [ $directed -eq 1 ]; then
    # The small ring holds 1,024 words, too few for a backlog of the longest records, so case two runs on the full build
    if [ "$test" != two ]; then
        run small small 120 +test=$test $corrupt || status=1
    fi
    if [ "$test" = all ] || [ "$test" = two ]; then
        run full two 300 +test=two $corrupt || status=1
    fi
fi
if [ $rate -eq 1 ]; then
    run full rate 120 +test=rate || status=1
fi

if [ $status -eq 0 ]; then
    echo PASS
fi
exit $status
