#!/usr/bin/env python3
# ==========================================================================
# fmax.py  Achieved clock frequencies from a nextpnr report
# ==========================================================================

import json
import sys


def main():
    path = sys.argv[1]
    target = float(sys.argv[2]) if len(sys.argv) > 2 else None
    with open(path) as handle:
        report = json.load(handle)
    fmax = report.get("fmax")
    if not fmax:
        sys.exit(f"{path}: no fmax section")
    failed = False
    for clock, figures in sorted(fmax.items()):
        achieved = figures["achieved"]
        wanted = figures.get("constraint", target)
        mark = "met" if achieved >= wanted else "MISSED"
        failed |= achieved < wanted
        print(f"{clock:40s} {achieved:8.2f} MHz  target {wanted:7.2f}  {mark}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
