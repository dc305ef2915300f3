#!/usr/bin/env python3
"""Second reading of the DP16KD model: Yosys's own block RAM mapping, simulated on our model."""

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tb" / "gate"

# Block RAM shapes of the design (width, address bits), each built as a plain
# behavioural memory and mapped by Yosys alone: header FIFO, capture buffer,
# forward buffer, policer tables
SHAPES = [(36, 9), (36, 10), (18, 11), (4, 12)]

SHAPE_RTL = """
module bram_shape #(parameter WIDTH = 36, parameter ADDR_W = 9) (
    input wclk, input we, input [ADDR_W-1:0] waddr, input [WIDTH-1:0] wdata,
    input rclk, input re, input [ADDR_W-1:0] raddr, output reg [WIDTH-1:0] rdata);
    reg [WIDTH-1:0] mem [0:(1 << ADDR_W) - 1];
    always @(posedge wclk)
        if (we)
            mem[waddr] <= wdata;
    always @(posedge rclk)
        if (re)
            rdata <= mem[raddr];
endmodule
"""

PARAMETER = re.compile(r"\.(DATA_WIDTH_A|DATA_WIDTH_B|REGMODE_A|REGMODE_B|WRITEMODE_A|WRITEMODE_B)\(([^)]*)\)")
INSTANCE = re.compile(r"^\s*(DP16KD(?:_INFERRED)?)\s+#\((.*?)\)\s*\\?\S+\s*\(", re.S | re.M)


def fail(text):
    print(f"FAIL bram_reading: {text}")
    sys.exit(1)


def run(command, log, timeout=600):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout,
                                env=dict(os.environ, TMPDIR="/tmp"))
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]}: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{command[0]} failed, see {log}")
    return result.stdout


def yosys_library():
    """The Yosys files that hold its reading of the cell, where they are installed."""
    try:
        share = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                    check=True).stdout.strip())
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot locate the Yosys install: {error}")
    cells = share / "ecp5" / "cells_sim.v"
    library = share / "lattice" / "brams_16kd.txt"
    mapping = share / "lattice" / "brams_map_16kd.v"
    for path in (cells, library, mapping):
        if not path.exists():
            fail(f"{path} is missing")
    text = cells.read_text()
    start = text.find("module DP16KD(")
    if start < 0:
        fail(f"{cells} has no DP16KD")
    if "(* blackbox *)" not in text[max(0, start - 40):start]:
        fail(f"{cells} now carries a DP16KD model; run the gate smoke test on it instead of this check")
    print(f"NOTE bram_reading: Yosys ships DP16KD as a black box ({cells}), so its reading is taken "
          f"from {library.name} and {mapping.name}")
    return share


def configurations(netlist_text):
    found = collections.Counter()
    for match in INSTANCE.finditer(netlist_text):
        parameters = dict(PARAMETER.findall(match.group(2)))
        key = tuple(sorted((name, value.strip('"').replace("32'd", "")) for name, value in parameters.items()))
        found[(match.group(1), key)] += 1
    return found


def core_of(key):
    """What the second reading can speak for: widths, and the output register when it is off."""
    values = dict(key)
    return (values.get("DATA_WIDTH_A"), values.get("DATA_WIDTH_B"),
            values.get("REGMODE_A", "NOREG"), values.get("REGMODE_B", "NOREG"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, help="gate netlist whose DP16KD configurations must all be read twice")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "gate" / "bram_reading")
    parser.add_argument("--corrupt", action="store_true",
                        help="swap two write address pins of one mapped DP16KD, which the check must catch")
    args = parser.parse_args()

    share = yosys_library()
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)
    (args.out / "bram_shape.v").write_text(SHAPE_RTL)

    covered = set()
    status = 0
    for width, address_bits in SHAPES:
        name = f"w{width}_a{address_bits}"
        work = args.out / name
        work.mkdir()
        mapped = work / "bram_shape_gate.v"
        run(["yosys", "-q", "-p",
             f"read_verilog {args.out / 'bram_shape.v'}; "
             f"chparam -set WIDTH {width} -set ADDR_W {address_bits} bram_shape; "
             f"synth_ecp5 -top bram_shape; "
             f"select -assert-min 1 t:DP16KD; "
             f"tee -q -o {work / 'cells.txt'} stat; "
             f"rename bram_shape bram_shape_gate; "
             f"chtype -set DP16KD_INFERRED t:DP16KD; "
             f"write_verilog -noattr {mapped}"], work / "yosys.log")

        text = mapped.read_text()
        for (_, key), count in configurations(text).items():
            covered.add(core_of(key))
        if args.corrupt and name == f"w{SHAPES[0][0]}_a{SHAPES[0][1]}":
            first = INSTANCE.search(text)
            end = text.index(");", first.end())
            body = text[first.end():end]
            swapped = body.replace(".ADA5(", ".ADA_SWAP(").replace(".ADA6(", ".ADA5(").replace(".ADA_SWAP(", ".ADA6(")
            if swapped == body:
                fail("--corrupt found no ADA5 and ADA6 pins to swap")
            mapped.write_text(text[:first.end()] + swapped + text[end:])
            print(f"NOTE bram_reading: ADA5 and ADA6 swapped on the first DP16KD of {name}")

        # The shape's own behavioural memory is the reference, our DP16KD model
        # reads the cells that Yosys placed for it.
        run(["verilator", "--binary", "--timing", "-j", "0", "--timescale", "1ps/1ps", "-Wno-fatal",
             "-Wno-lint", "-Wno-style", f"-I{share / 'ecp5'}", f"+define+BRAM_WIDTH={width}",
             f"+define+BRAM_ADDR_W={address_bits}", "--top-module", "bram_reading_tb",
             "-Mdir", str(work / "obj"), "-o", "sim",
             str(args.out / "bram_shape.v"), str(mapped), str(HERE / "fabric_cells.v"),
             str(HERE / "dp16kd_inferred.sv"), str(ROOT / "tb" / "models" / "ecp5_ram.sv"),
             str(HERE / "bram_reading_tb.sv")], work / "build.log")
        output = run([str(work / "obj" / "sim")], work / "sim.log", timeout=300)
        summary = [line for line in output.splitlines() if line.startswith(("FAIL", "bram_reading_tb"))]
        cells = re.findall(r"(\d+)\s+DP16KD", (work / "cells.txt").read_text())
        print(f"== {width} x {1 << address_bits}, {cells[0] if cells else '?'} DP16KD")
        for line in summary[:7]:
            print(f"    {line}")
        if "bram_reading_tb: PASS" not in summary:
            status = 1

    if args.netlist:
        if not args.netlist.exists():
            fail(f"no netlist at {args.netlist}")
        for (kind, key), count in sorted(configurations(args.netlist.read_text()).items()):
            values = dict(key)
            label = (f"{count} {kind} {values.get('DATA_WIDTH_A')}/{values.get('DATA_WIDTH_B')} bits, "
                     f"{values.get('REGMODE_A', 'NOREG')}/{values.get('REGMODE_B', 'NOREG')}")
            widths_only = core_of(key)[:2] + ("NOREG", "NOREG")
            if core_of(key) in covered:
                print(f"READ TWICE  {label}")
            elif widths_only in covered:
                print(f"SKIP        {label}: ports read twice, the output register once, "
                      "because Yosys never maps onto it")
            else:
                print(f"FAIL        {label}: no second reading")
                status = 1

    if status:
        print("FAIL bram_reading: the DP16KD model and the Yosys mapping disagree or a configuration is unread")
    else:
        print("PASS bram_reading: the DP16KD model reads every mapped shape as Yosys writes it")
    return status


if __name__ == "__main__":
    sys.exit(main())
