#!/usr/bin/env python3
"""Pin and bank plan: assigns every top-level port a pin of the CABGA554 package and writes the LPF."""

import argparse
import json
import os
import sys

DEFAULT_DB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

BANK_VCCIO = {0: 3.3, 1: 3.3, 4: 3.3, 8: 3.3, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5}
IO_TYPE = {3.3: "LVCMOS33", 2.5: "LVCMOS25"}

# Bank 8 keeps the SPI boot pins for the configuration flash
RESERVED_FUNCTIONS = ("MOSI/IO0", "MISO/IO1", "CSSPIN")

# The Trellis database has no I/O logic bits for this tile type (pin AD3 on this
# package), so ecppack cannot pack an I/O register or delay there. The pin takes
# a port driven straight from the fabric.
PLAIN_TILES = ("SPICB0",)
PLAIN_PORTS = ("bridge_reset_n",)

CLOCKS = {
    "ref_clk_25": 25.0,
    "bridge_clk": 100.0,
    **{f"rgmii_rxc[{n}]": 125.0 for n in range(8)},
}


def load_package(db_path):
    with open(db_path) as handle:
        db = json.load(handle)
    with open(os.path.join(os.path.dirname(db_path), "tilegrid.json")) as handle:
        tiles = json.load(handle)
    plain = set()
    for tile in tiles:
        position, _, kind = tile.partition(":")
        if kind in PLAIN_TILES:
            row, _, col = position.rpartition("_R")[2].partition("C")
            plain.add((int(row), int(col)))
    meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    pins = {}
    for name, site in db["packages"][PACKAGE].items():
        info = meta[(site["row"], site["col"], site["pio"])]
        pins[name] = {
            "bank": info["bank"],
            "function": info.get("function", ""),
            "order": (site["row"], site["col"], site["pio"]),
            "plain": (site["row"], site["col"]) in plain,
        }
    return pins


def is_reserved(pin):
    return any(tag in pin["function"] for tag in RESERVED_FUNCTIONS)


def rgmii_signals(port):
    lane = [f"rgmii_rxd[{4 * port + bit}]" for bit in range(4)]
    tx_lane = [f"rgmii_txd[{4 * port + bit}]" for bit in range(4)]
    return [f"rgmii_rx_ctl[{port}]", *lane, f"rgmii_txc[{port}]", f"rgmii_tx_ctl[{port}]", *tx_lane]


def plan(pins):
    """Returns {signal: pin} following the bank plan of the pin document."""
    by_bank = {}
    for name, pin in pins.items():
        by_bank.setdefault(pin["bank"], []).append(name)
    for names in by_bank.values():
        names.sort(key=lambda name: pins[name]["order"])

    def function_pin(bank, function):
        for name in by_bank[bank]:
            if pins[name]["function"] == function:
                return name
        raise SystemExit(f"pinplan: no {function} pin in bank {bank}")

    fixed = {}
    groups = {bank: [] for bank in by_bank}

    # Receive clocks on the PCLKT pins of their side bank, two PHYs per bank
    phy_bank = {0: 6, 1: 6, 2: 7, 3: 7, 4: 3, 5: 3, 6: 2, 7: 2}
    for port, bank in phy_bank.items():
        fixed[f"rgmii_rxc[{port}]"] = function_pin(bank, f"PCLKT{bank}_{port % 2}")
        groups[bank].extend(rgmii_signals(port))

    # Left side extras
    fixed["ref_clk_25"] = function_pin(7, "ULC_GPLL0T_IN")
    groups[7] += ["mdc[0]", "mdio[0]", "phy_reset_n[0]", "relay_n[0]", "relay_n[1]", "pps_in"]

    # Right side extras
    groups[2] += ["mdc[1]", "mdio[1]", "phy_reset_n[1]", "relay_n[2]", "relay_n[3]"]

    # SDRAM across the top
    sdram = ["sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n",
             "sdram_ba[0]", "sdram_ba[1]", *[f"sdram_a[{bit}]" for bit in range(12)], "sdram_dqm",
             *[f"sdram_dq[{bit}]" for bit in range(32)]]
    groups[0] += sdram[:32]
    groups[1] += sdram[32:]

    # Bridge control and the low data byte on top, the rest on the bottom. The
    # bridge reset is a constant, so it takes the pin without I/O logic in bank 8,
    # and the top data bit takes its place in the top bank.
    fixed["bridge_clk"] = function_pin(1, "PCLKT1_0")
    plain = [name for name in by_bank[8] if pins[name]["plain"]]
    if len(plain) != len(PLAIN_PORTS):
        raise SystemExit(f"pinplan: bank 8 has {len(plain)} pins without I/O logic, expected {len(PLAIN_PORTS)}")
    fixed.update(zip(PLAIN_PORTS, plain))
    groups[1] += ["bridge_txe_n", "bridge_rxf_n", "bridge_wr_n", "bridge_rd_n", "bridge_oe_n",
                  "bridge_data[31]", *[f"bridge_be[{bit}]" for bit in range(4)],
                  *[f"bridge_data[{bit}]" for bit in range(8)]]
    groups[4] += [f"bridge_data[{bit}]" for bit in range(8, 22)]
    groups[8] += [f"bridge_data[{bit}]" for bit in range(22, 31)]

    assignment = dict(fixed)
    taken = set(fixed.values())
    for bank, signals in groups.items():
        free = [name for name in by_bank[bank] if name not in taken and not is_reserved(pins[name])]
        if len(signals) > len(free):
            raise SystemExit(f"pinplan: bank {bank} needs {len(signals)} pins, has {len(free)}")
        for signal, name in zip(signals, free):
            assignment[signal] = name
            taken.add(name)
    return assignment


def signal_order(signal):
    base, _, index = signal.partition("[")
    return (base, int(index.rstrip("]")) if index else -1)


def write_lpf(path, assignment, pins):
    lines = ["# Generated by flow/pinplan.py from the Trellis package database. Do not edit.", ""]
    for signal in sorted(CLOCKS, key=signal_order):
        lines.append(f'FREQUENCY PORT "{signal}" {CLOCKS[signal]:.1f} MHZ;')
    lines.append("")
    for signal in sorted(assignment, key=lambda s: (pins[assignment[s]]["bank"], signal_order(s))):
        pin = assignment[signal]
        vccio = BANK_VCCIO[pins[pin]["bank"]]
        extra = " SLEWRATE=FAST" if signal.startswith(("sdram_", "rgmii_tx")) else ""
        lines.append(f'LOCATE COMP "{signal}" SITE "{pin}";')
        lines.append(f'IOBUF PORT "{signal}" IO_TYPE={IO_TYPE[vccio]}{extra};')
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_table(path, assignment, pins):
    rows = []
    for signal in sorted(assignment, key=lambda s: (pins[assignment[s]]["bank"], signal_order(s))):
        pin = assignment[signal]
        bank = pins[pin]["bank"]
        vccio = BANK_VCCIO[bank]
        rows.append((signal, pin, str(bank), f"{vccio:.1f} V", IO_TYPE[vccio], pins[pin]["function"] or "\\-"))
    header = ("Port", "Pin", "Bank", "VCCIO", "I/O standard", "Pin function")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [".. Generated by flow/pinplan.py from the Trellis package database. Do not edit.", "", rule,
           "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    out.append(rule)
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default=os.environ.get("TRELLIS_IODB", DEFAULT_DB))
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--table")
    args = parser.parse_args()
    pins = load_package(args.db)
    assignment = plan(pins)
    write_lpf(args.lpf, assignment, pins)
    if args.table:
        write_table(args.table, assignment, pins)
    used = {}
    for pin in assignment.values():
        used[pins[pin]["bank"]] = used.get(pins[pin]["bank"], 0) + 1
    print("pins used per bank:", " ".join(f"{bank}:{count}" for bank, count in sorted(used.items())),
          f"total {len(assignment)} of {len(pins)}", file=sys.stderr)


if __name__ == "__main__":
    main()
