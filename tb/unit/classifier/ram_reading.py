"""Second reading of the DP16KD port usage: the classifier's table RAM wrapper against
Yosys's own block RAM mapping of the same memory.

Yosys ships the DP16KD only as a black box, so there is no second simulation model to
run the testbench against. What Yosys does carry is its mapping of an inferred memory
onto the cell (lattice/brams_16kd.txt and brams_map_16kd.v), written by other hands.
For each RAM shape the classifier uses, we synthesize the wrapper and a plain
behavioural memory of the same shape, trace every data, address and write-enable pin
of every DP16KD back to the ports, and require the two pin maps to agree.
"""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
SHAPES = ((64, 9), (64, 11), (32, 8))
PORTS = ("wr_en", "wr_addr", "wr_data", "rd_addr", "rd_data")

REFERENCE = """
module reference_ram #(parameter WIDTH = 64, parameter ADDR_W = 9) (
    input clk, input wr_en, input [ADDR_W-1:0] wr_addr, input [WIDTH-1:0] wr_data,
    input [ADDR_W-1:0] rd_addr, output reg [WIDTH-1:0] rd_data);
    reg [WIDTH-1:0] mem [0:(1 << ADDR_W) - 1];
    reg [WIDTH-1:0] first;
    always @(posedge clk) begin
        if (wr_en)
            mem[wr_addr] <= wr_data;
        first <= mem[rd_addr];
        rd_data <= first;
    end
endmodule
"""

WRAPPER = """
module wrapper (input logic clk, input logic wr_en, input logic [{a}:0] wr_addr,
                input logic [{w}:0] wr_data, input logic [{a}:0] rd_addr, output logic [{w}:0] rd_data);
    classifier_ram #(.WIDTH({width}), .ADDR_W({addr})) ram (.*);
endmodule
"""


def yosys(script, log):
    environment = dict(os.environ, TMPDIR="/tmp")
    run = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], env=environment,
                         capture_output=True, text=True, timeout=300)
    if run.returncode != 0:
        sys.exit(f"ram_reading: yosys failed, see {log}\n{run.stderr[-2000:]}")


def netlist(path, top):
    data = json.loads(path.read_text())
    if top not in data["modules"]:
        sys.exit(f"ram_reading: {path} has no module {top}")
    return data["modules"][top]


class Tracer:
    """Port bits reached from a cell pin, through any fabric cells."""

    def __init__(self, module):
        self.port_of = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                self.port_of[bit] = f"{name}[{index}]"
        self.driver = {}
        self.sinks = {}
        self.cells = module["cells"]
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.sinks.setdefault(bit, []).append((name, pin))

    def back(self, bit, depth=6):
        if bit in ("0", "1", "x", "z"):
            return f"const {bit}"
        if bit in self.port_of:
            return self.port_of[bit]
        if bit not in self.driver or depth == 0:
            return "undriven"
        name, _ = self.driver[bit]
        cell = self.cells[name]
        found = set()
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "input" and pin not in ("CLK", "LSR", "CE"):
                for source in bits:
                    label = self.back(source, depth - 1)
                    if not label.startswith("const"):
                        found.add(label)
        return " ".join(sorted(found)) if found else "const"

    def forward(self, bit, depth=4):
        if bit in self.port_of:
            return {self.port_of[bit]}
        if depth == 0:
            return set()
        found = set()
        for name, _ in self.sinks.get(bit, []):
            cell = self.cells[name]
            if cell["type"] == "DP16KD":
                continue
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "output":
                    for target in bits:
                        found |= self.forward(target, depth - 1)
        return found


def pin_map(module):
    """(block, pin) -> what drives it, or the rd_data bits it reaches, with the write
    side named A. A block is named by the lowest wr_data bit it stores."""
    tracer = Tracer(module)
    blocks = []
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] != "DP16KD":
            continue
        pins = {}
        for pin, bits in cell["connections"].items():
            if pin.startswith(("DI", "AD", "WE")):
                pins[pin] = tracer.back(bits[0])
            elif pin.startswith("DO"):
                reached = sorted(tracer.forward(bits[0]))
                pins[pin] = " ".join(reached) if reached else "unused"
        widths = {"A": cell["parameters"]["DATA_WIDTH_A"], "B": cell["parameters"]["DATA_WIDTH_B"]}
        write_side = "A" if any("wr_addr" in pins.get(f"ADA{i}", "") for i in range(14)) else "B"
        if write_side == "B":
            pins = {swap_side(pin): label for pin, label in pins.items()}
            widths = {"A": widths["B"], "B": widths["A"]}
        stored = [int(label.split("[")[1][:-1]) for label in pins.values()
                  if label.startswith("wr_data[") and " " not in label]
        blocks.append((min(stored) if stored else -1, pins, widths))
    result = {}
    for key, pins, widths in blocks:
        result[(key, "DATA_WIDTH_A")] = str(int(widths["A"], 2) if set(widths["A"]) <= {"0", "1"} else widths["A"])
        result[(key, "DATA_WIDTH_B")] = str(int(widths["B"], 2) if set(widths["B"]) <= {"0", "1"} else widths["B"])
        for pin, label in pins.items():
            result[(key, pin)] = label
    return result


def swap_side(pin):
    for head in ("DI", "DO", "AD", "WE"):
        if pin.startswith(head + "A"):
            return head + "B" + pin[len(head) + 1:]
        if pin.startswith(head + "B"):
            return head + "A" + pin[len(head) + 1:]
    return pin


def same(pin, mine, reference):
    # Data pins of lanes that hold no bit may be tied to anything
    if pin.startswith("DI") and {mine, reference} <= {"const 0", "const x"}:
        return True
    return mine == reference


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--corrupt", action="store_true",
                        help="swap the data halves of the wrapper's 36-bit mode on both ports, a consistent "
                             "misreading that simulation against our own model would pass")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    source = (ROOT / "rtl/classifier/classifier_ram.sv").read_text()
    if args.corrupt:
        swapped = source.replace("assign data_a = lane[17:0];", "assign data_a = lane[35:18];")
        swapped = swapped.replace("assign data_b = lane[35:18];", "assign data_b = lane[17:0];")
        swapped = swapped.replace("= {out_b, out_a};", "= {out_a, out_b};")
        if swapped == source:
            sys.exit("ram_reading: --corrupt found nothing to change in classifier_ram.sv")
        source = swapped
    wrapper_ram = args.out / "classifier_ram.sv"
    wrapper_ram.write_text(source)
    (args.out / "reference_ram.v").write_text(REFERENCE)

    failures = 0
    for width, addr in SHAPES:
        tag = f"{width}x{1 << addr}"
        wrapper = args.out / f"wrapper_{tag}.sv"
        wrapper.write_text(WRAPPER.format(w=width - 1, a=addr - 1, width=width, addr=addr))
        ours = args.out / f"ours_{tag}.json"
        theirs = args.out / f"yosys_{tag}.json"
        yosys(f"read_slang {ROOT}/flow/ecp5_cells.sv {wrapper_ram} {wrapper} --top wrapper; "
              f"hierarchy -top wrapper; proc; flatten; techmap; opt -full; opt_clean -purge; "
              f"write_json {ours}", args.out / f"ours_{tag}.log")
        yosys(f"read_verilog {args.out}/reference_ram.v; chparam -set WIDTH {width} -set ADDR_W {addr} reference_ram; "
              f"synth_ecp5 -top reference_ram; opt_clean -purge; write_json {theirs}",
              args.out / f"yosys_{tag}.log")
        mine = pin_map(netlist(ours, "wrapper"))
        reference = pin_map(netlist(theirs, "reference_ram"))
        blocks_mine = len({key for key, _ in mine})
        blocks_reference = len({key for key, _ in reference})
        differ = sorted(key for key in set(mine) | set(reference)
                        if not same(key[1], mine.get(key, "absent"), reference.get(key, "absent")))
        # Output pins that neither design reads are free to differ
        differ = [key for key in differ
                  if not (key[1].startswith("DO") and mine.get(key, "unused") == "unused"
                          and reference.get(key, "unused") == "unused")]
        print(f"{tag}: {blocks_mine} blocks in the wrapper, {blocks_reference} in the Yosys mapping, "
              f"{len(mine)} pins compared, {len(differ)} differ")
        for key in differ[:12]:
            print(f"  block {key[0]} {key[1]}: wrapper {mine.get(key, 'absent')!r}, "
                  f"Yosys {reference.get(key, 'absent')!r}")
        if blocks_mine != blocks_reference or differ or not mine:
            failures += 1
    if failures:
        print(f"ram_reading: FAIL, {failures} of {len(SHAPES)} shapes differ")
        return 1
    print(f"ram_reading: PASS, {len(SHAPES)} shapes agree with the Yosys mapping")
    return 0


if __name__ == "__main__":
    sys.exit(main())
