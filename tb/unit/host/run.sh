#!/bin/sh
# Host-side unit testbenches: tb/unit/host/run.sh [+wrong=N] [+wrong_model=N] [+corrupt=rich|follows] [+debug=N]
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${HOST_TB_OUT:-$root/build/host/tb}
mkdir -p "$out"

rtl="$root/rtl/pkg/probe_pkg.sv $root/rtl/lib/reset_sync.sv $root/rtl/lib/sync_bit.sv
     $root/rtl/host/host_link.sv $root/rtl/host/host_command.sv $root/rtl/host/core_regs.sv
     $root/rtl/host/host_stats.sv $root/rtl/host/mdio_master.sv $root/rtl/host/host_block.sv
     $root/rtl/host/safety_monitor.sv $root/rtl/host/bridge_pins.sv
     $root/tb/models/ecp5_iocell.sv $root/tb/models/ecp5_delay.sv"

status=0
for tb in host_block_tb safety_tb; do
    verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style \
        --top-module $tb -Mdir "$out/$tb" -o $tb \
        $rtl "$root/tb/unit/host/$tb.sv" > "$out/$tb.build.log" 2>&1 \
        || { tail -n 40 "$out/$tb.build.log"; echo "$tb: build FAILED"; exit 1; }
    if timeout 600 "$out/$tb/$tb" "$@" > "$out/$tb.log" 2>&1 && grep -q "^$tb: PASS" "$out/$tb.log"; then
        grep -v "^- " "$out/$tb.log" | tail -n 4
    else
        tail -n 30 "$out/$tb.log"
        echo "$tb: FAILED (see $out/$tb.log)"
        status=1
    fi
done
exit $status
