#!/usr/bin/env python3
"""RGMII and bridge I/O budgets of a routed design: pin structure from the routed JSON, delays from the SDF."""

import argparse
import json
import re
import sys
from collections import defaultdict

from hold_bound import INTERCONNECT, IOPATH, SETUPHOLD, least, largest, split_pin, unescape

# Input delay taps, as written into rgmii_rx and bridge_pins
CENTERED_TAPS = 39
ZEROHOLD_TAPS = 59

# Assumed figures, ns. Each one is listed in the I/O timing document with its source.
PHY_RX_SETUP = 1.0           # RGMII v2.0 TsetupR, data valid before RXC at our pins (PHY internal delay)
PHY_RX_HOLD = 1.0            # RGMII v2.0 TholdR, data valid after RXC
PHY_TX_SKEW = 0.5            # RGMII v2.0 TskewT, edge-aligned skew the PHY with internal delay accepts
BOARD_SKEW = 0.05            # trace mismatch within one RGMII group
DEVICE_RX = {8: (0.52, 0.52), 7: (0.52, 0.52)}   # GDDRX1_RX.SCLK.Centered setup and hold at the pins
DEVICE_TX = {8: 0.30, 7: 0.30}                   # GDDRX1_TX.SCLK.Aligned data skew to the clock at the pins
INSERTION = {8: (1.2, 3.3), 7: (1.2, 3.6)}       # primary clock, pin to register, least and largest
BRIDGE_PERIOD = 10.0
BRIDGE_OUT = (1.0, 7.0)      # bridge chip output valid after its clock, least and largest
BRIDGE_SETUP = 1.0           # bridge chip input setup
BRIDGE_HOLD = 0.0            # bridge chip input hold
BRIDGE_BOARD = 0.3           # clock and data trace difference, either sign
DEVICE_IN_DELAYED = {8: (1.20, 0.0), 7: (1.33, 0.0)}  # PIO input register with data input delay, setup and hold at the pins

# Trellis timing database figures used in the bridge budget, ns (least, largest)
PAD_IN_33 = {8: (0.921, 0.970), 7: (0.956, 1.055)}
PAD_OUT_33 = {8: (1.819, 2.193), 7: (1.903, 2.433)}
PAD_TRISTATE_33 = {8: (2.113, 2.542), 7: (2.158, 2.783)}
OUTPUT_REGISTER = {8: 1.018, 7: 1.109}       # IOLOGIC OREG, clock to IOLDO
TRISTATE_REGISTER = {8: 0.763, 7: 0.898}     # IOLOGIC TSREG, clock to IOLTO


def routed_top(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = list(design["modules"].values())
    if len(modules) != 1:
        raise SystemExit(f"io_timing: {path} holds {len(modules)} modules, expected the flattened top")
    return modules[0]


def port_pads(top):
    """Pad cell of every top-level port bit, by pin name. Instantiated buffers keep their own names."""
    by_bit = {}
    for name, cell in top["cells"].items():
        if cell["type"] == "TRELLIS_IO" and cell["connections"].get("B"):
            by_bit[cell["connections"]["B"][0]] = name
    pads = {}
    for port, info in top.get("ports", {}).items():
        bits = info["bits"]
        for index, bit in enumerate(bits):
            if bit in by_bit:
                pads[port if len(bits) == 1 else f"{port}[{index}]"] = by_bit[bit]
    return pads


def value_of(parameter):
    text = str(parameter).strip()
    return int(text, 2) if re.fullmatch(r"[01]+", text) else int(text)


def read_sdf(path):
    wires = {}
    drivers = {}
    arcs = defaultdict(list)
    checks = {}
    instance = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE"):
                instance = unescape(text[len("(INSTANCE"):].rstrip(")").strip())
            elif text.startswith("(INTERCONNECT"):
                match = INTERCONNECT.match(text)
                if not match:
                    raise SystemExit(f"io_timing: cannot parse '{text}'")
                source, sink = split_pin(match[1]), split_pin(match[2])
                wires.setdefault(source, []).append((sink, least(match.groups()[2:5]), largest(match.groups()[2:5])))
                drivers[sink] = (source, least(match.groups()[2:5]), largest(match.groups()[2:5]))
            elif text.startswith("(IOPATH") and instance is not None:
                match = IOPATH.match(text)
                if match:
                    source = match[1].strip("()").split()[-1]
                    arcs[(instance, source)].append(((instance, match[2]), least(match.groups()[2:5]),
                                                     largest(match.groups()[2:5])))
            elif text.startswith("(SETUPHOLD") and instance is not None:
                match = SETUPHOLD.match(text)
                if match:
                    checks[(instance, match[1])] = (largest(match.groups()[3:6]), largest(match.groups()[6:9]))
    if not wires:
        raise SystemExit(f"io_timing: {path} has no interconnect section")
    return wires, drivers, arcs, checks


def reach(start, wires, arcs, checks):
    """Least and largest delay from a pin to every register input it reaches through logic."""
    found = {}
    stack = [(start, 0.0, 0.0, 0)]
    while stack:
        pin, low, high, depth = stack.pop()
        if depth > 12:
            continue
        for sink, wire_low, wire_high in wires.get(pin, []):
            early, late = low + wire_low, high + wire_high
            if sink in checks:
                old = found.get(sink, (early, late))
                found[sink] = (min(old[0], early), max(old[1], late))
            for out, cell_low, cell_high in arcs.get(sink, []):
                if sink[1] != "CLK":
                    stack.append((out, early + cell_low, late + cell_high, depth + 1))
    return found


def rgmii(cells, drivers, grade, problems):
    rows = []
    setup_req, hold_req = DEVICE_RX[grade]
    for port in range(8):
        clock_io = f"rgmii_rxc[{port}]$tr_io"
        buffers = [sink for sink, (source, _, _) in drivers.items() if source == (clock_io, "O")]
        if len(buffers) != 1 or cells.get(buffers[0][0], {}).get("type") != "DCCA":
            problems.append(f"rgmii_rxc[{port}] does not drive exactly one global buffer")
            continue
        clock_delay = drivers[buffers[0]][2]
        global_net = (buffers[0][0], "CLKO")
        for pin in [f"rgmii_rxd[{4 * port + bit}]" for bit in range(4)] + [f"rgmii_rx_ctl[{port}]"]:
            logic = f"{pin}$tr_io$IOL"
            cell = cells.get(logic)
            if cell is None or cell["type"] != "IOLOGIC":
                problems.append(f"{pin} has no IOLOGIC, so its input is not captured at the pin")
                continue
            if not str(cell["parameters"].get("MODE", "")).startswith("IDDRX1"):
                problems.append(f"{pin} IOLOGIC is in mode {cell['parameters'].get('MODE')}, not IDDRX1F")
            taps = value_of(cell["parameters"].get("DELAY.DEL_VALUE", "0"))
            if taps != CENTERED_TAPS:
                problems.append(f"{pin} input delay is {taps} taps, the budget needs {CENTERED_TAPS}")
            if drivers.get((logic, "PADDI"), ((None, None),))[0] != (f"{pin}$tr_io", "O"):
                problems.append(f"{pin} does not reach its IOLOGIC straight from the pad")
            if drivers.get((logic, "CLK"), ((None, None),))[0] != global_net:
                problems.append(f"{pin} IOLOGIC is not clocked by the global buffer of rgmii_rxc[{port}]")
        setup = PHY_RX_SETUP - BOARD_SKEW - setup_req
        hold = PHY_RX_HOLD - BOARD_SKEW - hold_req
        rows.append(("receive", port, clock_delay, setup, hold))

    skew_limit = PHY_TX_SKEW - BOARD_SKEW - DEVICE_TX[grade]
    for port in range(8):
        clocks = set()
        for pin in ([f"rgmii_txd[{4 * port + bit}]" for bit in range(4)]
                    + [f"rgmii_tx_ctl[{port}]", f"rgmii_txc[{port}]"]):
            logic = f"{pin}$tr_io$IOL"
            cell = cells.get(logic)
            if cell is None or cell["type"] != "IOLOGIC":
                problems.append(f"{pin} has no IOLOGIC, so its output is not launched at the pin")
                continue
            if value_of(cell["parameters"].get("DELAY.DEL_VALUE", "0")) != 0:
                problems.append(f"{pin} has an output delay, which the aligned budget does not allow")
            clocks.add(drivers.get((logic, "CLK"), ((None, None),))[0])
        if len(clocks) != 1 or None in clocks:
            problems.append(f"transmit port {port} is not launched from one clock")
            continue
        rows.append(("transmit", port, 0.0, skew_limit, skew_limit))
    return rows


def launched(pin, drivers, arcs, depth=0):
    """Least and largest delay from the launching clock pin of a register to this pin."""
    if pin not in drivers or depth > 8:
        return None
    (cell, port), wire_low, wire_high = drivers[pin]
    for out, low, high in arcs.get((cell, "CLK"), []):
        if out == (cell, port):
            return low + wire_low, high + wire_high
    best = None
    for source, outs in arcs.items():
        if source[0] != cell:
            continue
        for out, low, high in outs:
            if out != (cell, port):
                continue
            before = launched(source, drivers, arcs, depth + 1)
            if before is None:
                continue
            here = (before[0] + low + wire_low, before[1] + high + wire_high)
            best = here if best is None else (min(best[0], here[0]), max(best[1], here[1]))
    return best


def bridge(top, wires, drivers, arcs, checks, grade, problems):
    cells = top["cells"]
    pads = port_pads(top)
    insertion_low, insertion_high = INSERTION[grade]
    pad_low, pad_high = PAD_IN_33[grade]
    out_low, out_high = PAD_OUT_33[grade]
    if "bridge_clk" not in pads:
        problems.append("bridge_clk has no pad")
        return []
    buffers = [sink for sink, (source, _, _) in drivers.items() if source == (pads["bridge_clk"], "O")]
    if len(buffers) != 1:
        problems.append("bridge_clk does not drive exactly one global buffer")
        return []
    clock_pin = drivers[buffers[0]][2]
    global_net = (buffers[0][0], "CLKO")

    def io_register(pin, mode):
        """The pin's IOLOGIC when it holds a register of this kind, checked for clock and delay."""
        logic = f"{pads[pin]}$IOL"
        cell = cells.get(logic)
        if cell is None or cell["parameters"].get("MODE") != "IREG_OREG" \
                or cell["parameters"].get(mode) != "FF":
            return None
        if drivers.get((logic, "CLK"), ((None, None),))[0] != global_net:
            problems.append(f"{pin} I/O register is not clocked by the global buffer of bridge_clk")
        return logic

    rows = []
    inputs = sorted(pin for pin in pads if pin.startswith(("bridge_data[", "bridge_be[", "bridge_rxf_n", "bridge_txe_n")))
    for pin in inputs:
        logic = io_register(pin, "FF.INREGMODE")
        if logic is not None:
            taps = value_of(cells[logic]["parameters"].get("DELAY.DEL_VALUE", "0"))
            if taps != ZEROHOLD_TAPS:
                problems.append(f"{pin} input delay is {taps} taps, the budget needs {ZEROHOLD_TAPS}")
            wire = drivers.get((logic, "PADDI"))
            if wire is None or wire[0] != (pads[pin], "O"):
                problems.append(f"{pin} does not reach its I/O register straight from the pad")
                continue
            setup_req, hold_req = DEVICE_IN_DELAYED[grade]
            setup = BRIDGE_PERIOD - (BRIDGE_OUT[1] + BRIDGE_BOARD) - setup_req
            hold = BRIDGE_OUT[0] - BRIDGE_BOARD - hold_req
            rows.append((pin, "in, I/O register", wire[1], wire[2], setup, hold))
            continue
        found = reach((pads[pin], "O"), wires, arcs, checks)
        if not found:
            problems.append(f"{pin} reaches no register")
            continue
        early = min(low for low, _ in found.values())
        late = max(high for _, high in found.values())
        setup_req = max(checks[sink][0] for sink in found)
        hold_req = max(checks[sink][1] for sink in found)
        arrival_late = BRIDGE_OUT[1] + BRIDGE_BOARD + pad_high + late
        arrival_early = BRIDGE_OUT[0] - BRIDGE_BOARD + pad_low + early
        setup = BRIDGE_PERIOD + clock_pin + insertion_low - arrival_late - setup_req
        hold = arrival_early - (clock_pin + insertion_high) - hold_req
        rows.append((pin, "in", early, late, setup, hold))

    outputs = sorted(pin for pin in pads
                     if pin.startswith(("bridge_data[", "bridge_be[", "bridge_oe_n", "bridge_rd_n", "bridge_wr_n")))
    for pin in outputs:
        bus = pin.startswith(("bridge_data[", "bridge_be["))
        pad = cells[pads[pin]]
        launches = []
        data_logic = io_register(pin, "OUTREG.OUTREGMODE")
        if data_logic is not None and pad["parameters"].get("DATAMUX_OREG") == "IOLDO":
            launches.append((OUTPUT_REGISTER[grade] + out_low, OUTPUT_REGISTER[grade] + out_high))
        elif (pads[pin], "I") in drivers and not drivers[(pads[pin], "I")][0][0].startswith("$PACKER_"):
            timing = launched((pads[pin], "I"), drivers, arcs)
            if timing is None:
                problems.append(f"{pin} pad I is not driven from a register through logic")
            else:
                launches.append((timing[0] + out_low, timing[1] + out_high))
        else:
            problems.append(f"{pin} has no output register")
        if bus:
            tristate_logic = io_register(pin, "TSREG.OUTREGMODE")
            tristate_low, tristate_high = PAD_TRISTATE_33[grade]
            if tristate_logic is not None and pad["parameters"].get("TRIMUX_TSREG") == "IOLTO":
                launches.append((TRISTATE_REGISTER[grade] + tristate_low, TRISTATE_REGISTER[grade] + tristate_high))
            elif (pads[pin], "T") in drivers:
                timing = launched((pads[pin], "T"), drivers, arcs)
                if timing is None:
                    problems.append(f"{pin} pad T is not driven from a register through logic")
                else:
                    launches.append((timing[0] + tristate_low, timing[1] + tristate_high))
            else:
                problems.append(f"{pin} has no tristate register")
        if not launches:
            continue
        early = min(launch[0] for launch in launches)
        late = max(launch[1] for launch in launches)
        setup = BRIDGE_PERIOD - BRIDGE_BOARD - BRIDGE_SETUP - (clock_pin + insertion_high + late)
        hold = clock_pin + insertion_low + early - BRIDGE_BOARD - BRIDGE_HOLD
        kind = "out, I/O register" if data_logic is not None else "out"
        rows.append((pin, kind, early, late, setup, hold))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--routed", required=True, help="JSON written by nextpnr --write after routing")
    parser.add_argument("--grade", type=int, choices=(7, 8), required=True)
    args = parser.parse_args()

    top = routed_top(args.routed)
    wires, drivers, arcs, checks = read_sdf(args.sdf)
    problems = []

    ports = rgmii(top["cells"], drivers, args.grade, problems)
    print(f"RGMII at grade {args.grade}, margins at the pins")
    print("| Side | Port | Routed clock pin to buffer, ns | Setup margin, ns | Hold margin, ns |")
    print("|---|---|---|---|---|")
    for side, port, delay, setup, hold in ports:
        print(f"| {side} | {port} | {delay:.2f} | {setup:.2f} | {hold:.2f} |")
        if setup < 0 or hold < 0:
            problems.append(f"RGMII {side} port {port} has a negative margin")
    if len(ports) != 16:
        problems.append(f"{16 - len(ports)} RGMII port sides could not be checked")

    pins = bridge(top, wires, drivers, arcs, checks, args.grade, problems)
    print()
    print(f"Bridge at grade {args.grade}, margins at the pins")
    print("Routed columns: pad to register for inputs, launch to pad for outputs (cell figures for I/O registers).")
    print("| Pin | Dir | Routed least, ns | Routed largest, ns | Setup margin, ns | Hold margin, ns |")
    print("|---|---|---|---|---|---|")
    for pin, direction, early, late, setup, hold in sorted(pins, key=lambda row: min(row[4], row[5])):
        print(f"| {pin} | {direction} | {early:.2f} | {late:.2f} | {setup:.2f} | {hold:.2f} |")
        if setup < 0 or hold < 0:
            problems.append(f"bridge pin {pin} has a negative margin")
    if not pins:
        problems.append("no bridge pin could be checked")

    print()
    for problem in problems:
        print(f"FAIL: {problem}")
    print(f"{len(problems)} I/O problems")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
