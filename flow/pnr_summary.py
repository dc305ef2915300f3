#!/usr/bin/env python3
"""Summarizes place-and-route runs: utilization, each clock's achieved frequency, hold, I/O budgets and the worst paths."""

import argparse
import json
import os
import re
import sys

# nextpnr prints the hold count only when it is above zero, so a clean log must
# still show that the analysis after routing ran to its end.
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations", re.M)
HOLD_PATH = re.compile(r"^ERROR: Hold/min time violation", re.M)
FMAX_LINE = re.compile(r"^Info: Max frequency for clock", re.M)

# Checks that flow/pnr.sh runs on each routed seed
SEED_CHECKS = ("hold_bound", "io_timing", "ecppack")

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "DCCA", "EHXPLLL", "OSCG", "IOLOGIC", "SIOLOGIC"]


def summarize(run):
    report_path = os.path.join(run, "report.json")
    log_path = os.path.join(run, "nextpnr.log")
    status_path = os.path.join(run, "nextpnr.status")
    for path in (report_path, log_path, status_path):
        if not os.path.exists(path):
            raise SystemExit(f"pnr_summary: {path} is missing")
    with open(report_path) as handle:
        report = json.load(handle)
    if "fmax" not in report or "utilization" not in report:
        raise SystemExit(f"pnr_summary: {report_path} has no fmax or utilization section")
    with open(status_path) as handle:
        status = int(handle.read().strip())
    with open(log_path) as handle:
        log = handle.read()
    errors = re.findall(r"^ERROR: (.*)$", log, re.M)
    hold, problems = read_log(log, status)
    checks = {}
    if status == 0:
        for name in SEED_CHECKS:
            text_path = os.path.join(run, f"{name}.md")
            code_path = os.path.join(run, f"{name}.status")
            if not os.path.exists(text_path) or not os.path.exists(code_path):
                problems.append(f"{name} output is missing")
                continue
            with open(code_path) as handle:
                code = handle.read().strip()
            with open(text_path) as handle:
                lines = handle.read().splitlines()
            if not code.isdigit() or not lines:
                problems.append(f"{name} output cannot be read")
                continue
            checks[name] = (int(code), lines)
    return report, status, errors, hold, problems, checks


def read_log(log, status):
    """Hold violations counted by nextpnr, and the reasons the log cannot be trusted."""
    problems = []
    routed = log.rfind("Info: Routing complete.")
    if routed < 0:
        problems.append("the log has no routing section")
        return None, problems
    after = log[routed:]
    if not FMAX_LINE.search(after):
        problems.append("the log has no timing analysis after routing")
    if status == 0 and "Info: Program finished normally." not in after:
        problems.append("the log does not end normally")
    counts = [int(count) for count in HOLD_COUNT.findall(after)]
    paths = len(HOLD_PATH.findall(after))
    if paths and not counts:
        problems.append("hold violations are listed without their count")
    hold = max(counts + [paths])
    return hold, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--paths", type=int, default=3)
    args = parser.parse_args()

    failed = False
    for run in args.runs:
        # A seed without its outputs fails, and the others are still reported
        try:
            report, status, errors, hold, problems, checks = summarize(run)
        except SystemExit as missing:
            print(f"## {run}")
            print()
            print(f"FAIL: {missing}")
            print()
            failed = True
            continue
        print(f"## {run}")
        print()
        print(f"nextpnr exit status {status}")
        note_path = os.path.join(run, "router.md")
        if os.path.exists(note_path):
            with open(note_path) as handle:
                print(f"Router: {handle.read().strip()}")
        for error in errors:
            print(f"ERROR: {error}")
        for problem in problems:
            print(f"FAIL: {problem}")
        if hold is not None:
            print(f"nextpnr hold violations: {hold}")
        for name, (code, lines) in checks.items():
            print(f"{name}: {lines[0] if name == 'hold_bound' else lines[-1]} (exit {code})")
            failed |= code != 0
        failed |= bool(problems) or bool(hold)
        print()
        print("| Resource | Used | Available |")
        print("|---|---|---|")
        for name in RESOURCES:
            entry = report["utilization"].get(name)
            if entry:
                print(f"| {name} | {entry['used']} | {entry['available']} |")
        print()
        print("| Clock | Achieved MHz | Target MHz | Met |")
        print("|---|---|---|---|")
        for clock, entry in sorted(report["fmax"].items()):
            met = entry["achieved"] >= entry["constraint"]
            failed |= not met
            print(f"| {clock} | {entry['achieved']:.1f} | {entry['constraint']:.1f} | {'yes' if met else 'no'} |")
        print()
        for path in report.get("critical_paths", [])[:args.paths]:
            steps = path["path"]
            total = sum(step["delay"] for step in steps)
            start = steps[0]["from"]["cell"] if steps else "?"
            end = steps[-1]["to"]["cell"] if steps else "?"
            print(f"- {path['from']} -> {path['to']}: {total:.2f} ns, {len(steps)} steps, {start} -> {end}")
        print()
        failed |= status != 0
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
