#!/bin/sh
# Each planted fault must stop the run with the model check named beside it
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=$here/../../../build/sdram_w/faults
mkdir -p "$out"

faults="trcd:tRCD trp:tRP tras:tRAS trc:tRC twr:tWR trfc:tRFC refresh:refresh?interval cas:CAS?latency turnaround:bus?turnaround power-up:power-up row:row?not?open"

for entry in $faults; do
    fault=${entry%%:*}
    "$here/run.sh" --fault "$fault" > "$out/$fault.log" 2>&1 &
done
wait

status=0
for entry in $faults; do
    fault=${entry%%:*}
    check=$(echo "${entry#*:}" | tr '?' ' ')
    fired=$(grep -o "sdram_model: [^:]* violated" "$out/$fault.log" | head -n 1 | sed 's/sdram_model: //; s/ violated//')
    if [ "$fired" = "$check" ] && grep -q "^FAIL sdram" "$out/$fault.log"; then
        printf "caught   %-11s %s\n" "$fault" "$(grep -o 'sdram_model: .*' "$out/$fault.log" | head -n 1)"
    else
        printf "MISSED   %-11s expected '%s', saw '%s'\n" "$fault" "$check" "${fired:-nothing}"
        status=1
    fi
done
[ "$status" -eq 0 ] && echo "PASS sdram faults" || echo "FAIL sdram faults"
exit "$status"
