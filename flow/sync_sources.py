#!/usr/bin/env python3
"""Every first synchronizer stage of the synthesized netlist must take its D input straight from a flop."""

import argparse
import json
import re
import sys
from collections import defaultdict

# Synchronizers that the Clock and reset plan (section Crossings) lists with a
# pin or the PLL's LOCK output as their source
OTHER_SOURCES = {
    "u_time_base.pps_synchronizer": "pin",
    "u_host.mdio.in_sync": "pin",
    "u_host.lock_sync": "PLL LOCK",
    "u_safety.level_sync": "PLL LOCK",
}

FIRST_STAGE = re.compile(r"^(?:(?P<instance>.+)\.)?meta$")


def top_module(netlist):
    tops = [name for name, module in netlist["modules"].items()
            if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    if len(tops) != 1:
        raise SystemExit(f"sync_sources: expected one top module, found {len(tops)}")
    return netlist["modules"][tops[0]]


def bit_names(module):
    """Readable name of every net bit, preferring a top-level name over a hierarchical one."""
    names = {}
    for name, net in module["netnames"].items():
        width = len(net["bits"])
        for index, bit in enumerate(net["bits"]):
            label = name if width == 1 else f"{name}[{net.get('offset', 0) + index}]"
            rank = (name.count("."), len(label))
            if bit not in names or rank < names[bit][0]:
                names[bit] = (rank, label)
    return {bit: label for bit, (_, label) in names.items()}


def drivers(module):
    driver = {}
    pins = set()
    for port in module["ports"].values():
        if port["direction"] in ("input", "inout"):
            pins.update(port["bits"])
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    driver[bit] = (name, port)
    return driver, pins


def source_kind(module, driver, pins, bit):
    """What drives a synchronizer's D bit: flop, pin, PLL LOCK or the logic cell in between."""
    if isinstance(bit, str):
        return "constant", f"'{bit}'"
    if bit not in driver:
        return ("pin", "top-level port") if bit in pins else ("undriven", "-")
    name, port = driver[bit]
    kind = module["cells"][name]["type"]
    if kind == "TRELLIS_FF" and port == "Q":
        return "flop", name
    if kind == "TRELLIS_IO" and port == "O" or kind == "$_TBUF_" and bit in pins:
        return "pin", name
    if kind == "EHXPLLL" and port == "LOCK":
        return "PLL LOCK", name
    return kind, name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON after synth_ecp5")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"sync_sources: cannot read {args.netlist}: {error}")
    module = top_module(netlist)
    names = bit_names(module)
    driver, pins = drivers(module)

    # First stages, by the name of the net each one drives
    stages = []
    for name, net in module["netnames"].items():
        match = FIRST_STAGE.match(name)
        if match:
            stages += [(match["instance"] or "", index, bit) for index, bit in enumerate(net["bits"])]
    if not stages:
        raise SystemExit("sync_sources: no first synchronizer stage (a net named meta) in the netlist")

    violations = []
    accepted = defaultdict(int)
    for instance, index, bit in sorted(stages, key=lambda stage: stage[:2]):
        if isinstance(bit, str) or bit not in driver:
            violations.append((instance, index, "-", "-", "no flop drives the first stage"))
            continue
        stage, port = driver[bit]
        cell = module["cells"][stage]
        if cell["type"] != "TRELLIS_FF" or port != "Q":
            violations.append((instance, index, "-", stage, f"first stage is a {cell['type']}, not a flop"))
            continue
        kind, source = source_kind(module, driver, pins, cell["connections"]["DI"][0])
        if kind in ("pin", "PLL LOCK") and OTHER_SOURCES.get(instance) == kind:
            accepted[f"{instance} ({kind})"] += 1
        elif kind != "flop":
            clock = cell["connections"]["CLK"][0]
            violations.append((instance, index, names.get(clock, str(clock)), source, kind))

    instances = {instance for instance, _, _ in stages}
    print(f"{len(stages)} first synchronizer flops in {len(instances)} synchronizers, "
          f"{len(violations)} not fed straight from a flop")
    for name, count in sorted(accepted.items()):
        print(f"listed non-flop source: {name}, {count} bits")
    if violations:
        print("| Synchronizer | Bit | Clock | Driven by | Cell type |")
        print("|---|--:|---|---|---|")
        for instance, index, clock, source, kind in violations:
            print(f"| {instance} | {index} | {clock} | {source} | {kind} |")
    sys.exit(1 if violations else 0)


if __name__ == "__main__":
    main()
