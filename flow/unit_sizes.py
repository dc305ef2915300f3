#!/usr/bin/env python3
"""Synthesizes every unit of the probe alone and sets its size beside the plan's estimate."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

DEVICE_LUTS = 83640
DEVICE_EBRS = 208

# Synthesis runs: top module and the submodules kept as black boxes
RUNS = {
    "probe_top": ("probe_top", ()),
    "classifier": ("classifier", ()),
    "capture_core": ("capture_core", ()),
    "capture_rest": ("capture_core", ("capture_policer",)),
    "port_pair": ("port_pair", ()),
    "port_receive": ("port_pair", ("port_tx",)),
    "ring_engine": ("ring_engine", ()),
    "host_block": ("host_block", ()),
    "parser": ("parser", ()),
    "port_tx": ("port_tx", ()),
    "capture_policer": ("capture_policer", ()),
    "sdram_ctrl": ("sdram_ctrl", ()),
    "time_base": ("time_base", ()),
    "safety_monitor": ("safety_monitor", ()),
    "bridge_pins": ("bridge_pins", ()),
}

# The forward buffer is written and read inside port_rx, but the plan books its
# two EBRs per direction to the forwarder, so they move to that row by name.
FORWARD_BUFFER = r"\.forward_fifo\."

# Plan rows: unit, estimate LUTs and EBRs, runs with their instance counts,
# and the DP16KD names of the whole design that belong to the row
ROWS = [
    {"unit": "RGMII MAC with buffers and counters", "luts": 16000, "ebrs": 24,
     "parts": [("port_receive", 4)], "ebr_out": FORWARD_BUFFER,
     "context": r"^pairs\[\d\]\.u_port\.(?!.*\.forward_fifo\.)"},
    {"unit": "Parser and timestamper, per pair", "luts": 5600, "ebrs": 4,
     "parts": [("parser", 4)], "context": r"^pairs\[\d\]\.u_parser\."},
    {"unit": "Rule classifier", "luts": 9500, "ebrs": 72,
     "parts": [("classifier", 1)], "context": r"^u_classifier\."},
    {"unit": "Channel policer", "luts": 2500, "ebrs": 16,
     "parts": [("capture_policer", 1)], "context": r"^u_capture\.policer\."},
    {"unit": "Inline forwarder, per pair", "luts": 4800, "ebrs": 16,
     "parts": [("port_tx", 8)], "ebr_in": ("port_receive", 4, FORWARD_BUFFER),
     "context": r"^pairs\[\d\]\.u_port\..*\.forward_fifo\."},
    {"unit": "Flow hash and queue distributor", "luts": 3000, "ebrs": 2,
     "parts": [("capture_rest", 1)], "context": r"^u_capture\.(?!policer\.)"},
    {"unit": "SDRAM controller and queue rings", "luts": 4000, "ebrs": 8,
     "parts": [("ring_engine", 1), ("sdram_ctrl", 1)], "context": r"^u_(ring|sdram)\."},
    {"unit": "Bridge, register bus, statistics", "luts": 3500, "ebrs": 8,
     "parts": [("host_block", 1), ("bridge_pins", 1), ("safety_monitor", 1)],
     "context": r"^u_(host|bridge_pins|safety)\."},
    {"unit": "1PPS time base", "luts": 600, "ebrs": 0,
     "parts": [("time_base", 1)], "context": r"^u_time_base\."},
]

# A unit run alone against the same unit with its one big submodule cut out
SPLITS = [
    ("port_pair", [("port_receive", 1), ("port_tx", 2)]),
    ("capture_core", [("capture_rest", 1), ("capture_policer", 1)]),
]

FABRIC = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD")
# Cells that are not fabric but may appear: I/O cells, clocks and tristates
KNOWN_OTHERS = ("IDDRX1F", "ODDRX1F", "DELAYG", "TRELLIS_IO", "BB", "EHXPLLL", "OSCG", "$_TBUF_")
IGNORED = ("$scopeinfo",)


def lut_equivalent(counts):
    """LUT4 sites, counted as nextpnr does before packing."""
    return counts["LUT4"] + 2 * counts["CCU2C"] + 6 * counts["TRELLIS_DPR16X4"]


def source_files(tree):
    rtl = os.path.join(tree, "rtl")
    found = sorted(os.path.relpath(os.path.join(folder, name), tree)
                   for folder in [os.path.join(rtl, entry) for entry in os.listdir(rtl)]
                   if os.path.isdir(folder)
                   for name in os.listdir(folder) if name.endswith(".sv"))
    packages = ["rtl/pkg/probe_pkg.sv"] + [path for path in found
                                          if path.endswith("_pkg.sv") and path != "rtl/pkg/probe_pkg.sv"]
    if not os.path.exists(os.path.join(tree, packages[0])):
        raise SystemExit(f"unit_sizes: {packages[0]} is missing under {tree}")
    return ["flow/ecp5_cells.sv"] + packages + [path for path in found if path not in packages]


def run_yosys(tree, script, log, timeout):
    command = ["yosys", "-q", "-l", log, "-p", script]
    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        result = subprocess.run(command, cwd=tree, env=environment, timeout=timeout,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except subprocess.TimeoutExpired:
        return f"timed out after {timeout} s"
    except FileNotFoundError:
        return "yosys is not on PATH"
    if result.returncode != 0:
        lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
        if os.path.exists(log):
            with open(log, errors="replace") as handle:
                lines = [line.strip() for line in handle if re.search(r"\berror: |^ERROR: ", line)] or lines
        return f"yosys exit {result.returncode}: " + " | ".join(lines[:2]) + f" (see {log})"
    return None


def synthesize(name, tree, files, out, timeout):
    top, boxes = RUNS[name]
    folder = os.path.join(out, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    read = f"read_slang -D SYNTHESIS --top {top} " + " ".join(f"--blackboxed-module {box}" for box in boxes)
    read += " " + " ".join(files)
    started = time.monotonic()

    # Black-box parameters
    # read_slang hangs the boxed module's localparams on each instance, and
    # synth_ecp5 then refuses the instance, so we read them first and unset them.
    unset = ""
    if boxes:
        dump = os.path.join(folder, "boxes.il")
        error = run_yosys(tree, f"{read}; tee -q -o {dump} dump " + " ".join(f"t:{box}" for box in boxes),
                          os.path.join(folder, "elaborate.log"), timeout)
        if error:
            return name, None, error
        with open(dump) as handle:
            text = handle.read()
        for box in boxes:
            if not re.search(rf"^\s*cell \\{box} ", text, re.M):
                return name, None, f"no instance of {box} was kept as a black box"
        parameters = sorted(set(re.findall(r"^\s*parameter \\(\S+) ", text, re.M)))
        if parameters:
            unset = ("setparam " + " ".join(f"-unset {parameter}" for parameter in parameters)
                     + " " + " ".join(f"t:{box}" for box in boxes) + "; ")

    # Synthesis
    netlist = os.path.join(folder, f"{top}.json")
    stat = os.path.join(folder, "stat.json")
    script = (f"{read}; {unset}hierarchy -top {top}; synth_ecp5 -top {top} -nowidelut -json {netlist}; "
              f"tee -q -o {stat} stat -json")
    error = run_yosys(tree, script, os.path.join(folder, "yosys.log"), timeout)
    if error:
        return name, None, error
    try:
        figures = read_figures(top, boxes, stat, netlist)
    except ValueError as problem:
        return name, None, str(problem)
    figures["seconds"] = time.monotonic() - started
    return name, figures, None


def read_figures(top, boxes, stat_path, netlist_path):
    try:
        with open(stat_path) as handle:
            stat = json.load(handle)
        counts = dict(stat["modules"]["\\" + top]["num_cells_by_type"])
    except (OSError, ValueError, KeyError, TypeError) as problem:
        raise ValueError(f"cell counts of {top} cannot be read from {stat_path} ({problem!r})")
    if not all(isinstance(value, int) for value in counts.values()):
        raise ValueError(f"a cell count in {stat_path} is not a number")

    figures = {cell: counts.pop(cell, 0) for cell in FABRIC}
    if figures["LUT4"] + figures["TRELLIS_FF"] == 0:
        raise ValueError(f"{top} synthesized to nothing")
    figures["boxes"] = {box: counts.pop(box, 0) for box in boxes}
    missing = [box for box, count in figures["boxes"].items() if count == 0]
    if missing:
        raise ValueError(f"{top} lost its black box {', '.join(missing)}")
    for cell in IGNORED:
        counts.pop(cell, None)
    unknown = sorted(cell for cell in counts if cell not in KNOWN_OTHERS)
    if unknown:
        raise ValueError(f"{top} holds cells that are not mapped to the device: {', '.join(unknown)}")
    figures["others"] = counts

    try:
        with open(netlist_path) as handle:
            cells = json.load(handle)["modules"][top]["cells"]
    except (OSError, ValueError, KeyError) as problem:
        raise ValueError(f"the netlist {netlist_path} cannot be read ({problem!r})")
    figures["ebr_names"] = sorted(cell for cell, body in cells.items() if body.get("type") == "DP16KD")
    if len(figures["ebr_names"]) != figures["DP16KD"]:
        raise ValueError(f"{netlist_path} names {len(figures['ebr_names'])} DP16KD, "
                         f"the statistics count {figures['DP16KD']}")
    figures["lut_eq"] = lut_equivalent(figures)
    return figures


def check_packing(tree, whole, out, lpf, timeout):
    """Packs the whole design once and compares nextpnr's LUT count with the rule."""
    log = os.path.join(out, "pack.log")
    netlist = os.path.join(out, "probe_top", "probe_top.json")
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--json", netlist,
               "--lpf", os.path.join(tree, lpf), "--pack-only", "--log", log]
    try:
        result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=timeout)
    except (subprocess.TimeoutExpired, FileNotFoundError) as problem:
        raise SystemExit(f"unit_sizes: packing the whole design failed ({problem})")
    if result.returncode != 0:
        raise SystemExit(f"unit_sizes: nextpnr-ecp5 exit {result.returncode} packing the whole design, see {log}")
    with open(log) as handle:
        text = handle.read()
    before = re.search(r"Total LUT4s:\s+(\d+)/", text)
    comb = re.search(r"TRELLIS_COMB:\s+(\d+)/", text)
    if not before or not comb:
        raise SystemExit(f"unit_sizes: {log} has no LUT4 or TRELLIS_COMB count")
    total, packed = int(before.group(1)), int(comb.group(1))
    if total != whole["lut_eq"]:
        raise SystemExit(f"unit_sizes: nextpnr counts {total} LUT4s in the whole design, "
                         f"the rule gives {whole['lut_eq']}")
    return total, packed


def row_figures(row, results):
    figures = {cell: 0 for cell in FABRIC}
    for run, count in row["parts"]:
        for cell in FABRIC:
            figures[cell] += count * results[run][cell]
    if "ebr_out" in row:
        for run, count in row["parts"]:
            figures["DP16KD"] -= count * sum(1 for name in results[run]["ebr_names"]
                                             if re.search(row["ebr_out"], name))
    if "ebr_in" in row:
        run, count, pattern = row["ebr_in"]
        figures["DP16KD"] += count * sum(1 for name in results[run]["ebr_names"] if re.search(pattern, name))
    figures["lut_eq"] = lut_equivalent(figures)
    figures["context_ebr"] = sum(1 for name in results["probe_top"]["ebr_names"]
                                 if re.search(row["context"], name))
    return figures


def label(run):
    top, boxes = RUNS[run]
    return f"{top} less {', '.join(boxes)}" if boxes else top


def parts_text(parts):
    return ", ".join(label(run) for run, _ in parts), ", ".join(str(count) for _, count in parts)


def split_text(parts):
    return " + ".join(f"{count} x {label(run)}" if count > 1 else label(run) for run, count in parts)


def number(value):
    return f"{value:,}"


def percent(value, estimate):
    if estimate == 0:
        return "no estimate"
    return f"{100.0 * (value - estimate) / estimate:+.0f} %"


def table(results, rows, packing):
    lines = []
    lines.append("| Unit | RTL | Instances | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT eq. "
                 "| Estimate LUTs | Estimate EBRs | LUT eq. against estimate |")
    lines.append("|---|---|--:|--:|--:|--:|--:|--:|--:|--:|--:|--:|")
    totals = {cell: 0 for cell in FABRIC + ("lut_eq",)}
    estimate_luts = estimate_ebrs = 0
    for row, figures in rows:
        for cell in totals:
            totals[cell] += figures[cell]
        estimate_luts += row["luts"]
        estimate_ebrs += row["ebrs"]
        modules, counts = parts_text(row["parts"])
        lines.append(f"| {row['unit']} | {modules} | {counts} | {number(figures['LUT4'])} "
                     f"| {number(figures['CCU2C'])} | {number(figures['TRELLIS_DPR16X4'])} "
                     f"| {number(figures['TRELLIS_FF'])} | {figures['DP16KD']} | {number(figures['lut_eq'])} "
                     f"| {number(row['luts'])} | {row['ebrs']} | {percent(figures['lut_eq'], row['luts'])} |")
    whole = results["probe_top"]
    lines.append(f"| Sum of the units | | | {number(totals['LUT4'])} | {number(totals['CCU2C'])} "
                 f"| {number(totals['TRELLIS_DPR16X4'])} | {number(totals['TRELLIS_FF'])} | {totals['DP16KD']} "
                 f"| {number(totals['lut_eq'])} | {number(estimate_luts)} | {estimate_ebrs} "
                 f"| {percent(totals['lut_eq'], estimate_luts)} |")
    lines.append(f"| Whole design | probe_top | 1 | {number(whole['LUT4'])} | {number(whole['CCU2C'])} "
                 f"| {number(whole['TRELLIS_DPR16X4'])} | {number(whole['TRELLIS_FF'])} | {whole['DP16KD']} "
                 f"| {number(whole['lut_eq'])} | {number(estimate_luts)} | {estimate_ebrs} "
                 f"| {percent(whole['lut_eq'], estimate_luts)} |")
    lines.append("")
    lines.append(f"The whole design differs from the sum of the units by {whole['lut_eq'] - totals['lut_eq']:+,} "
                 f"LUT eq. and {whole['TRELLIS_FF'] - totals['TRELLIS_FF']:+,} FF, which is the top level's own "
                 f"cells less what optimization across unit boundaries removes.")
    lines.append(f"Whole design: {100.0 * whole['lut_eq'] / DEVICE_LUTS:.1f} % of {number(DEVICE_LUTS)} LUT4 sites "
                 f"before packing, {number(packing[1])} TRELLIS_COMB after packing "
                 f"({100.0 * packing[1] / DEVICE_LUTS:.1f} %), {whole['DP16KD']} of {DEVICE_EBRS} EBRs.")

    # EBRs in context
    differ = [(row, figures) for row, figures in rows if figures["context_ebr"] != figures["DP16KD"]]
    lines.append("")
    if differ:
        for row, figures in differ:
            lines.append(f"EBRs of {row['unit']}: {figures['DP16KD']} alone, "
                         f"{figures['context_ebr']} in the whole design.")
    else:
        lines.append("Every row has the same EBRs, by cell name, in the whole design as alone.")

    # Split check
    lines.append("")
    lines.append("| Run alone | LUT eq. | FF | EBR | Parts | LUT eq. | FF | EBR |")
    lines.append("|---|--:|--:|--:|---|--:|--:|--:|")
    for whole_run, parts in SPLITS:
        summed = {cell: sum(count * results[run][cell] for run, count in parts)
                  for cell in ("lut_eq", "TRELLIS_FF", "DP16KD")}
        single = results[whole_run]
        lines.append(f"| {whole_run} | {number(single['lut_eq'])} | {number(single['TRELLIS_FF'])} "
                     f"| {single['DP16KD']} | {split_text(parts)} | {number(summed['lut_eq'])} "
                     f"| {number(summed['TRELLIS_FF'])} | {summed['DP16KD']} |")

    # Other cells
    lines.append("")
    for name in RUNS:
        others = results[name]["others"]
        if others:
            listed = ", ".join(f"{count} {cell}" for cell, count in sorted(others.items()))
            lines.append(f"Other cells in {name}: {listed}.")
    return "\n".join(lines)


def breakdown(top, tree, files, out, timeout):
    """Synthesizes one unit with its hierarchy kept and sums its cells by instance."""
    folder = os.path.join(out, f"hierarchy_{top}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    stat = os.path.join(folder, "stat.json")
    script = (f"read_slang -D SYNTHESIS --best-effort-hierarchy --top {top} {' '.join(files)}; "
              f"hierarchy -top {top}; synth_ecp5 -top {top} -nowidelut -noflatten; tee -q -o {stat} stat -json")
    error = run_yosys(tree, script, os.path.join(folder, "yosys.log"), timeout)
    if error:
        raise SystemExit(f"unit_sizes: {top} with its hierarchy: {error}")
    try:
        with open(stat) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as problem:
        raise SystemExit(f"unit_sizes: cell counts cannot be read from {stat} ({problem!r})")

    # Instances of one module at one place in a generate loop are summed
    groups = {}
    for name, body in modules.items():
        counts = body.get("num_cells_by_type", {})
        figures = {cell: counts.get(cell, 0) for cell in FABRIC}
        path = name.lstrip("\\").split("$", 1)[-1]
        key = re.sub(r"\[\d+\]", "[*]", path)
        group = groups.setdefault(key, {cell: 0 for cell in FABRIC} | {"instances": 0})
        group["instances"] += 1
        for cell in FABRIC:
            group[cell] += figures[cell]
    lines = [f"{top} with its hierarchy kept, own cells of each instance", "",
             "| Instance | Count | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT eq. |",
             "|---|--:|--:|--:|--:|--:|--:|--:|"]
    total = {cell: sum(group[cell] for group in groups.values()) for cell in FABRIC}
    flops_left = total["TRELLIS_FF"]
    for key, group in sorted(groups.items(), key=lambda item: -lut_equivalent(item[1])):
        size = lut_equivalent(group)
        if size == 0 and group["DP16KD"] == 0:
            continue
        flops_left -= group["TRELLIS_FF"]
        lines.append(f"| {key} | {group['instances']} | {number(group['LUT4'])} | {number(group['CCU2C'])} "
                     f"| {number(group['TRELLIS_DPR16X4'])} | {number(group['TRELLIS_FF'])} "
                     f"| {group['DP16KD']} | {number(size)} |")
    if flops_left:
        lines.append(f"| synchronizers and other flops alone | | | | | {number(flops_left)} | | |")
    lines.append(f"| Total | | {number(total['LUT4'])} | {number(total['CCU2C'])} "
                 f"| {number(total['TRELLIS_DPR16X4'])} | {number(total['TRELLIS_FF'])} | {total['DP16KD']} "
                 f"| {number(lut_equivalent(total))} |")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit_sizes"))
    parser.add_argument("--commit", help="synthesize this commit, exported by git archive, "
                                         "instead of the working tree")
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one synthesis run")
    parser.add_argument("--lpf", default="constraints/probe.lpf")
    parser.add_argument("--breakdown", action="append", metavar="MODULE",
                        help="only synthesize this module with its hierarchy kept and list its instances")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # Source tree
    if args.commit:
        tree = os.path.join(out, "source")
        shutil.rmtree(tree, ignore_errors=True)
        os.makedirs(tree)
        archive = subprocess.run(["git", "-C", ROOT, "archive", args.commit], stdout=subprocess.PIPE)
        if archive.returncode != 0:
            raise SystemExit(f"unit_sizes: git archive {args.commit} failed")
        subprocess.run(["tar", "-x", "-C", tree], input=archive.stdout, check=True)
        commit = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", args.commit],
                                stdout=subprocess.PIPE, text=True, check=True).stdout.strip()
        origin = f"commit {commit}"
    else:
        tree = ROOT
        head = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"],
                              stdout=subprocess.PIPE, stderr=subprocess.DEVNULL, text=True)
        changed = subprocess.run(["git", "-C", ROOT, "status", "--porcelain", "--", "rtl", "flow/ecp5_cells.sv"],
                                 stdout=subprocess.PIPE, stderr=subprocess.DEVNULL, text=True)
        origin = f"working tree at {head.stdout.strip() or 'an unknown commit'}"
        if changed.stdout.strip():
            origin += " with local changes under rtl/"
    files = source_files(tree)

    if args.breakdown:
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            texts = list(pool.map(lambda top: breakdown(top, tree, files, out, args.timeout), args.breakdown))
        print(f"unit_sizes: {origin}")
        for text in texts:
            print()
            print(text)
        return

    print(f"unit_sizes: {origin}, {len(RUNS)} synthesis runs, {args.jobs} at a time", flush=True)

    # Synthesis runs
    started = time.monotonic()
    results, failures = {}, []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(synthesize, name, tree, files, out, args.timeout) for name in RUNS]
        for future in concurrent.futures.as_completed(futures):
            name, figures, error = future.result()
            if error:
                failures.append(f"{name}: {error}")
                print(f"FAIL {name}: {error}", flush=True)
            else:
                results[name] = figures
                print(f"  {name}: {figures['lut_eq']:,} LUT eq., {figures['TRELLIS_FF']:,} FF, "
                      f"{figures['DP16KD']} EBR, {figures['seconds']:.0f} s", flush=True)
    if failures:
        raise SystemExit(f"unit_sizes: {len(failures)} of {len(RUNS)} runs failed")

    packing = check_packing(tree, results["probe_top"], out, args.lpf, args.timeout)
    rows = [(row, row_figures(row, results)) for row in ROWS]
    text = table(results, rows, packing)
    print()
    print(f"Units of the {origin}, synthesized alone with synth_ecp5 -nowidelut "
          f"({time.monotonic() - started:.0f} s). LUT eq. is LUT4 + 2 x CCU2C + 6 x DPR16X4, "
          f"which matches nextpnr's {packing[0]:,} LUT4s before packing of the whole design.")
    print()
    print(text)
    with open(os.path.join(out, "units.md"), "w") as handle:
        handle.write(f"Units of the {origin}\n\n{text}\n")


if __name__ == "__main__":
    main()
