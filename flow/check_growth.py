#!/usr/bin/env python3
# ==========================================================================
# check_growth.py  Unit resources against release 1.0
# ==========================================================================

import argparse
import collections
import os
import re
import sys

from unit_usage import ESTIMATE, UNIT, count, count_alone

FIGURES = ["LUT", "FF", "EBR", "MULT"]
HEADER = ["Unit", "LUT", "Flip-flops", "EBR", "MULT"]
TITLE = re.compile(r"^\d+(\.\d+)* Resource Baseline$")

# Netlists synthesized alone, one per top-level instance, and the top
# level itself with every unit as a black box
PARTS = sorted(UNIT) + ["top"]
UNITS = list(ESTIMATE) + ["top"]


def read_tables(path):
    """The two baseline tables of the specification, units alone first."""
    lines = open(path).read().splitlines()
    starts = [number for number, line in enumerate(lines) if TITLE.match(line)]
    if len(starts) != 1:
        sys.exit(f"{path}: {len(starts)} sections titled Resource Baseline, one expected")

    # The section ends at the next title. A simple table has a rule, the
    # header, a rule, the rows and a closing rule.
    end = len(lines)
    for number in range(starts[0] + 2, len(lines) - 1):
        if lines[number].strip() and re.match(r"^[-~=]{3,}$", lines[number + 1]):
            end = number
            break
    rules = [number for number in range(starts[0] + 2, end)
             if re.match(r"^=+( +=+)+$", lines[number])]
    if len(rules) != 6:
        sys.exit(f"{path}: {len(rules) // 3} baseline tables in their section, two expected")

    tables = []
    for first in (0, 3):
        header = lines[rules[first] + 1].split()
        if header != HEADER or rules[first + 1] != rules[first] + 2:
            sys.exit(f"{path}: baseline header {header}, expected {HEADER}")
        table = {}
        for line in lines[rules[first + 1] + 1:rules[first + 2]]:
            fields = line.split()
            if not fields:
                continue
            unit = fields[0].strip("`")
            try:
                values = [int(field.replace(",", "")) for field in fields[1:]]
            except ValueError:
                values = []
            if len(values) != len(FIGURES) or unit in table:
                sys.exit(f"{path}: baseline row not understood: {line.strip()}")
            table[unit] = dict(zip(FIGURES, values))
        if not table:
            sys.exit(f"{path}: baseline table has no rows")
        tables.append(table)

    for table in tables:
        if sorted(table) != sorted(UNITS):
            sys.exit(f"{path}: baseline table lists {', '.join(table)}, expected {', '.join(UNITS)}")
    return tables


def read_alone(folder):
    """Figures of each unit synthesized alone, and the faults met."""
    per_unit = collections.defaultdict(collections.Counter)
    faults = collections.defaultdict(list)
    for part in PARTS:
        unit = UNIT.get(part, "top")
        try:
            per_unit[unit].update(count_alone(f"{folder}/{part}.json"))
        except (OSError, ValueError, KeyError, AttributeError) as error:
            faults[unit].append(f"{part}: {error}")

    # A part synthesized for no unit would be a black box in the top level
    # and counted nowhere.
    if os.path.isdir(folder):
        for name in sorted(os.listdir(folder)):
            if name.endswith(".json") and name[:-5] not in PARTS:
                faults["top"].append(f"{name[:-5]}: of no unit")
    return per_unit, faults


def grown(after, before, limit):
    """Figures above the limit. A zero baseline allows no growth at all."""
    return [figure for figure in FIGURES
            if after[figure] > limit * before[figure] or (before[figure] == 0 and after[figure] > 0)]


def cells(after, before):
    return " ".join(f"{after[figure]:>7,d} of {before[figure]:>6,d}" for figure in FIGURES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("specification")
    parser.add_argument("netlist", help="whole lane, for the count by name")
    parser.add_argument("release", help="folder of the units of release 1.0 synthesized alone")
    parser.add_argument("current", help="folder of the units under test synthesized alone")
    parser.add_argument("--limit", type=float, default=1.10, help="largest allowed ratio")
    args = parser.parse_args()

    alone_table, name_table = read_tables(args.specification)
    release, release_faults = read_alone(args.release)
    current, current_faults = read_alone(args.current)
    try:
        by_name, name_fault = count(args.netlist), None
    except (OSError, ValueError, KeyError, AttributeError) as error:
        by_name, name_fault = {}, str(error)

    alone_failed, name_failed = [], []
    print(f"{'Unit':8s} {'Measure':8s} " + " ".join(f"{figure:>17s}" for figure in FIGURES))
    for unit in UNITS:
        # Units alone, against release 1.0 synthesized alone in this run
        faults = [f"release 1.0 {fault}" for fault in release_faults[unit]] + \
                 [f"under test {fault}" for fault in current_faults[unit]]
        if faults:
            row, marks = "", faults
        else:
            row = cells(current[unit], release[unit])
            over = grown(current[unit], release[unit], args.limit)
            marks = [f"{', '.join(over)} above {args.limit:.2f} x release 1.0"] if over else []
            differ = [f"{figure} {alone_table[unit][figure]:,d}" for figure in FIGURES
                      if release[unit][figure] != alone_table[unit][figure]]
            if differ:
                marks.append(f"release 1.0 differs from its table ({', '.join(differ)})")
        if marks:
            alone_failed.append(unit)
        print(f"{unit:8s} {'alone':8s} {row:71s}  {'FAIL ' + '; '.join(marks) if marks else 'ok'}")

        # Count by name, against its own table, printed only
        if name_fault:
            row, marks = "", ["no count"]
        else:
            used = collections.Counter(by_name.get(unit, {}))
            row = cells(used, name_table[unit])
            over = grown(used, name_table[unit], args.limit)
            marks = [f"{', '.join(over)} above {args.limit:.2f} x baseline"] if over else []
        if marks:
            name_failed.append(unit)
        print(f"{'':8s} {'by name':8s} {row:71s}  {'FAIL ' + '; '.join(marks) if marks else 'ok'}")

    if name_fault:
        print(f"count by name: {name_fault}")
    print(f"units alone: {'FAIL ' + ', '.join(alone_failed) if alone_failed else 'pass'}, "
          f"limit {args.limit:.2f} x release 1.0")
    print(f"count by name: {'FAIL ' + ', '.join(name_failed) if name_failed else 'pass'}, "
          f"limit {args.limit:.2f} x baseline, not part of the verdict")

    # A count by name that cannot be made fails the check as well.
    failed = bool(alone_failed) or bool(name_fault)
    print(f"growth: {'FAIL' if failed else 'pass'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
