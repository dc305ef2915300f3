#!/bin/bash
# Capture back end at full length: run.sh [--short | --full] [--corrupt=KIND] [--seed=N] [--refuse=PERCENT]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

mode=short
corrupt=""
seed=1
refuse=0
for arg in "$@"; do
    case $arg in
        --short) mode=short ;;
        --full) mode=full ;;
        --corrupt=lost|--corrupt=duplicate|--corrupt=reorder|--corrupt=flip|--corrupt=credit|--corrupt=trcd)
            corrupt=${arg#--corrupt=} ;;
        --seed=*) seed=${arg#--seed=} ;;
        --refuse=*) refuse=${arg#--refuse=} ;;
        *) echo "FAIL: unknown argument $arg"; exit 2 ;;
    esac
done

for tool in verilator make g++ python3 timeout; do
    command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

out=$root/build/full_w/$mode${corrupt:+_$corrupt}
[ "$refuse" != 0 ] && out=${out}_refuse$refuse
rm -rf "$out"
mkdir -p "$out"

sources="$root/rtl/pkg/probe_pkg.sv $root/rtl/lib/reset_sync.sv $root/rtl/lib/sync_bit.sv
         $root/rtl/lib/async_fifo.sv $root/rtl/ring/ring_skid.sv $root/rtl/ring/ring_control.sv
         $root/rtl/ring/ring_registers.sv $root/rtl/ring/ring_engine.sv $root/rtl/sdram/sdram_fifo.sv
         $root/rtl/sdram/sdram_io.sv $root/rtl/sdram/sdram_ctrl.sv $root/rtl/host/host_link.sv
         $root/rtl/host/host_command.sv $root/rtl/host/core_regs.sv $root/rtl/host/host_stats.sv
         $root/rtl/host/mdio_master.sv $root/rtl/host/host_block.sv $root/rtl/host/bridge_pins.sv
         $root/tb/models/ecp5_clock.sv $root/tb/models/ecp5_io.sv $root/tb/models/ecp5_iocell.sv
         $root/tb/models/ecp5_delay.sv $root/tb/models/sdram_model.sv
         $here/capture_source.sv $here/bridge_chip.sv $here/tb_full.sv"
for file in $sources $here/check_full.py; do
    [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

# The planted controller fault builds with tRCD one cycle short
parameters=""
[ "$corrupt" = trcd ] && parameters="-GCONTROLLER_T_RCD=2"

verilator --binary --timing -j 0 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O2 \
    --top-module tb_full $parameters -Mdir "$out/obj" -o tb_full $sources > "$out/build.log" 2>&1 \
    || { tail -n 30 "$out/build.log"; echo "FAIL: build"; exit 1; }

# Scenarios: name, check, shortest window or stall in us, wall-clock limit in s, plusargs
if [ $mode = short ]; then
    scenarios=(
        "stall stall 2000 240 +mix=mix +warm_us=500 +stall_us=2000 +settle_us=200 +limit_us=20000"
        "rate_small rate 2000 120 +mix=small +warm_us=300 +measure_us=2000 +limit_us=10000"
    )
else
    scenarios=(
        "stall stall 100000 5400 +mix=mix +warm_us=5000 +stall_us=100000 +settle_us=2000 +limit_us=1000000 +sample_us=1000"
        "rate_mix rate 20000 600 +mix=mix +warm_us=2000 +measure_us=20000 +limit_us=40000 +sample_us=500"
        "rate_small rate 20000 600 +mix=small +warm_us=2000 +measure_us=20000 +limit_us=40000 +sample_us=500"
    )
fi

extra=""
[ "$corrupt" = credit ] && extra="+withhold"
extra="$extra +refuse_percent=$refuse"

pids=()
for scenario in "${scenarios[@]}"; do
    read -r name check window limit plusargs <<< "$scenario"
    mkdir -p "$out/$name"
    timeout "$limit" "$out/obj/tb_full" +out="$out/$name" +seed=$seed $plusargs $extra \
        > "$out/$name/sim.log" 2>&1 &
    pids+=($!)
done

# A run passes only when it exits cleanly, its logs are complete and the checker agrees
status=0
index=0
for scenario in "${scenarios[@]}"; do
    read -r name check window limit plusargs <<< "$scenario"
    wait "${pids[$index]}"
    rc=$?
    index=$((index + 1))
    if [ $rc -ne 0 ]; then
        [ $rc -eq 124 ] && echo "FAIL: $name exceeded $limit s of wall time"
        grep -E "%Error|%Fatal|sdram_model" "$out/$name/sim.log" | head -n 5
        echo "FAIL: $name simulation exited with $rc (see $out/$name/sim.log)"
        status=1
        continue
    fi

    # Planted faults in the checker's input
    if [ "$name" = stall ] && [ -n "$corrupt" ]; then
        python3 - "$out/$name/delivered.log" "$corrupt" <<'PLANT'
import sys
path, kind = sys.argv[1], sys.argv[2]
lines = open(path).read().splitlines()
if kind in ("lost", "duplicate", "reorder", "flip"):
    at = 1000
    later = next(i for i in range(at + 1, len(lines)) if lines[i].split()[2] == lines[at].split()[2])
    fields = lines[at].split()
    if kind == "lost":
        del lines[at]
    elif kind == "duplicate":
        lines.insert(later, lines[at])
    elif kind == "reorder":
        lines[at], lines[later] = lines[later], lines[at]
    else:
        fields[5] = f"{int(fields[5], 16) ^ 1:08x}"
        lines[at] = " ".join(fields)
    open(path, "w").write("\n".join(lines) + "\n")
PLANT
    fi

    python3 "$here/check_full.py" "$out/$name" --scenario "$check" --window-us "$window" \
        | tee "$out/$name/figures.txt"
    [ "${PIPESTATUS[0]}" -eq 0 ] || status=1
done

if [ $status -eq 0 ]; then
    echo PASS
fi
exit $status
