#!/usr/bin/env python3
# ==========================================================================
# fmax.py  Achieved clock frequencies from a nextpnr report
# ==========================================================================

import json
import sys

# nextpnr keeps the period in whole picoseconds, so 133 MHz reads 133.014
TOLERANCE = 1e-3


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: fmax.py REPORT.json [CLOCK=MHZ ...]")
    path = sys.argv[1]
    wanted = {}
    for argument in sys.argv[2:]:
        clock, _, frequency = argument.partition("=")
        try:
            wanted[clock] = float(frequency)
        except ValueError:
            sys.exit(f"fmax.py: {argument}: expected CLOCK=MHZ")

    with open(path) as handle:
        report = json.load(handle)
    fmax = report.get("fmax")
    if not fmax:
        sys.exit(f"{path}: no fmax section")

    # Every clock is judged against the constraint that nextpnr applied to
    # it. When clocks are named, the report must hold exactly those, each
    # at its named frequency, so a clock left at the default is caught.
    failed = False
    for clock in sorted(set(wanted) - set(fmax)):
        print(f"{clock:40s} no figure in the report  FAIL")
        failed = True
    for clock, figures in sorted(fmax.items()):
        achieved = figures.get("achieved")
        constraint = figures.get("constraint")
        if achieved is None or constraint is None:
            print(f"{clock:40s} no achieved or constrained frequency  FAIL")
            failed = True
            continue
        if wanted and clock not in wanted:
            mark = "NOT NAMED"
        elif wanted and abs(constraint - wanted[clock]) > TOLERANCE * wanted[clock]:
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
