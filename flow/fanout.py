#!/usr/bin/env python3
# ==========================================================================
# fanout.py  High-fanout nets of a yosys JSON netlist
# ==========================================================================

import argparse
import json
import sys
from collections import Counter

# ECP5 cell pins that take a clock
CLOCK_PINS = {"CLK", "CLK0", "CLK1", "CLK2", "CLK3", "CLKA", "CLKB", "WCK"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=int, default=500)
    parser.add_argument("--fail", action="store_true", help="exit 1 when a net is listed")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design.get("modules", {}).get(args.top)
    if module is None:
        sys.exit(f"{args.netlist}: no module {args.top}")
    if not module.get("cells"):
        sys.exit(f"{args.netlist}: {args.top} has no cells")

    # loads per bit, counted on cell inputs
    loads = Counter()
    clocked = set()
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    loads[bit] += 1
                    if pin in CLOCK_PINS:
                        clocked.add(bit)
    for port in module.get("ports", {}).values():
        if port["direction"] == "output":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    loads[bit] += 1

    # shortest public name of each bit
    names = {}
    for name, net in module.get("netnames", {}).items():
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            hidden = net.get("hide_name", 0)
            best = names.get(bit)
            if best is None or (best[0], len(best[1])) > (hidden, len(label)):
                names[bit] = (hidden, label)

    rows = [(count, names.get(bit, (1, f"bit {bit}"))[1])
            for bit, count in loads.items()
            if count > args.limit and bit not in clocked]
    for count, name in sorted(rows, reverse=True):
        print(f"{count:7d}  {name}")
    print(f"{len(rows)} nets above {args.limit} loads")
    if args.fail and rows:
        sys.exit(1)


if __name__ == "__main__":
    main()
