#!/usr/bin/env python3
# ==========================================================================
# fmax.py  Achieved clock frequencies from a nextpnr report
# ==========================================================================

import argparse
import json
import re
import sys

# nextpnr keeps the period in whole picoseconds, so 133 MHz reads 133.014
TOLERANCE = 1e-3

FREQUENCY = re.compile(r'^FREQUENCY\s+(NET|PORT)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ$', re.IGNORECASE)


def lpf_frequencies(path):
    """Clock name to MHz from the FREQUENCY statements of an LPF file."""
    found = {}
    with open(path) as handle:
        text = "\n".join(re.split(r"#|//", line, maxsplit=1)[0] for line in handle)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement.upper().startswith("FREQUENCY"):
            continue
        match = FREQUENCY.match(statement)
        if not match:
            sys.exit(f"fmax.py: {path}: FREQUENCY statement not understood: {statement}")
        name, value = match.group(2), float(match.group(3))
        if name in found and found[name] != value:
            sys.exit(f"fmax.py: {path}: {name} constrained twice, {found[name]} and {value} MHz")
        found[name] = value
    if not found:
        sys.exit(f"fmax.py: {path}: no FREQUENCY statement")
    return found


def clock_name(key):
    """Report key to clock name: '$glbnet$qspi_sclk$TRELLIS_IO_IN' reads qspi_sclk."""
    if key.startswith("$glbnet$"):
        key = key[len("$glbnet$"):]
    if key.endswith("$TRELLIS_IO_IN"):
        key = key[:-len("$TRELLIS_IO_IN")]
    return key


def main():
    parser = argparse.ArgumentParser(
        description="Judge every clock of a nextpnr report against its named frequency.")
    parser.add_argument("report")
    parser.add_argument("clocks", nargs="+", metavar="CLOCK[=MHZ]",
                        help="every clock that the report must hold; without =MHZ the frequency "
                             "comes from the FREQUENCY statement of --lpf")
    parser.add_argument("--lpf", help="constraint file that gives the frequencies")
    args = parser.parse_args()

    # named clocks
    constraints = lpf_frequencies(args.lpf) if args.lpf else {}
    wanted = {}
    for argument in args.clocks:
        clock, equals, frequency = argument.partition("=")
        if equals:
            try:
                wanted[clock] = float(frequency)
            except ValueError:
                sys.exit(f"fmax.py: {argument}: expected CLOCK=MHZ")
        elif clock in constraints:
            wanted[clock] = constraints[clock]
        else:
            sys.exit(f"fmax.py: {clock}: no frequency given and none in {args.lpf or 'an LPF file'}")

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"fmax.py: {args.report}: {error}")
    fmax = report.get("fmax")
    if not fmax:
        sys.exit(f"{args.report}: no fmax section")

    # report keys by clock name
    figures = {}
    for key, entry in fmax.items():
        name = clock_name(key)
        if name in figures:
            sys.exit(f"fmax.py: {args.report}: two clocks read as {name}")
        figures[name] = entry

    # The report must hold exactly the named clocks, each at its named
    # frequency. nextpnr times a clock whose FREQUENCY line names no net at
    # its default target, and that target is caught here.
    failed = False
    for clock in sorted(set(wanted) - set(figures)):
        print(f"{clock:40s} no figure in the report, {wanted[clock]:.2f} MHz wanted  FAIL")
        failed = True
    for clock, entry in sorted(figures.items()):
        achieved = entry.get("achieved")
        constraint = entry.get("constraint")
        if achieved is None or constraint is None:
            print(f"{clock:40s} no achieved or constrained frequency  FAIL")
            failed = True
            continue
        if clock not in wanted:
            mark = "NOT NAMED"
        elif abs(constraint - wanted[clock]) > TOLERANCE * wanted[clock]:
            mark = f"CONSTRAINED, {wanted[clock]:.2f} wanted"
        elif achieved < constraint:
            mark = "MISSED"
        else:
            mark = "met"
        failed |= mark != "met"
        print(f"{clock:40s} {achieved:8.2f} MHz  target {constraint:7.2f}  {mark}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
