#!/usr/bin/env python3
"""Routed delays into every synchronizer: the largest delay and the bit skew of each crossing."""

import argparse
import json
import re
import sys

# Bounds from the clock and reset plan: the time counts must keep their bit
# skew small, every other synchronized bus must arrive within one 8 ns period.
SKEW_LIMITS = [
    (r"gray_sync", 4.0),
    (r"tx_time_sync", 8.0),
]
DELAY_LIMIT = 8.0

# Two ports stamping one instant differ by their time-count paths and by the
# insertion of their receive clocks. nextpnr gives every receive clock the same
# 0.25 ns from its pin, so the insertion difference is an assumed figure.
PORT_SPREAD_LIMIT = 4.0
RX_INSERTION_SPREAD = 1.0
SYNC_CELL = re.compile(r"^(?P<instance>.+?)\.meta_TRELLIS_FF_Q(?:_\d+)?$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr report written with --detailed-timing-report")
    parser.add_argument("--top", type=int, default=12, help="rows to print, worst first")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    nets = report.get("detailed_net_timings")
    if not nets:
        raise SystemExit("crossing_report: the report has no detailed_net_timings section")

    # Least and largest arrival at each synchronizer flop. The skew of a bus is
    # taken from the latest bit's largest arrival to the earliest bit's least one.
    flops = {}
    for net in nets:
        for endpoint in net["endpoints"]:
            match = SYNC_CELL.match(endpoint["cell"])
            if match and endpoint["port"] in ("DI", "M"):
                key = (match["instance"], endpoint["cell"])
                early, late = min(endpoint["delay"]), max(endpoint["delay"])
                old = flops.get(key, (early, late))
                flops[key] = (min(old[0], early), max(old[1], late))
    crossings = {}
    for (instance, _), delays in flops.items():
        crossings.setdefault(instance, []).append(delays)
    if not crossings:
        raise SystemExit("crossing_report: no synchronizer inputs found in the routed design")

    rows = []
    failures = 0
    for instance, delays in crossings.items():
        worst = max(late for _, late in delays)
        skew = worst - min(early for early, _ in delays)
        limit = next((value for pattern, value in SKEW_LIMITS if re.search(pattern, instance)), None)
        bad = worst > DELAY_LIMIT or (limit is not None and skew > limit)
        failures += bad
        rows.append((bad, worst, instance, len(delays), skew, limit))

    rows.sort(key=lambda row: (not row[0], -row[1]))
    print(f"{len(rows)} synchronizers, {sum(row[3] for row in rows)} bits, {failures} over their bound")
    print("| Synchronizer | Bits | Worst routed delay, ns | Bit skew, ns | Skew bound, ns | Within |")
    print("|---|---|---|---|---|---|")
    for bad, worst, instance, bits, skew, limit in rows[:args.top]:
        print(f"| {instance} | {bits} | {worst:.2f} | {skew:.2f} | {limit if limit else '-'} | {'no' if bad else 'yes'} |")
    gray = [row for row in rows if re.search(SKEW_LIMITS[0][0], row[2])]
    if not gray:
        raise SystemExit("crossing_report: no time-count synchronizer found")
    print(f"time-count copies: {len(gray)}, worst bit skew {max(row[4] for row in gray):.2f} ns")

    # Spread of the time-count paths over all ports
    gray_names = {row[2] for row in gray}
    early = min(low for name in gray_names for low, _ in crossings[name])
    late = max(high for name in gray_names for _, high in crossings[name])
    spread = late - early + RX_INSERTION_SPREAD
    spread_bad = spread > PORT_SPREAD_LIMIT
    print(f"time-count paths over {len(gray_names)} ports: {early:.2f} to {late:.2f} ns, "
          f"with {RX_INSERTION_SPREAD:.1f} ns assumed receive clock spread {spread:.2f} ns "
          f"against {PORT_SPREAD_LIMIT:.1f} ns, {'no' if spread_bad else 'yes'}")
    sys.exit(1 if failures or spread_bad else 0)


if __name__ == "__main__":
    main()
