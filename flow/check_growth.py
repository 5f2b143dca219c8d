#!/usr/bin/env python3
# ==========================================================================
# check_growth.py  Unit resources against the release baseline
# ==========================================================================

import argparse
import re
import sys

from unit_usage import count

FIGURES = ["LUT", "FF", "EBR", "MULT"]
HEADER = ["Unit", "LUT", "Flip-flops", "EBR", "MULT"]
TITLE = re.compile(r"^\d+(\.\d+)* Resource Baseline$")


def read_baseline(path):
    """The baseline table of the specification, unit to figures."""
    lines = open(path).read().splitlines()
    starts = [number for number, line in enumerate(lines) if TITLE.match(line)]
    if len(starts) != 1:
        sys.exit(f"{path}: {len(starts)} sections titled Resource Baseline, one expected")

    # The section ends at the next title. Its first simple table has a rule,
    # the header, a rule, the rows and a closing rule.
    end = len(lines)
    for number in range(starts[0] + 2, len(lines) - 1):
        if lines[number].strip() and re.match(r"^[-~=]{3,}$", lines[number + 1]):
            end = number
            break
    rules = [number for number in range(starts[0] + 2, end)
             if re.match(r"^=+( +=+)+$", lines[number])][:3]
    if len(rules) != 3:
        sys.exit(f"{path}: no baseline table in its section")
    header = lines[rules[0] + 1].split()
    if header != HEADER:
        sys.exit(f"{path}: baseline header {header}, expected {HEADER}")

    baseline = {}
    for line in lines[rules[1] + 1:rules[2]]:
        fields = line.split()
        if not fields:
            continue
        unit = fields[0].strip("`")
        try:
            values = [int(field.replace(",", "")) for field in fields[1:]]
        except ValueError:
            values = []
        if len(values) != len(FIGURES) or unit in baseline:
            sys.exit(f"{path}: baseline row not understood: {line.strip()}")
        baseline[unit] = dict(zip(FIGURES, values))
    if not baseline:
        sys.exit(f"{path}: baseline table has no rows")
    return baseline


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("specification")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=1.10, help="largest allowed ratio")
    args = parser.parse_args()

    baseline = read_baseline(args.specification)
    used = count(args.netlist)

    failed = False
    print(f"{'Unit':10s} " + " ".join(f"{figure:>15s}" for figure in FIGURES))
    for unit in list(baseline) + sorted(set(used) - set(baseline)):
        if unit not in baseline:
            print(f"{unit:10s} not in the baseline table  FAIL")
            failed = True
            continue
        cells, marks = [], []
        for figure in FIGURES:
            before = baseline[unit][figure]
            after = used.get(unit, {}).get(figure, 0)
            cells.append(f"{after:>7d} of {before:>5d}")
            # A zero baseline allows no growth at all.
            if after > args.limit * before or (before == 0 and after > 0):
                marks.append(figure)
        failed |= bool(marks)
        verdict = f"FAIL {', '.join(marks)} above {args.limit:.2f} x baseline" if marks else "ok"
        print(f"{unit:10s} " + " ".join(f"{cell:>15s}" for cell in cells) + f"  {verdict}")
    print(f"growth: {'FAIL' if failed else 'pass'}, limit {args.limit:.2f} x baseline")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
