#!/usr/bin/env python3
# ==========================================================================
# crossing_delay.py  Routed delay of sample and tone clock crossings
# ==========================================================================
"""usage: crossing_delay.py REPORT BOUND_NS

Fails unless the nextpnr report has a path in each direction between
sample_clk and tone_clk and every such path is shorter than the bound.
"""

import json
import sys

CLOCKS = ("sample_clk", "tone_clk")


def clock_of(name):
    for clock in CLOCKS:
        if clock in name:
            return clock
    return None


def main():
    path, bound = sys.argv[1], float(sys.argv[2])
    with open(path) as handle:
        report = json.load(handle)
    paths = report.get("critical_paths")
    if not paths:
        sys.exit(f"{path}: no critical_paths section")

    seen = set()
    failed = False
    for entry in paths:
        source, sink = clock_of(entry["from"]), clock_of(entry["to"])
        if source is None or sink is None or source == sink:
            continue
        delay = sum(step["delay"] for step in entry["path"] if step["type"] != "setup")
        first = entry["path"][0]["from"]["cell"]
        last = entry["path"][-1]["to"]["cell"]
        mark = "met" if delay < bound else "MISSED"
        failed |= delay >= bound
        seen.add((source, sink))
        print(f"{source:10s} -> {sink:10s} {delay:6.3f} ns  bound {bound:5.2f}  {mark}  "
              f"{first} -> {last}")

    for direction in ((CLOCKS[0], CLOCKS[1]), (CLOCKS[1], CLOCKS[0])):
        if direction not in seen:
            print(f"{direction[0]} -> {direction[1]}: no path in the report")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
