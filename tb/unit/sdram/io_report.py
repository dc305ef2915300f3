#!/usr/bin/env python3
"""SDRAM pin delays from a placed nextpnr run and the Trellis timing database."""
import json
import os
import re
import subprocess
import sys


def trellis_cells(grade):
    share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    for base in (os.path.join(share, "..", "trellis"), "/usr/local/share/trellis", "/usr/share/trellis"):
        path = os.path.join(base, "database", "ECP5", "timing", f"speed_{grade}", "cells.json")
        if os.path.exists(path):
            with open(path) as handle:
                return json.load(handle)
    sys.exit(f"no Trellis timing database for speed grade {grade}")


def iopath(cells, cell, source, sink):
    for entry in cells[cell]:
        if entry.get("type") == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
            return min(entry["rising"]) / 1000, max(entry["rising"]) / 1000
    sys.exit(f"{cell}: no path {source} -> {sink}")


def setup_hold(cells, cell, pin):
    for entry in cells[cell]:
        if entry.get("type") == "SetupHold" and entry["pin"] == pin:
            return max(entry["setup"]) / 1000, max(entry["hold"]) / 1000
    sys.exit(f"{cell}: no setup and hold on {pin}")


def main():
    report_path, placed_path, grade = sys.argv[1], sys.argv[2], sys.argv[3]
    with open(report_path) as handle:
        report = json.load(handle)
    with open(placed_path) as handle:
        placed = json.load(handle)

    # Every SDRAM output and capture register must sit in an I/O cell
    cells = next(iter(placed["modules"].values()))["cells"]
    iologic = sorted(name for name, cell in cells.items()
                     if cell["type"] in ("IOLOGIC", "SIOLOGIC") and name.startswith("sdram_"))
    pins = sorted({re.sub(r"\$.*", "", name) for name in iologic})
    expected = 1 + 1 + 4 + 2 + 12 + 1 + 32
    print(f"grade {grade}: {len(pins)} of {expected} SDRAM pins have their register in the I/O cell")
    if len(pins) != expected:
        sys.exit("FAIL io: a pin register is not in its I/O cell")

    # Fabric paths that nextpnr times
    fmax = report["fmax"]
    for clock, entry in sorted(fmax.items()):
        print(f"  fmax {clock}: {entry['achieved']:.1f} MHz against {entry['constraint']:.1f}")
    to_pad = {"T": [], "TXDATA0": [], "capture": []}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            delay = max(endpoint["delay"]) if isinstance(endpoint["delay"], list) else endpoint["delay"]
            if endpoint["cell"].startswith("sdram_dq") and endpoint["port"] == "T":
                to_pad["T"].append(delay)
            elif endpoint["port"] in ("TXDATA0", "TXDATA1"):
                to_pad["TXDATA0"].append(delay)
        if net["port"] in ("RXDATA0", "RXDATA1"):
            for endpoint in net["endpoints"]:
                delay = max(endpoint["delay"]) if isinstance(endpoint["delay"], list) else endpoint["delay"]
                to_pad["capture"].append(delay)
    async_paths = [path for path in report["critical_paths"] if path["to"] == "<async>"]
    for path in async_paths:
        total = sum(step["delay"] for step in path["path"])
        print(f"  worst register to tristate control: {total:.2f} ns")
    for name, label in (("T", "arrival at a DQ tristate control"), ("TXDATA0", "arrival at an output register"),
                        ("capture", "arrival at the first load of a capture register")):
        if not to_pad[name]:
            sys.exit(f"FAIL io: no {label} found in the report")
        print(f"  {label}: {min(to_pad[name]):.2f} to {max(to_pad[name]):.2f} ns")

    # Pad side from the Trellis database, which nextpnr does not time
    database = trellis_cells(grade)
    oddr = iopath(database, "IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
    out_buffer = iopath(database, "PIO:IOTYPE=LVCMOS33", "PADDO", "PAD")
    tristate = iopath(database, "PIO:IOTYPE=LVCMOS33", "PADDT", "PAD")
    in_buffer = iopath(database, "PIO:IOTYPE=LVCMOS33", "PAD", "PADDI")
    capture = setup_hold(database, "IOLOGIC:MODE=IDDRX1F", "DI")
    print(f"  ODDRX1F clock to output {oddr[0]:.3f} to {oddr[1]:.3f} ns, LVCMOS33 output buffer "
          f"{out_buffer[0]:.3f} to {out_buffer[1]:.3f}, clock to pad {oddr[0] + out_buffer[0]:.3f} to "
          f"{oddr[1] + out_buffer[1]:.3f}")
    print(f"  LVCMOS33 tristate enable to pad {tristate[0]:.3f} to {tristate[1]:.3f} ns, input buffer "
          f"{in_buffer[0]:.3f} to {in_buffer[1]:.3f}, IDDRX1F setup {capture[0]:.3f} hold {capture[1]:.3f}")


if __name__ == "__main__":
    main()
