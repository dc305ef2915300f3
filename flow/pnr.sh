#!/bin/sh
# Full-device place and route of one seed: flow/pnr.sh JSON LPF GRADE SEED OUTDIR
set -u
json=$1; lpf=$2; grade=$3; seed=$4; out=$5
flow=$(dirname "$0")
mkdir -p "$out"

# router2's timing-driven rip-up does not stop while an arc still fails its
# slack, so a seed that runs past the limit is routed again without it, from
# the same seed and so the same placement, to give its figures.
limit=${PNR_RIPUP_LIMIT:-2100}
rm -f "$out/router.md"
status=0
timeout "$limit" nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" \
    --json "$json" --lpf "$lpf" --seed "$seed" --placer heap --placer-heap-timingweight 30 --router router2 \
    --tmg-ripup --pre-place "$flow/floorplan.py" \
    --report "$out/report.json" --detailed-timing-report --write "$out/placed.json" \
    --sdf "$out/probe_top.sdf" \
    --textcfg "$out/probe_top.config" --log "$out/nextpnr.log" >/dev/null 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
    echo "timing-driven rip-up stopped after $limit s, routed again without it" > "$out/router.md"
    status=0
    nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" \
        --json "$json" --lpf "$lpf" --seed "$seed" --placer heap --placer-heap-timingweight 30 --router router2 \
        --pre-place "$flow/floorplan.py" \
        --report "$out/report.json" --detailed-timing-report --write "$out/placed.json" \
        --sdf "$out/probe_top.sdf" \
        --textcfg "$out/probe_top.config" --log "$out/nextpnr.log" >/dev/null 2>&1 || status=$?
fi
echo "$status" > "$out/nextpnr.status"

if [ "$status" -eq 0 ]; then
    check=0
    python3 "$flow/hold_bound.py" "$out/probe_top.sdf" > "$out/hold_bound.md" 2>&1 || check=$?
    echo "$check" > "$out/hold_bound.status"

    check=0
    python3 "$flow/io_timing.py" --sdf "$out/probe_top.sdf" --routed "$out/placed.json" --grade "$grade" \
        > "$out/io_timing.md" 2>&1 || check=$?
    echo "$check" > "$out/io_timing.status"

    check=0
    ecppack --compress "$out/probe_top.config" "$out/probe_top.bit" > "$out/ecppack.md" 2>&1 || check=$?
    if [ "$check" -eq 0 ]; then
        echo "bitstream of $(wc -c < "$out/probe_top.bit") bytes" >> "$out/ecppack.md"
    else
        echo "ecppack failed" >> "$out/ecppack.md"
        status=$check
    fi
    echo "$check" > "$out/ecppack.status"
fi
exit "$status"
