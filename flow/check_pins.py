#!/usr/bin/env python3
"""Pin check: every top-level port has a pin, an I/O standard that fits its bank, and clocks sit on clock pins."""

import argparse
import json
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from pinplan import BANK_VCCIO, DEFAULT_DB, PLAIN_PORTS, RESERVED_FUNCTIONS, load_package  # noqa: E402

IO_VOLTAGE = {"LVCMOS33": 3.3, "LVCMOS25": 2.5}
CLOCK_PINS = {
    r"rgmii_rxc\[\d\]": "PCLKT",
    r"bridge_clk": "PCLKT",
    r"ref_clk_25": "GPLL",
}
STATEMENT = re.compile(
    r'^(?:LOCATE COMP "(?P<loc>[^"]+)" SITE "(?P<site>[A-Z]+\d+)"'
    r'|IOBUF PORT "(?P<buf>[^"]+)"(?P<attrs>(?: [A-Z_]+=[A-Z0-9_.]+)*)'
    r'|FREQUENCY PORT "(?P<freq>[^"]+)" (?P<mhz>[\d.]+) MHZ)$'
)


def read_lpf(path):
    sites, io_types, freqs, errors = {}, {}, {}, []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            text = raw.split("#", 1)[0].strip()
            if not text:
                continue
            match = STATEMENT.match(text.rstrip(";").strip()) if text.endswith(";") else None
            if not match:
                errors.append(f"{path}:{number}: unparsed line: {text}")
                continue
            if match["loc"]:
                if match["loc"] in sites:
                    errors.append(f"{path}:{number}: {match['loc']} located twice")
                sites[match["loc"]] = match["site"]
            elif match["buf"]:
                attrs = dict(item.split("=") for item in match["attrs"].split())
                if "IO_TYPE" not in attrs:
                    errors.append(f"{path}:{number}: {match['buf']} has no IO_TYPE")
                io_types[match["buf"]] = attrs.get("IO_TYPE")
            else:
                freqs[match["freq"]] = float(match["mhz"])
    return sites, io_types, freqs, errors


def top_ports(json_path, top):
    with open(json_path) as handle:
        netlist = json.load(handle)
    module = netlist["modules"].get(top)
    if module is None:
        raise SystemExit(f"check_pins: module {top} not in {json_path}")
    names = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        names += [name] if width == 1 else [f"{name}[{index}]" for index in range(offset, offset + width)]
    return names


def check(lpf, json_path, top, db):
    pins = load_package(db)
    sites, io_types, freqs, errors = read_lpf(lpf)
    ports = top_ports(json_path, top)
    bank_voltage = {}

    for port in ports:
        site = sites.get(port)
        if site is None:
            errors.append(f"{port}: no pin")
            continue
        if site not in pins:
            errors.append(f"{port}: pin {site} is not in the package")
            continue
        pin = pins[site]
        if any(tag in pin["function"] for tag in RESERVED_FUNCTIONS):
            errors.append(f"{port}: pin {site} is reserved for the configuration flash")
        if pin["plain"] and port not in PLAIN_PORTS:
            errors.append(f"{port}: pin {site} has no I/O logic in the Trellis database")
        io_type = io_types.get(port)
        if io_type not in IO_VOLTAGE:
            errors.append(f"{port}: I/O standard {io_type} is not one of {sorted(IO_VOLTAGE)}")
            continue
        voltage = IO_VOLTAGE[io_type]
        if voltage != BANK_VCCIO[pin["bank"]]:
            errors.append(f"{port}: {io_type} in bank {pin['bank']}, planned at {BANK_VCCIO[pin['bank']]} V")
        bank_voltage.setdefault(pin["bank"], set()).add(voltage)
        for pattern, function in CLOCK_PINS.items():
            if re.fullmatch(pattern, port):
                if function not in pin["function"]:
                    errors.append(f"{port}: pin {site} ({pin['function'] or 'general'}) is not a {function} pin")
                if function != "GPLL" and "PCLKC" in pin["function"]:
                    errors.append(f"{port}: pin {site} is the complement clock pin")
                if port not in freqs:
                    errors.append(f"{port}: clock without FREQUENCY")

    for bank, voltages in bank_voltage.items():
        if len(voltages) > 1:
            errors.append(f"bank {bank}: mixed VCCIO {sorted(voltages)}")

    used = {}
    for port, site in sites.items():
        if port not in ports:
            errors.append(f"{port}: located but not a port of {top}")
        used.setdefault(site, []).append(port)
    for site, names in used.items():
        if len(names) > 1:
            errors.append(f"pin {site} shared by {', '.join(names)}")
    return ports, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--json", required=True, help="Yosys JSON netlist of the top level")
    parser.add_argument("--top", default="probe_top")
    parser.add_argument("--db", default=DEFAULT_DB)
    args = parser.parse_args()
    ports, errors = check(args.lpf, args.json, args.top, args.db)
    for error in errors:
        print(f"check_pins: {error}")
    print(f"check_pins: {len(ports)} port bits, {len(errors)} errors")
    sys.exit(1 if errors or not ports else 0)


if __name__ == "__main__":
    main()
