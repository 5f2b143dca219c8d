#!/usr/bin/env python3
# ==========================================================================
# mutants.py  Draw and run planted faults
# ==========================================================================
"""Planted-fault check.

draw: picks lines from the design and constraint files with a seeded
generator, picks a fault from the fixed operator list for each, and appends
rows to the table. Rows are never removed by this script.

run: first runs every check that the listed faults name on an unchanged
copy of the tree, then applies each fault to a copy of its own and runs its
check. It fails unless every check passes unchanged and every fault that is
not marked equivalent, no-build or line-gone is caught.
"""

import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants" / "table.tsv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "status", "note"]

# --------------------------------------------------------------------------
# Fault operators
# --------------------------------------------------------------------------
RTL_OPERATORS = [
    ("eq-to-ne",   r"==",                                 "!="),
    ("ne-to-eq",   r"!=",                                 "=="),
    ("add-to-sub", r"(?<=[\w)\]]) \+ (?=[\w(])",          " - "),
    ("sub-to-add", r"(?<=[\w)\]]) - (?=[\w(])",           " + "),
    ("and-to-or",  r"&&",                                 "||"),
    ("or-to-and",  r"\|\|",                               "&&"),
    ("bor-to-band", r"(?<=[\w)\]]) \| (?=[\w(~{!])",      " & "),
    ("one-to-zero", r"1'b1",                              "1'b0"),
    ("zero-to-one", r"1'b0",                              "1'b1"),
    ("drop-not",   r"!(?!=)",                             ""),
    ("gt-to-ge",   r"(?<=[\w)\]]) > (?=[\w(])",           " >= "),
    ("lt-to-le",   r"(?<=[\w)\]]) < (?=[\w(])",           " <= "),
    ("const-inc",  r"(?<![\w'.])([1-9][0-9]*)(?![\w'.])", None),
]

LPF_OPERATORS = [
    ("iotype-cmos", r"IO_TYPE=LVDS25",                    "IO_TYPE=LVCMOS25"),
    ("iotype-33",   r"IO_TYPE=LVCMOS33",                  "IO_TYPE=LVCMOS25"),
    ("freq-half",   r"FREQUENCY (PORT|NET) (\"[^\"]+\") ([0-9.]+) MHZ", None),
    ("site-swap",   r"LOCATE COMP (\"[^\"]+\") SITE \"([A-Z]+[0-9]+)\"", None),
]

# Which check must catch a fault in each part of the tree
CHECKS = [
    ("rtl/fft/",     "test-fft"),
    ("rtl/eq/",      "test-eq"),
    ("rtl/pilot/",   "test-pilot"),
    ("rtl/sync/",    "test-sync"),
    ("rtl/capture/", "test-sync"),
    ("rtl/split/",   "test-split"),
    ("rtl/link/",    "test-link"),
    ("rtl/host/",    "test-host"),
    ("rtl/monitor/", "test-monitor"),
    ("rtl/top/",     "test-top-quick"),
    ("constraints/", "check-pins"),
]


def check_for(path):
    for prefix, target in CHECKS:
        if path.startswith(prefix):
            return target
    return None


def is_code(line):
    text = line.strip()
    if not text or text.startswith("//") or text.startswith("#"):
        return False
    declaration = r"(module|endmodule|import|package|parameter|localparam|input|output|inout|logic|wire|reg|typedef|`)"
    return not re.match(declaration, text)


def mutate_line(line, operator, rng):
    name, pattern, replacement = operator
    matches = list(re.finditer(pattern, line))
    if name == "const-inc":
        brackets = [m.span() for m in re.finditer(r"\[[^\]]*\]", line)]
        matches = [m for m in matches if not any(a <= m.start() < b for a, b in brackets)]
    if not matches:
        return None
    match = rng.choice(matches)
    start, end = match.span()
    if name == "const-inc":
        new = str(int(match.group(1)) + 1)
    elif name == "freq-half":
        new = f"FREQUENCY {match.group(1)} {match.group(2)} {float(match.group(3)) / 2:g} MHZ"
    elif name == "site-swap":
        site = match.group(2)
        letters, number = re.match(r"([A-Z]+)([0-9]+)", site).groups()
        new = f"LOCATE COMP {match.group(1)} SITE \"{letters}{int(number) + 1}\""
    else:
        new = replacement
    return line[:start] + new + line[end:]


# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------
def read_table():
    if not TABLE.exists():
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE, escapechar="\\"))


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n",
                                quoting=csv.QUOTE_NONE, escapechar="\\")
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    files = sorted({str(p.relative_to(ROOT)) for pattern in args.files for p in ROOT.glob(pattern)})
    files = [f for f in files if check_for(f)]
    if not files:
        sys.exit("draw: no file matches")
    for _ in range(args.count):
        taken = {(r["file"], r["line"], r["operator"]) for r in rows}
        for _attempt in range(1000):
            path = rng.choice(files)
            operators = LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS
            lines = (ROOT / path).read_text().splitlines()
            first, last = 1, len(lines)
            if args.lines:
                first, last = (int(value) for value in args.lines.split("-"))
                if not 1 <= first <= last <= len(lines):
                    sys.exit(f"draw: lines {args.lines} outside {path}")
            number = rng.randrange(first - 1, last)
            line = lines[number]
            if not is_code(line):
                continue
            usable = [op for op in operators if re.search(op[1], line)
                      and (path, str(number + 1), op[0]) not in taken]
            if not usable:
                continue
            operator = rng.choice(usable)
            mutated = mutate_line(line, operator, rng)
            if mutated is None or mutated == line:
                continue
            rows.append({
                "id": str(len(rows) + 1), "file": path, "line": str(number + 1),
                "operator": operator[0], "original": line, "mutated": mutated,
                "check": check_for(path), "status": "listed", "note": "",
            })
            print(f"drew {rows[-1]['id']}: {path}:{number + 1} {operator[0]}")
            break
        else:
            sys.exit("draw: no usable line found")
    write_table(rows)


# --------------------------------------------------------------------------
# Run
# --------------------------------------------------------------------------
def copy_tree(destination):
    listed = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                            check=True, capture_output=True, text=True).stdout.split("\n")
    for name in filter(None, listed):
        source = ROOT / name
        if not source.is_file():
            continue
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)


def find_line(lines, row):
    """Index of the row's line: at its number, or moved to one other place."""
    number = int(row["line"]) - 1
    if number < len(lines) and lines[number] == row["original"]:
        return number
    places = [i for i, line in enumerate(lines) if line == row["original"]]
    return places[0] if len(places) == 1 else None


def run_clean(target, timeout):
    """Run one check on an unchanged copy of the tree; True if it passes."""
    with tempfile.TemporaryDirectory(prefix="mutant") as scratch:
        tree = Path(scratch) / "tree"
        copy_tree(tree)
        start = time.time()
        try:
            result = subprocess.run(["make", "-C", str(tree), target, f"BUILD={scratch}/build"],
                                    capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            return False, f"{target} timed out on the unchanged tree"
        seconds = time.time() - start
        if result.returncode != 0:
            return False, f"{target} FAILS on the unchanged tree ({seconds:.0f} s)"
        return True, f"{target} passes on the unchanged tree ({seconds:.0f} s)"


def run_one(row, timeout):
    """Apply one fault to a copy of the tree and run its check; True if caught."""
    with tempfile.TemporaryDirectory(prefix="mutant") as scratch:
        tree = Path(scratch) / "tree"
        copy_tree(tree)
        path = tree / row["file"]
        lines = path.read_text().split("\n")
        number = find_line(lines, row)
        if number is None:
            return False, f"line gone in {row['file']}:{row['line']}, mark it line-gone"
        moved = "" if number == int(row["line"]) - 1 else f", line now {number + 1}"
        lines[number] = row["mutated"]
        path.write_text("\n".join(lines))
        start = time.time()
        if not row["file"].endswith(".lpf"):
            built = subprocess.run(["make", "-C", str(tree), "lint", f"BUILD={scratch}/build"],
                                   capture_output=True, text=True, timeout=timeout)
            if built.returncode != 0:
                return False, "does not build, mark it no-build and draw another"
        try:
            result = subprocess.run(
                ["make", "-C", str(tree), row["check"], f"BUILD={scratch}/build"],
                capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            return False, f"{row['check']} timed out, undecided"
        seconds = time.time() - start
        if result.returncode != 0:
            return True, f"caught by {row['check']} ({seconds:.0f} s{moved})"
        return False, f"MISSED by {row['check']} ({seconds:.0f} s{moved})"


def run(args):
    rows = read_table()
    if not rows:
        sys.exit("run: the fault table is empty")
    selected = [r for r in rows if not args.ids or r["id"] in args.ids]
    active = []
    for row in selected:
        if row["status"] in ("equivalent", "no-build", "line-gone"):
            print(f"fault {row['id']}: {row['status']}, not run")
        else:
            active.append(row)
    # A catch counts only if the check passes without the fault, and every
    # RTL fault is built by lint first.
    targets = sorted({row["check"] for row in active})
    if any(not row["file"].endswith(".lpf") for row in active):
        targets.insert(0, "lint")
    broken = set()
    missed = []

    # The top-level runs take several times longer than any other check, so
    # they start first to shorten the tail of the run.
    def late(check):
        return check != "test-top-quick"

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        clean = {target: pool.submit(run_clean, target, args.timeout)
                 for target in sorted(targets, key=late)}
        futures = {row["id"]: pool.submit(run_one, row, args.timeout)
                   for row in sorted(active, key=lambda row: late(row["check"]))}
        faults = [futures[row["id"]] for row in active]
        for target, future in clean.items():
            passed, message = future.result()
            print(f"check {message}")
            if not passed:
                broken.add(target)
        for row, future in zip(active, faults):
            caught, message = future.result()
            lpf = row["file"].endswith(".lpf")
            if row["check"] in broken or ("lint" in broken and not lpf):
                caught, message = False, "undecided, its check does not pass on the unchanged tree"
            print(f"fault {row['id']}: {message}")
            if not caught:
                missed.append(row["id"])
    print(f"faults: {len(active) - len(missed)} passed, {len(missed)} failed"
          + (f", {len(broken)} checks fail unchanged" if broken else ""))
    sys.exit(1 if missed or broken else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--lines", help="FIRST-LAST, the line range of the files to draw from")
    draw_parser.add_argument("files", nargs="+")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--timeout", type=int, default=1800)
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("ids", nargs="*")
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
