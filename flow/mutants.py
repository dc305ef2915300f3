#!/usr/bin/env python3
"""Planted faults: draws lines into the committed table and checks that each fault is caught."""

import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/mutants.tsv"
FIELDS = ["id", "file", "line", "operator", "before", "after", "check", "note"]

# Fixed operator list: name, pattern, replacement, file kinds
OPERATORS = [
    ("eq-to-ne", r"(?<![=!<>])==(?!=)", "!=", "sv"),
    ("ne-to-eq", r"!=(?!=)", "==", "sv"),
    ("and-to-or", r"&&", "||", "sv"),
    ("or-to-and", r"\|\|", "&&", "sv"),
    ("lt-to-le", r"(?<![<=])<(?![<=])", "<=", "sv"),
    ("plus-to-minus", r"(?<=\w) \+ (?=\w)", " - ", "sv"),
    ("one-to-zero", r"1'b1", "1'b0", "sv"),
    ("negate-if", r"\bif \(([^()]*)\)", r"if (!(\1))", "sv"),
    ("zero-to-one", r"1'b0", "1'b1", "sv"),
    ("io-type-swap", r"LVCMOS25", "LVCMOS33", "lpf"),
    ("site-to-complement", r'SITE "H2"', 'SITE "H1"', "lpf"),
    ("frequency-halved", r"125\.0 MHZ", "62.5 MHZ", "lpf"),
]

CHECKS = [
    (r"^rtl/classifier/", "bash tb/unit/classifier/run.sh"),
    (r"^rtl/port/", "bash tb/unit/port/run.sh"),
    (r"^rtl/lib/record_fifo", "bash tb/unit/port/run.sh"),
    (r"^rtl/lib/", "bash tb/unit/lib/run.sh"),
    (r"^rtl/capture/capture_policer", "bash tb/unit/policer/run.sh"),
    (r"^rtl/capture/policer_", "bash tb/unit/policer/run.sh"),
    (r"^rtl/capture/capture_distributor", "bash tb/unit/distributor/run.sh"),
    (r"^rtl/capture/", "bash tb/unit/capture/run.sh"),
    (r"^rtl/ring/", "bash tb/unit/ring/run.sh"),
    (r"^rtl/sdram/", "bash tb/unit/sdram/run.sh"),
    (r"^rtl/core/parser", "bash tb/unit/parser/run.sh"),
    (r"^rtl/core/time_", "bash tb/unit/time_base/run.sh"),
    (r"^rtl/host/", "bash tb/unit/host/run.sh"),
    (r"^constraints/", "python3 -m pytest -q tests/python/test_pins.py"),
]


def kind_of(path):
    return "lpf" if path.endswith(".lpf") else "sv" if path.endswith(".sv") else None


def check_for(path):
    for pattern, command in CHECKS:
        if re.search(pattern, path):
            return command
    return None


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        return list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        handle.write("# Planted faults, drawn by flow/mutants.py draw or named by flow/mutants.py add; "
                     "rows are only ever added.\n")
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def candidates(path):
    kind = kind_of(path)
    with open(path) as handle:
        lines = handle.read().split("\n")
    found = []
    for number, text in enumerate(lines, 1):
        code = text.split("//", 1)[0] if kind == "sv" else text.split("#", 1)[0]
        if not code.strip():
            continue
        for name, pattern, replacement, operator_kind in OPERATORS:
            if operator_kind == kind and re.search(pattern, code):
                found.append((number, name, pattern, replacement, text))
    return found


def draw(args):
    rows = read_table()
    generator = random.Random(args.seed)
    next_id = 1 + max((int(row["id"][1:]) for row in rows), default=0)
    for path in args.files:
        pool = candidates(path)
        if not pool:
            raise SystemExit(f"mutants: no line of {path} fits an operator")
        number, name, pattern, replacement, text = generator.choice(pool)
        after = re.sub(pattern, replacement, text, count=1)
        rows.append({"id": f"M{next_id:02d}", "file": path, "line": number, "operator": name,
                     "before": text.strip(), "after": after.strip(), "check": check_for(path), "note": ""})
        print(f"M{next_id:02d} {path}:{number} {name}: {after.strip()}")
        next_id += 1
    write_table(rows)


def add(args):
    """Adds the named operator at one named line, for a fault found outside the draw."""
    rows = read_table()
    path, _, number = args.place.rpartition(":")
    if not path or not number.isdigit():
        raise SystemExit(f"mutants: {args.place} is not FILE:LINE")
    number = int(number)
    operators = {name: (pattern, replacement, kind) for name, pattern, replacement, kind in OPERATORS}
    if args.operator not in operators:
        raise SystemExit(f"mutants: no operator {args.operator}")
    pattern, replacement, kind = operators[args.operator]
    with open(path) as handle:
        lines = handle.read().split("\n")
    if kind != kind_of(path) or number < 1 or number > len(lines):
        raise SystemExit(f"mutants: {args.operator} does not apply to {args.place}")
    text = lines[number - 1]
    code = text.split("//", 1)[0] if kind == "sv" else text.split("#", 1)[0]
    if not re.search(pattern, code):
        raise SystemExit(f"mutants: {args.operator} finds nothing on {args.place}")
    after = re.sub(pattern, replacement, text, count=1)
    next_id = 1 + max((int(row["id"][1:]) for row in rows), default=0)
    rows.append({"id": f"M{next_id:02d}", "file": path, "line": number, "operator": args.operator,
                 "before": text.strip(), "after": after.strip(), "check": check_for(path), "note": ""})
    print(f"M{next_id:02d} {path}:{number} {args.operator}: {after.strip()}")
    write_table(rows)


def tracked_files():
    result = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True)
    return [path for path in result.stdout.split("\n") if path]


def run_one(row, work, timeout):
    """Plants one fault in a copy of the tree and runs its check: (caught, message)."""
    copy = os.path.join(work, row["id"])
    shutil.rmtree(copy, ignore_errors=True)
    for path in tracked_files():
        target = os.path.join(copy, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(path, target)
    os.makedirs(os.path.join(copy, "build"), exist_ok=True)

    mutated = os.path.join(copy, row["file"])
    with open(mutated) as handle:
        lines = handle.read().split("\n")
    number = int(row["line"])
    if number > len(lines) or lines[number - 1].strip() != row["before"]:
        return False, f"{row['id']}: line {row['file']}:{number} is gone or changed"
    lines[number - 1] = lines[number - 1].replace(row["before"], row["after"])
    with open(mutated, "w") as handle:
        handle.write("\n".join(lines))

    try:
        result = subprocess.run(row["check"], shell=True, cwd=copy, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, f"{row['id']}: check timed out after {timeout} s"
    if result.returncode != 0:
        return True, f"{row['id']}: {row['file']}:{number} {row['operator']} -> caught by {row['check']}"
    if row["note"].startswith("equivalent"):
        return True, (f"{row['id']}: {row['file']}:{number} {row['operator']} -> survived (listed as "
                      f"equivalent) by {row['check']}")
    return False, f"{row['id']}: {row['file']}:{number} {row['operator']} -> survived by {row['check']}"


def run(args):
    rows = read_table()
    if not rows:
        raise SystemExit("mutants: the table is empty")
    work = os.path.abspath(args.work)
    chosen = [row for row in rows if not args.only or row["id"] in args.only]

    # Each fault has its own copy of the tree, so the checks run side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda row: run_one(row, work, args.timeout), chosen))
    failures = 0
    for passed, message in outcomes:
        print(message)
        failures += not passed
    print(f"{len(chosen) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("files", nargs="+")
    add_parser = sub.add_parser("add")
    add_parser.add_argument("--operator", required=True)
    add_parser.add_argument("place", help="FILE:LINE")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--work", default="build/mutants")
    run_parser.add_argument("--timeout", type=int, default=600)
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    {"draw": draw, "add": add, "run": run}[args.command](args)


if __name__ == "__main__":
    main()
