#!/usr/bin/env python3
"""Setup slack of every same-clock endpoint from the routed SDF, grouped by unit, with the worst path of each group."""

import argparse
import re
import sys
from collections import defaultdict

import hold_bound

# Periods by clock net, as in the LPF
PERIODS = [("bridge_clk", 10.0), ("osc_clk", 413.2), ("ref_clk", 40.0), ("", 8.0)]


def largest(groups):
    values = [float(value) for value in groups if value != ""]
    if not values:
        raise ValueError("empty delay triple")
    return max(values) / 1000.0


def read_sdf(path):
    wires, arcs, checks = [], [], []
    instance = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("(INSTANCE"):
                match = hold_bound.INSTANCE.match(text)
                if not match:
                    raise SystemExit(f"setup_paths: {path}:{number}: cannot parse '{text}'")
                instance = hold_bound.unescape(match[1].strip())
            elif text.startswith("(INTERCONNECT"):
                match = hold_bound.INTERCONNECT.match(text)
                if not match:
                    raise SystemExit(f"setup_paths: {path}:{number}: cannot parse '{text}'")
                wires.append((hold_bound.split_pin(match[1]), hold_bound.split_pin(match[2]),
                              largest(match.groups()[2:5])))
            elif text.startswith("(IOPATH"):
                match = hold_bound.IOPATH.match(text)
                if not match or instance is None:
                    raise SystemExit(f"setup_paths: {path}:{number}: cannot parse '{text}'")
                source = match[1].strip("()").split()[-1]
                arcs.append(((instance, source), (instance, match[2]), largest(match.groups()[2:5])))
            elif text.startswith("(SETUPHOLD"):
                match = hold_bound.SETUPHOLD.match(text)
                if not match or instance is None:
                    raise SystemExit(f"setup_paths: {path}:{number}: cannot parse '{text}'")
                checks.append(((instance, match[1]), (instance, match[3]), match[2],
                               largest(match.groups()[3:6])))
    if not wires or not arcs or not checks:
        raise SystemExit(f"setup_paths: {path} has no interconnect, cell paths or timing checks")
    return wires, arcs, checks


def period_of(clock):
    return next(period for name, period in PERIODS if name in clock)


def unit_of(cell):
    parts = [re.sub(r"\[\d+\]", "[]", re.sub(r"(_LUT4|_TRELLIS|_CCU2C|\$).*", "", part))
             for part in cell.split(".")]
    return ".".join(parts[:2]) if len(parts) > 1 and parts[1] else parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf", help="SDF written by nextpnr --sdf after routing")
    parser.add_argument("--paths", type=int, default=5, help="groups whose worst path is printed")
    args = parser.parse_args()

    wires, arcs, checks = read_sdf(args.sdf)

    # Clock of every clock pin, by the cell that drives its net
    clock_of = {}
    for source, sink, _ in wires:
        if sink[1] in ("CLK", "CLKA", "CLKB", "WCK"):
            clock_of[sink] = source[0]

    # Latest arrival per launching clock, with zero clock insertion as nextpnr has it
    successors = defaultdict(list)
    indegree = defaultdict(int)
    arrival = {}
    previous = {}
    for source, sink, delay in arcs:
        if source in clock_of:
            clock = clock_of[source]
            if delay > arrival.setdefault(sink, {}).get(clock, -1.0):
                arrival[sink][clock] = delay
                previous[sink, clock] = (source, delay)
        else:
            successors[source].append((sink, delay))
            indegree[sink] += 1
    for source, sink, delay in wires:
        if sink not in clock_of:
            successors[source].append((sink, delay))
            indegree[sink] += 1

    nodes = set(successors) | set(indegree) | set(arrival)
    for node in hold_bound.topological(successors, indegree, nodes, "setup_paths"):
        times = arrival.get(node, {})
        for sink, delay in successors[node]:
            target = arrival.setdefault(sink, {}) if times else None
            for clock, value in times.items():
                if value + delay > target.get(clock, -1.0):
                    target[clock] = value + delay
                    previous[sink, clock] = (node, delay)

    # Same-clock setup checks, one row per endpoint pin
    worst = {}
    for data, clock_pin, edge, setup in checks:
        clock = clock_of.get(clock_pin)
        value = arrival.get(data, {}).get(clock)
        if clock is None or value is None or edge != "posedge":
            continue
        slack = period_of(clock) - setup - value
        if data not in worst or slack < worst[data][0]:
            worst[data] = (slack, clock)
    if not worst:
        raise SystemExit("setup_paths: no same-clock path found in the SDF")

    groups = defaultdict(list)
    for data, (slack, clock) in worst.items():
        if slack < 0:
            groups[clock.split("$")[2] if clock.count("$") >= 2 else clock, unit_of(data[0])].append((slack, data))
    failing = sum(len(rows) for rows in groups.values())
    print(f"{len(worst)} same-clock endpoints, {failing} with negative setup slack")
    print("| Clock | Unit | Failing endpoints | Worst slack, ns |")
    print("|---|---|--:|--:|")
    ordered = sorted(groups.items(), key=lambda item: min(item[1])[0])
    for (clock, unit), rows in ordered:
        print(f"| {clock} | {unit} | {len(rows)} | {min(rows)[0]:.2f} |")

    for (clock, unit), rows in ordered[:args.paths]:
        slack, data = min(rows)
        full_clock = worst[data][1]
        print(f"\n{clock} {unit}: {slack:.2f} ns")
        steps = []
        node = data
        while (node, full_clock) in previous:
            source, delay = previous[node, full_clock]
            steps.append((delay, node))
            node = source
        for delay, pin in reversed(steps):
            if delay > 0:
                print(f"    {delay:5.2f}  {pin[0]}/{pin[1]}")
    sys.exit(1 if failing else 0)


if __name__ == "__main__":
    main()
