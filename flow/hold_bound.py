#!/usr/bin/env python3
"""Hold slack of every same-clock path from the routed SDF, with the least routing delays."""

import argparse
import re
import sys
from collections import defaultdict, deque

# nextpnr times hold with the largest routing delay of each wire and gives the
# primary clock network no delay at all. We redo the check on the SDF minimum
# of every arc, and ask for a margin that stands in for the clock skew between
# two flops of one net (assumed, see the I/O timing document).
SKEW_MARGIN = 0.10

TRIPLE = r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)"
INTERCONNECT = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+" + TRIPLE)
IOPATH = re.compile(r"\(IOPATH\s+(\(?(?:posedge|negedge)?\s*\S+?\)?)\s+(\S+)\s+" + TRIPLE)
SETUPHOLD = re.compile(r"\(SETUPHOLD\s+\((?:posedge|negedge)\s+(\S+)\)\s+\((posedge|negedge)\s+(\S+)\)\s+"
                       + TRIPLE + r"\s+" + TRIPLE)
INSTANCE = re.compile(r"\(INSTANCE\s*(.*?)\)\s*$")



def topological(successors, indegree, nodes, tool):
    """Every pin after all the pins that drive it. The caller handles a pin's
    fan-out before the next pin is taken."""
    ready = deque(node for node in nodes if indegree[node] == 0)
    visited = 0
    while ready:
        node = ready.popleft()
        visited += 1
        yield node
        for successor in successors[node]:
            sink = successor[0]
            indegree[sink] -= 1
            if indegree[sink] == 0:
                ready.append(sink)
    if visited != len(nodes):
        raise SystemExit(f"{tool}: {len(nodes) - visited} pins sit on combinational loops")

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(path):
    """Splits 'instance/pin' at the last unescaped divider."""
    match = re.match(r"^(.*[^\\])/([^/]+)$", path)
    if not match:
        raise ValueError(f"cannot split '{path}'")
    return unescape(match[1]), unescape(match[2])


def least(groups):
    values = [float(value) for value in groups if value != ""]
    if not values:
        raise ValueError("empty delay triple")
    return min(values) / 1000.0


def largest(groups):
    return max(float(value) for value in groups if value != "") / 1000.0


def read_sdf(path):
    wires = []
    arcs = []
    checks = []
    instance = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("(INSTANCE"):
                match = INSTANCE.match(text)
                if not match:
                    raise SystemExit(f"hold_bound: {path}:{number}: cannot parse '{text}'")
                instance = unescape(match[1].strip())
            elif text.startswith("(INTERCONNECT"):
                match = INTERCONNECT.match(text)
                if not match:
                    raise SystemExit(f"hold_bound: {path}:{number}: cannot parse '{text}'")
                wires.append((split_pin(match[1]), split_pin(match[2]), least(match.groups()[2:5])))
            elif text.startswith("(IOPATH"):
                match = IOPATH.match(text)
                if not match or instance is None:
                    raise SystemExit(f"hold_bound: {path}:{number}: cannot parse '{text}'")
                source = match[1].strip("()").split()[-1]
                arcs.append(((instance, source), (instance, match[2]), least(match.groups()[2:5])))
            elif text.startswith("(SETUPHOLD"):
                match = SETUPHOLD.match(text)
                if not match or instance is None:
                    raise SystemExit(f"hold_bound: {path}:{number}: cannot parse '{text}'")
                checks.append(((instance, match[1]), (instance, match[3]), match[2], largest(match.groups()[6:9])))
    if not wires or not arcs or not checks:
        raise SystemExit(f"hold_bound: {path} has no interconnect, cell paths or timing checks")
    return wires, arcs, checks


def read_clock_maxima(path, clock_pins):
    """Largest wire delay into each clock pin, for the capturing side."""
    with open(path) as handle:
        for line in handle:
            if "(INTERCONNECT" not in line:
                continue
            match = INTERCONNECT.match(line.strip())
            if match:
                sink = split_pin(match[2])
                if sink in clock_pins:
                    yield sink, match.groups()[2:5]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf", help="SDF written by nextpnr --sdf after routing")
    parser.add_argument("--margin", type=float, default=SKEW_MARGIN)
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()

    wires, arcs, checks = read_sdf(args.sdf)

    # Clock of every clock pin: the pin that drives it, and the wire delay to it
    clock_of = {}
    clock_wire = {}
    for source, sink, delay in wires:
        if sink[1] in ("CLK", "CLKA", "CLKB", "WCK"):
            clock_of[sink] = f"{source[0]}/{source[1]}"
            clock_wire[sink] = delay
    late_wire = {sink: largest(groups) for sink, groups in read_clock_maxima(args.sdf, clock_of)}

    # Launch points: a cell arc that starts at a clock pin
    successors = defaultdict(list)
    indegree = defaultdict(int)
    arrival = {}
    for source, sink, delay in arcs:
        if source in clock_of:
            clock = clock_of[source]
            launch = clock_wire[source] + delay
            arrival.setdefault(sink, {})
            arrival[sink][clock] = min(arrival[sink].get(clock, launch), launch)
        else:
            successors[source].append((sink, delay))
            indegree[sink] += 1
    for source, sink, delay in wires:
        if sink in clock_of:
            continue
        successors[source].append((sink, delay))
        indegree[sink] += 1

    # Least arrival per launching clock, in topological order
    nodes = set(successors) | set(indegree) | set(arrival)
    for node in topological(successors, indegree, nodes, "hold_bound"):
        times = arrival.get(node, {})
        for sink, delay in successors[node]:
            if times:
                target = arrival.setdefault(sink, {})
                for clock, value in times.items():
                    if value + delay < target.get(clock, float("inf")):
                        target[clock] = value + delay

    # Same-clock hold checks
    rows = []
    unclocked = 0
    for data, clock_pin, edge, hold in checks:
        clock = clock_of.get(clock_pin)
        if clock is None:
            unclocked += 1
            continue
        value = arrival.get(data, {}).get(clock)
        if value is None or edge != "posedge":
            continue
        required = late_wire[clock_pin] + hold
        rows.append((value - required, data, clock, value, required))
    if not rows:
        raise SystemExit("hold_bound: no same-clock path found in the SDF")

    worst = {}
    for row in rows:
        key = (row[1], row[2])
        if key not in worst or row[0] < worst[key][0]:
            worst[key] = row
    rows = sorted(worst.values())
    failures = [row for row in rows if row[0] < args.margin]
    clocks = sorted({row[2] for row in rows})
    print(f"{len(rows)} same-clock endpoints on {len(clocks)} clocks, least routing delays, "
          f"margin {args.margin:.2f} ns: {len(failures)} under the margin")
    print("| Endpoint | Clock | Least arrival, ns | Clock wire plus hold, ns | Slack, ns |")
    print("|---|---|---|---|---|")
    for slack, data, clock, value, hold in rows[:args.top]:
        print(f"| {data[0]}.{data[1]} | {clock} | {value:.3f} | {hold:.3f} | {slack:.3f} |")
    if unclocked:
        print(f"{unclocked} timing checks have no routed clock and were skipped")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
