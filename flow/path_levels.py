#!/usr/bin/env python3
# ==========================================================================
# path_levels.py  Logic levels of the worst paths in a nextpnr report
# ==========================================================================

import json
import sys


def levels(path):
    """Logic steps, with a carry chain counted once.

    A carry cell that follows another over a routing step of zero delay is
    the same chain, as nextpnr lists every CCU2C half on its own.
    """
    count = 0
    chained = False
    for step in path:
        if step["type"] == "routing":
            chained = step["delay"] == 0.0 and "CCU2" in step["to"].get("cell", "")
        elif step["type"] == "logic":
            if not chained:
                count += 1
            chained = False
    return count


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: path_levels.py REPORT.json")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    paths = report.get("critical_paths")
    if not paths:
        sys.exit(f"{sys.argv[1]}: no critical_paths section")

    shown = 0
    for entry in paths:
        if entry["from"] != entry["to"] or not entry["from"].startswith("posedge"):
            continue
        path = entry["path"]
        total = sum(step["delay"] for step in path)
        hops = [step["delay"] for step in path if step["type"] == "routing"]
        clock = entry["from"].split()[-1].replace("$glbnet$", "")
        first = path[0]["from"].get("cell", "?")
        last = path[-1]["to"].get("cell", "?")
        print(f"{clock:12s} {total:6.2f} ns  {levels(path)} levels  longest hop {max(hops):5.2f} ns"
              f"  {first} -> {last}")
        shown += 1
    if not shown:
        sys.exit(f"{sys.argv[1]}: no path within one clock")


if __name__ == "__main__":
    main()
