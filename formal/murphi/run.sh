#!/bin/bash
# Model-check the capture ring: formal/murphi/run.sh [OUTDIR]
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/model}
limit=900
mkdir -p "$out"
summary=$out/summary.md
status=0

if ! command -v rumur >/dev/null; then
    echo "rumur not found, installing the Debian package"
    { apt-get update && apt-get install -y rumur; } >"$out/apt.log" 2>&1
    if ! command -v rumur >/dev/null; then
        echo "FAIL: rumur is missing and could not be installed (see $out/apt.log)"
        exit 1
    fi
fi
rumur --version | head -n 1

# build and run one model; sets result and figures
check() {
    local name=$1 source=$2 threads=${3:-0}
    local log=$out/$name.log

    # MODEL_THREADS caps the runs that would take every hardware thread
    [ "$threads" -eq 0 ] && threads=${MODEL_THREADS:-0}

    result=""
    figures=""
    if ! rumur -q --deadlock-detection off --threads "$threads" -o "$out/$name.c" "$source" >"$out/$name.gen.log" 2>&1; then
        result="generate failed"
        return
    fi
    if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >"$out/$name.cc.log" 2>&1; then
        result="compile failed"
        return
    fi
    local start=$SECONDS
    timeout $limit "$out/$name" >"$log" 2>&1
    local rc=$?
    local wall=$((SECONDS - start))
    figures=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1)
    figures="$figures, ${wall} s"
    if [ $rc -eq 124 ]; then
        result="time-out"
    elif grep -q 'No error found' "$log" && [ $rc -eq 0 ]; then
        result="pass"
    elif grep -q 'error(s) found' "$log"; then
        result="error"
    else
        result="no verdict (exit $rc)"
    fi
}

printf '| Run | Expected | Result | States, rules, time |\n|---|---|---|---|\n' >"$summary"

# Models as specified, and the pipeline model again with one unit of staging,
# where a record is longer than the staging buffer. The drain check of the
# pipeline model with two units of staging takes about ten minutes on one
# thread, so that run checks safety only and the one-unit run keeps the drain
# check. The message model with two read requests in flight holds about 28
# million states, and its drain check does not end within the limit (nor with
# one request, at over 11 million states), so it checks safety only. Cutting
# it at the drain property also drops the rule that turns resets off, which
# halves its states.
while read -r name model edit; do
    [ -z "$name" ] && continue
    source=$here/$model.m
    if [ -n "$edit" ]; then
        source=$out/$name.m
        sed "$edit" "$here/$model.m" >"$source"
        if cmp -s "$source" "$here/$model.m"; then
            echo "FAIL $name: '$edit' changed nothing"
            status=1
            continue
        fi
    fi
    check "$name" "$source"
    verdict=FAIL
    [ "$result" = pass ] && verdict=ok
    [ $verdict = ok ] || status=1
    echo "$verdict $name: $result ($figures)"
    printf '| %s | no error | %s | %s |\n' "$name" "$result" "$figures" >>"$summary"
done <<'LIST'
ring_messages ring_messages /^liveness/,$d
ring_pipeline ring_pipeline /^liveness/,$d
ring_pipeline_stage1 ring_pipeline s/^  STAGE: 2;/  STAGE: 1;/
bridge_offers bridge_offers
LIST

# Each counterexample is replayed by turning its fix off. A single thread
# keeps the search order, and so the first error found, the same every run.
# An expectation of "pass" marks a fix whose fault can no longer be reached,
# and that replay checks safety only. A sed edit after "pass" cuts the model
# further, to parts that the fault can touch. The replay without
# ISSUE_SEES_CHARGE leaves out the core reset, which changes no published
# count and so nothing that the bridge or the answers read. With the core
# reset it holds about 32 million states and takes 960 s on four threads.
while read -r model switch threads expected; do
    [ -z "$model" ] && continue
    variant=$out/${model}_no_${switch,,}.m
    cut=""
    if [[ $expected == "pass "* ]]; then
        cut=${expected#pass }
        expected=pass
    fi
    edits=(-e "s/^  $switch: true;/  $switch: false;/")
    [ "$expected" = pass ] && edits+=(-e '/^liveness/,$d')
    sed "${edits[@]}" "$here/$model.m" >"$variant"
    if ! grep -q "^  $switch: true;" "$here/$model.m" || ! grep -q "^  $switch: false;" "$variant"; then
        echo "FAIL $model without $switch: switch not found"
        status=1
        continue
    fi

    if [ -n "$cut" ]; then
        sed "$cut" "$variant" >"$variant.cut"
        if cmp -s "$variant" "$variant.cut"; then
            echo "FAIL $model without $switch: '$cut' changed nothing"
            status=1
            continue
        fi
        mv "$variant.cut" "$variant"
    fi

    check "$(basename "$variant" .m)" "$variant" "$threads"
    verdict=FAIL
    if [ "$expected" = pass ]; then
        [ "$result" = pass ] && verdict=ok
    elif [ "$result" = error ] && grep -qE -- "$expected" "$out/$(basename "$variant" .m).log"; then
        verdict=ok
    fi
    [ $verdict = ok ] || status=1
    expected=${expected//|/ or }${cut:+, cut by $cut}
    echo "$verdict $model without $switch: $result, expecting '$expected' ($figures)"
    printf '| %s without %s | %s | %s | %s |\n' "$model" "$switch" "$expected" "$result" "$figures" >>"$summary"
done <<'LIST'
ring_messages PUBLISH_BY_COUNT 1 read-ahead of an (unwritten unit|incomplete record)
ring_messages ROLLBACK_CHECKS_HEAD 1 every page has exactly one owner
ring_messages PUBLISH_ON_COMPLETION 1 published units are complete
ring_messages RELEASE_ON_COMPLETION 1 no free page has a read outstanding
ring_messages ROLLBACK_PAGE 1 next_page\[ws_page\] within rule "append"
ring_messages ROOM_COUNTS_FLIGHT 1 staging holds at most its size|staging overrun
ring_messages BRIDGE_CANCELS_ON_RESET 0 liveness property "the system can drain" violated|answers in request order
ring_messages REQUEST_LIMIT 1 at most two requests in flight
ring_messages ENGINE_SUBTRACTS 1 credit below zero at a record header
ring_messages ISSUE_SEES_CHARGE 0 pass /^rule "core reset"/,/^end;/d
ring_messages ROOM_GATE 1 record FIFO overflow
ring_messages ANSWER_IN_ORDER 1 answers in request order|read of undefined value in last_words
ring_pipeline RETURN_REGISTER 1 two free-list writes in one cycle
ring_pipeline EMPTY_STALL 1 queue emptied under the write side|every page has exactly one owner
ring_pipeline ROLLBACK_STALL 1 every page has exactly one owner
ring_pipeline UNLINK_BYPASS 1 every page has exactly one owner
ring_pipeline RETURN_DRAINS_FIRST 0 pass
ring_pipeline NEXT_WAIT 1 queue emptied under the write side
ring_pipeline BUSY_NOT_CHOSEN 1 burst beyond the published words|published units are complete
ring_pipeline ROOM_COUNTS_FLIGHT 1 staging holds at most its size|staging overrun|burst beyond the published words or the staging room|none while words of the queue are on their way
ring_pipeline POP_AFTER_POP 1 answer pops an empty staging buffer
ring_pipeline NEXT_SETTLE 1 every page has exactly one owner
ring_pipeline LOCK_AFTER_BURST 1 burst beyond the published words|published units are complete
ring_pipeline NONE_ALIGNED 1 none while words of the queue are on their way
bridge_offers WITHHOLD_AFTER_REFUSAL 1 host sees a wrong or misordered word
bridge_offers SKIP_OFFER_IN_FLIGHT 1 host sees a wrong or misordered word
bridge_offers SHIFT_ON_LATE_ACCEPT 1 an empty window has nothing in flight
LIST

if [ $status -ne 0 ]; then
    echo "FAIL: see $summary"
else
    echo "all model runs as expected, see $summary"
fi
exit $status
