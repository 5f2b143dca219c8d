#!/usr/bin/env python3
# ==========================================================================
# high_fanout.py  Nets above a load count in a synthesized netlist
# ==========================================================================
"""List every net of a yosys JSON netlist with more loads than a limit.

A load is a cell input pin. Nets whose every load is a clock pin are
clocks and are left out. The exit status is 1 when the netlist holds no
cell, so a missing or empty netlist is never reported as clean.
"""

import argparse
import json
import sys
from collections import defaultdict

CLOCK_PINS = {"CLK", "CLK0", "CLK1", "CLK2", "CLK3", "CLKI", "CLKA", "CLKB", "WCK", "ECLK", "SCLK",
              "CLKW", "CLKR"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default=None)
    parser.add_argument("--limit", type=int, default=500)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    top = args.top or next(name for name, module in modules.items()
                           if module.get("attributes", {}).get("top"))
    module = modules[top]
    if not module.get("cells"):
        sys.exit(f"high_fanout: no cell in {top}")

    # loads by bit
    loads = defaultdict(int)
    clock_loads = defaultdict(int)
    pins = defaultdict(lambda: defaultdict(int))
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "input":
                continue
            for bit in bits:
                if isinstance(bit, str):
                    continue
                loads[bit] += 1
                pins[bit][port] += 1
                if port in CLOCK_PINS:
                    clock_loads[bit] += 1

    # names by bit, shortest public name first
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, str):
                continue
            hidden = net.get("hide_name", 0)
            key = (hidden, len(name))
            if bit not in names or key < names[bit][0]:
                label = name if len(net["bits"]) == 1 else f"{name}[{net['bits'].index(bit)}]"
                names[bit] = (key, label)

    heavy = [(count, bit) for bit, count in loads.items()
             if count > args.limit and clock_loads[bit] < count]
    print(f"{len(module['cells'])} cells, {len(heavy)} nets above {args.limit} loads, clocks left out")
    for count, bit in sorted(heavy, reverse=True):
        kinds = ", ".join(f"{port} {n}" for port, n in sorted(pins[bit].items(), key=lambda p: -p[1])[:4])
        print(f"{count:6d}  {names.get(bit, ((0, 0), f'bit {bit}'))[1]}  ({kinds})")


if __name__ == "__main__":
    main()
