#!/usr/bin/env python3
"""Routed delay of every path between two clock domains, each against the bound of its crossing mechanism."""

import argparse
import json
import re
import sys
from collections import defaultdict

import hold_bound
import setup_paths

# Into a first synchronizer stage, and bit skew of each time-count copy
SYNC_LIMIT = 8.0
SKEW_LIMITS = {"gray_sync": 4.0, "tx_time_sync": 8.0}

# Two ports stamping one instant differ by their time-count paths and by the
# insertion of their receive clocks. nextpnr gives every receive clock the same
# 0.25 ns from its pin, so the insertion difference is an assumed figure.
PORT_SPREAD_LIMIT = 4.0
RX_INSERTION_SPREAD = 1.0

# nextpnr's SDF has no arc from a distributed RAM's write clock to its output,
# so we add it from the Project Trellis timing database (ECP5, cell SDPRAME,
# WCK to F0 and F1, least and largest), per speed grade.
RAM_WRITE_TO_OUTPUT = {6: (0.908, 0.929), 7: (0.806, 0.823), 8: (0.706, 0.717)}

# Four-phase handshakes by their request synchronizer, with the destination
# edges from the one where its first stage takes the request to the one where
# the bus registers load. A bus register is one that the synchronizer's second
# stage enables. The bound holds only because every source sets its bus no
# later than the edge that raises its request.
HANDSHAKES = [
    # core_regs C_IDLE loads we, addr and wdata on the first edge req_seen is high
    ("register bus request", "u_host.registers.req_sync", 2),
    # host_command S_CROSS loads status and rdata on the first edge cross_ack is high
    ("register bus answer", "u_host.ack_sync", 2),
    # ring_registers loads status, data and the limit write on the first edge
    # request is high, when armed, idle and accepting
    ("ring register request", "u_ring.registers.request_sync", 2),
    # core_regs C_WAIT_RING loads status and rdata on the first edge ring_ack_seen is high
    ("ring register answer", "u_host.registers.ring_ack_sync", 2),
    # capture_core loads occupancy_core on the edge after toggle_seen changes
    ("queue occupancy", "u_capture.occupancy_sync", 2),
]

# Distributed-RAM FIFOs between two domains, each of which must be found
LUT_RAM_FIFOS = [r"pairs\[\]\.u_port\.g_port\[\]\.receive\.stamp_fifo",
                 r"pairs\[\]\.u_port\.g_port\[\]\.transmit\.verdict_fifo",
                 r"u_ring\.request_fifo"]

CLOCK_PORTS = ("CLK", "CLKA", "CLKB", "WCK")
SDF_KEYWORDS = ("(DELAYFILE", "(SDFVERSION", "(DESIGN", "(VENDOR", "(PROGRAM", "(DIVIDER", "(TIMESCALE",
                "(CELL", "(CELLTYPE", "(INSTANCE", "(DELAY", "(ABSOLUTE", "(INTERCONNECT", "(IOPATH",
                "(TIMINGCHECK", "(SETUPHOLD", ")")


def fail(message):
    raise SystemExit(f"crossing_report: {message}")


def register_of(cell):
    return re.sub(r"_TRELLIS_FF_(Q|DI)(_\d+)?$", "", cell)


def group_of(name):
    return re.sub(r"\[\d+\]", "[]", name)


def fifo_of(ram):
    return re.sub(r"(\.mem)?\.\d+\.\d+\$.*$", "", ram)


def domain_label(net):
    label = net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    label = re.sub(r"^rgmii_rxc\[(\d)\]$", r"rx_clk[\1]", label)
    return "sdram_clk" if label == "sdram_clk_int" else label


def bit_count(group):
    return len({path["cell"] for path in group})


def read_json(path, section):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if section not in data:
        fail(f"{path} has no {section} section")
    return data


def read_routed(path):
    """Type, net of every port, parameters and RTL source of every routed cell, and the bit of
    its bus that each flop output drives."""
    modules = read_json(path, "modules")["modules"]
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, expected the routed top only")
    module = next(iter(modules.values()))
    for section in ("cells", "netnames"):
        if section not in module:
            fail(f"{path} has no {section} section")
    net_of = {}
    index_of = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            net_of[bit] = name
            index_of[bit] = index
    cells = {}
    output_bit = {}
    for name, cell in module["cells"].items():
        connections = {port: net_of.get(bits[0]) for port, bits in cell["connections"].items() if bits}
        source = re.search(r"(?:^|\|)(rtl/[^:|]+:\d+)", cell.get("attributes", {}).get("src", ""))
        cells[name] = (cell["type"], connections, cell.get("parameters", {}), source[1] if source else "")
        # nextpnr splits buses into nets named bus[i]
        if cell["connections"].get("Q"):
            bit = cell["connections"]["Q"][0]
            split = re.search(r"\[(\d+)\]$", net_of.get(bit) or "")
            output_bit[name] = int(split[1]) if split else index_of.get(bit, 0)
    return cells, output_bit


def check_sdf_lines(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text.startswith(SDF_KEYWORDS):
                fail(f"{path}:{number}: unparsed line '{text}'")
            if text.startswith("(TIMESCALE") and text != "(TIMESCALE 1ps)":
                fail(f"{path}:{number}: delays must be in ps, not '{text}'")


def read_delays(path):
    """Wires and cell arcs with their least and largest delay, and the setup of every timing check."""
    check_sdf_lines(path)
    least_wires, least_arcs, _ = hold_bound.read_sdf(path)
    wires, arcs, checks = setup_paths.read_sdf(path)
    if len(wires) != len(least_wires) or len(arcs) != len(least_arcs):
        fail(f"{path} read differently twice")
    wires = [(source, sink, early[2], late) for (source, sink, late), early in zip(wires, least_wires)]
    arcs = [(source, sink, early[2], late) for (source, sink, late), early in zip(arcs, least_arcs)]
    return wires, arcs, checks


def is_first_stage(cell, cells):
    if re.search(r"\.meta_TRELLIS_FF_Q(_\d+)?$", cell):
        return True
    return bool(re.search(r"\.meta(\[\d+\])?$", cells[cell][1].get("Q") or ""))


def second_stages(cells, wires):
    """Second stage of every handshake's request synchronizer: the flop its first stage drives."""
    stages = {}
    for name, request, _ in HANDSHAKES:
        firsts = {cell for cell in cells if cell.startswith(request + ".meta") and is_first_stage(cell, cells)}
        seconds = {sink[0] for source, sink, _, _ in wires
                   if source[0] in firsts and source[1] == "Q" and sink[1] in ("M", "DI")}
        if not seconds:
            fail(f"{name}: no synchronizer {request} in the routed design")
        for cell in seconds:
            stages[cell, "Q"] = name
    return stages


def io_registers(cells, wires):
    """Outputs and inputs of the I/O registers, each with its clock net.

    nextpnr's SDF gives IOLOGIC and SIOLOGIC cells no arcs and no checks, so
    we launch from their outputs and end at their inputs with no delay of
    their own, so that a path from another domain still shows."""
    clock_of = {}
    for name, (kind, connections, _, _) in cells.items():
        clock = connections.get("CLK") or connections.get("SCLK")
        if kind in ("IOLOGIC", "SIOLOGIC") and clock:
            clock_of[name] = clock
    outputs = {source: clock_of[source[0]] for source, _, _, _ in wires if source[0] in clock_of}
    inputs = {sink: clock_of[sink[0]] for _, sink, _, _ in wires
              if sink[0] in clock_of and sink[1] not in CLOCK_PORTS + ("SCLK", "ECLK")}
    return outputs, inputs


def propagate(cells, wires, arcs, grade, gates, io_outputs):
    """Least and largest arrival at every pin, per launching domain and kind of launch.

    A gate key follows each handshake's synchronized request through the logic
    of its own domain, to find the registers it enables."""
    clock_pins = {}
    for name, (kind, connections, _, _) in cells.items():
        for port in CLOCK_PORTS:
            if connections.get(port):
                clock_pins[name, port] = connections[port]
    clock_wire = {}
    for source, sink, early, late in wires:
        if sink in clock_pins:
            clock_wire[sink] = (early, late)

    arrival = defaultdict(dict)

    def launch(pin, key, early, late):
        old = arrival[pin].get(key)
        if old is None or late > old[1]:
            arrival[pin][key] = (min(early, old[0]) if old else early, late, pin[0])
        elif early < old[0]:
            arrival[pin][key] = (early, old[1], old[2])

    successors = defaultdict(list)
    indegree = defaultdict(int)
    for source, sink, early, late in arcs:
        if source in clock_pins:
            wire = clock_wire.get(source, (0.0, 0.0))
            launch(sink, (clock_pins[source], "register"), wire[0] + early, wire[1] + late)
            if sink in gates:
                launch(sink, (clock_pins[source], "gate", gates[sink]), 0.0, 0.0)
        else:
            successors[source].append((sink, early, late))
            indegree[sink] += 1
    for source, sink, early, late in wires:
        if sink not in clock_pins:
            successors[source].append((sink, early, late))
            indegree[sink] += 1

    ram_early, ram_late = RAM_WRITE_TO_OUTPUT[grade]
    for name, (kind, connections, parameters, _) in cells.items():
        if kind == "TRELLIS_COMB" and parameters.get("MODE") == "DPRAM" and connections.get("WCK"):
            wire = clock_wire.get((name, "WCK"), (0.0, 0.0))
            launch((name, "F"), (connections["WCK"], "ram"), wire[0] + ram_early, wire[1] + ram_late)
        elif kind == "TRELLIS_IO" and connections.get("O"):
            launch((name, "O"), ("pin", "pin"), 0.0, 0.0)
        elif kind == "EHXPLLL" and connections.get("LOCK"):
            launch((name, "LOCK"), ("PLL LOCK", "lock"), 0.0, 0.0)
    for pin, clock in io_outputs.items():
        launch(pin, (clock, "register"), 0.0, 0.0)

    nodes = set(successors) | set(indegree) | set(arrival)
    for node in hold_bound.topological(successors, indegree, nodes, "crossing_report"):
        times = arrival.get(node)
        for sink, early, late in successors[node]:
            if times:
                target = arrival[sink]
                for key, (low, high, origin) in times.items():
                    old = target.get(key)
                    if old is None:
                        target[key] = (low + early, high + late, origin)
                    else:
                        target[key] = (min(old[0], low + early), max(old[1], high + late),
                                       origin if high + late > old[1] else old[2])
    return arrival, clock_pins, clock_wire


def crossing_paths(checks, arrival, clock_pins, clock_wire, io_inputs):
    """Every timed input reached from another domain, and the handshakes that gate each register."""
    setup = {pin: (clock, None, 0.0) for pin, clock in io_inputs.items()}
    for data, clock_pin, edge, value in checks:
        if edge != "posedge" or clock_pin not in clock_pins:
            fail(f"timing check of {data[0]}/{data[1]} against {edge} {clock_pin[1]} has no clock net")
        setup[data] = (clock_pins[clock_pin], clock_pin, max(value, setup.get(data, (0, 0, 0.0))[2]))
    paths = []
    gated = defaultdict(set)
    for data, (capture, clock_pin, margin) in setup.items():
        wire = clock_wire.get(clock_pin, (0.0, 0.0))
        for key, (early, late, origin) in arrival.get(data, {}).items():
            if key[1] == "gate":
                gated[data[0]].add(key[2])
            elif key[0] != capture:
                paths.append({"cell": data[0], "pin": data[1], "to": capture, "from": key[0], "kind": key[1],
                              "early": early - wire[1], "late": late - wire[0], "origin": origin,
                              "setup": margin})
    if not paths:
        fail("no path between two clock domains in the routed design")
    return paths, gated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="seed folder with placed.json, probe_top.sdf and report.json from nextpnr")
    parser.add_argument("--grade", type=int, default=8, choices=sorted(RAM_WRITE_TO_OUTPUT))
    parser.add_argument("--top", type=int, default=12, help="synchronizer rows to print, worst first")
    args = parser.parse_args()

    cells, output_bit = read_routed(f"{args.run}/placed.json")
    fmax = read_json(f"{args.run}/report.json", "fmax")["fmax"]
    periods = {net: 1000.0 / figures["constraint"] for net, figures in fmax.items()}
    wires, arcs, checks = read_delays(f"{args.run}/probe_top.sdf")
    gates = second_stages(cells, wires)
    io_outputs, io_inputs = io_registers(cells, wires)
    arrival, clock_pins, clock_wire = propagate(cells, wires, arcs, args.grade, gates, io_outputs)
    paths, gated = crossing_paths(checks, arrival, clock_pins, clock_wire, io_inputs)

    def period(net):
        if net not in periods:
            fail(f"clock {net} has no constraint in report.json")
        return periods[net]

    # First synchronizer stages
    synchronizers = defaultdict(list)
    others = []
    for path in paths:
        cell = path["cell"]
        if cells[cell][0] == "TRELLIS_FF" and path["pin"] in ("DI", "M") and is_first_stage(cell, cells):
            synchronizers[re.sub(r"\.meta.*$", "", cell)].append(path)
        else:
            others.append(path)

    # Source domain and least request delay of each handshake
    handshakes = {}
    for name, request, edges in HANDSHAKES:
        request_paths = [path for path in synchronizers.get(request, []) if path["kind"] == "register"]
        if not request_paths:
            fail(f"{name}: no routed path into its request synchronizer {request}")
        domains = {(path["from"], path["to"]) for path in request_paths}
        if len(domains) != 1:
            fail(f"{name}: request {request} crosses between {len(domains)} pairs of domains")
        source, capture = domains.pop()
        least = min(path["early"] for path in request_paths)
        handshakes[name] = {"request": request, "edges": edges, "from": source, "to": capture,
                            "bound": least + edges * period(capture), "bits": []}

    # Every other path: reset, LUT-RAM read, handshake bus or unlisted
    resets = defaultdict(int)
    fifos = defaultdict(list)
    unlisted = defaultdict(list)
    for path in others:
        cell = path["cell"]
        reset = re.match(r"(.+)\.(stage|rst_out)_TRELLIS_FF_", cell)
        owners = [handshake for name, handshake in handshakes.items() if name in gated[cell]
                  and (handshake["from"], handshake["to"]) == (path["from"], path["to"])]
        if path["pin"] == "LSR" and cells[cell][2].get("SRMODE") == "ASYNC" and reset:
            resets[reset[1]] += 1
        elif path["kind"] == "ram" and any(re.fullmatch(pattern, group_of(fifo_of(path["origin"])))
                                           for pattern in LUT_RAM_FIFOS):
            fifos[fifo_of(path["origin"])].append(path)
        elif path["kind"] == "register" and owners:
            min(owners, key=lambda handshake: handshake["bound"])["bits"].append(path)
        elif path["kind"] != "pin":
            unlisted[register_of(path["origin"]), register_of(cell), path["from"], path["to"]].append(path)

    rows = []
    failures = 0
    bits = 0

    # First synchronizer stages
    worst_sync = []
    for instance, group in synchronizers.items():
        late = max(path["late"] for path in group)
        worst_sync.append((late, instance, group))
    bits += sum(bit_count(group) for _, _, group in worst_sync)
    failures += sum(row[0] > SYNC_LIMIT for row in worst_sync)
    late = max(row[0] for row in worst_sync)
    rows.append((f"first synchronizer stages, {len(worst_sync)} synchronizers", "sync_bit", "-", "-", bits,
                 late, SYNC_LIMIT, SYNC_LIMIT - late))

    # Bit skew of the time counts, and their spread over the ports
    for name, limit in SKEW_LIMITS.items():
        copies = [group for _, instance, group in worst_sync if instance.endswith("." + name)]
        if not copies:
            fail(f"no {name} synchronizer found")
        skews = [max(path["late"] for path in group) - min(path["early"] for path in group) for group in copies]
        failures += sum(skew > limit for skew in skews)
        rows.append((f"{name} bit skew, {len(copies)} copies", "gray count", "-", "-",
                     sum(bit_count(group) for group in copies), max(skews), limit, limit - max(skews)))
        # One gray bit changes at a time, so ports stamping one instant differ by
        # the spread of a single bit's paths over the ports.
        if name == "gray_sync":
            by_bit = defaultdict(list)
            for group in copies:
                for path in group:
                    by_bit[output_bit.get(path["cell"], 0)].append(path)
            spread = max(max(path["late"] for path in group) - min(path["early"] for path in group)
                         for group in by_bit.values()) + RX_INSERTION_SPREAD
            failures += spread > PORT_SPREAD_LIMIT
            rows.append((f"gray_sync spread of one bit over ports, {RX_INSERTION_SPREAD:.1f} ns clock spread "
                         "assumed", "gray count", "core_clk", "rx_clk", sum(bit_count(group) for group in copies),
                         spread, PORT_SPREAD_LIMIT, PORT_SPREAD_LIMIT - spread))

    # Handshake buses, each bit against the least request delay plus its settling edges
    for name, handshake in handshakes.items():
        if not handshake["bits"]:
            fail(f"{name}: no bus register gated by {handshake['request']}")
        slack, path = min(((handshake["bound"] - path["setup"] - path["late"], path) for path in handshake["bits"]),
                          key=lambda item: item[0])
        failures += slack < 0
        bits += bit_count(handshake["bits"])
        rows.append((f"{name}, {handshake['edges']} edges after {handshake['request']}", "handshake",
                     domain_label(handshake["from"]), domain_label(handshake["to"]), bit_count(handshake["bits"]),
                     path["late"], path["late"] + slack, slack))

    # Distributed-RAM FIFOs, one row over all ports
    for pattern in LUT_RAM_FIFOS:
        if not any(re.fullmatch(pattern, group_of(name)) for name in fifos):
            fail(f"no routed path through the RAM of {pattern}")
    grouped = defaultdict(list)
    for name, group in fifos.items():
        grouped[group_of(name)].append(group)
    for name, groups in sorted(grouped.items()):
        worst = None
        for group in groups:
            slack, path = min(((period(path["to"]) - path["setup"] - path["late"], path) for path in group),
                              key=lambda item: item[0])
            failures += slack < 0
            if worst is None or slack < worst[0]:
                worst = (slack, path)
        slack, path = worst
        count = sum(bit_count(group) for group in groups)
        bits += count
        rows.append((f"{name}, {len(groups)} FIFOs", "LUT-RAM FIFO", group_of(domain_label(path["from"])),
                     group_of(domain_label(path["to"])), count, path["late"], path["late"] + slack, slack))

    # Reset assertion, listed without a bound
    bits += sum(resets.values())
    rows.append((f"reset_sync inputs, {len(resets)} instances", "reset_sync", "-", "-",
                 sum(resets.values()), None, None, None))

    crossings = len(worst_sync) + len(handshakes) + len(fifos) + len(resets)
    print(f"{crossings} crossings, {bits} bits, {failures} over their bound, {len(unlisted)} unlisted")
    print("| Crossing | Mechanism | From | To | Bits | Worst, ns | Bound, ns | Slack, ns |")
    print("|---|---|---|---|--:|--:|--:|--:|")
    for name, mechanism, source, capture, count, worst, bound, slack in rows:
        figures = "| - | - | - |" if worst is None else f"| {worst:.2f} | {bound:.2f} | {slack:.2f} |"
        print(f"| {name} | {mechanism} | {source} | {capture} | {count} {figures}")

    if unlisted:
        print(f"\n{len(unlisted)} unlisted crossings")
        print("| Source | Destination | RTL of the destination | From | To | Bits | Worst, ns |")
        print("|---|---|---|---|---|--:|--:|")
        for (origin, register, source, capture), group in sorted(unlisted.items()):
            print(f"| {origin} | {register} | {cells[group[0]['cell']][3] or '-'} | {domain_label(source)} | "
                  f"{domain_label(capture)} | {bit_count(group)} | {max(path['late'] for path in group):.2f} |")

    print("\n| Synchronizer | Bits | From | Worst routed delay, ns |")
    print("|---|--:|---|--:|")
    for late, instance, group in sorted(worst_sync, key=lambda row: -row[0])[:args.top]:
        sources = ", ".join(sorted({domain_label(path["from"]) for path in group}))
        print(f"| {instance} | {bit_count(group)} | {sources} | {late:.2f} |")
    sys.exit(1 if failures or unlisted else 0)


if __name__ == "__main__":
    main()
