#!/usr/bin/env python3
# ==========================================================================
# net_loads.py  Nets above a load limit in a yosys netlist
# ==========================================================================

import argparse
import collections
import json
import sys


def top_module(netlist):
    for name, module in netlist["modules"].items():
        if str(module.get("attributes", {}).get("top", "0")).lstrip("0") == "1":
            return name, module
    sys.exit("no top module in the netlist")


def net_names(module):
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            label = f"{name}[{index}]" if len(net["bits"]) > 1 else name
            rank = (net.get("hide_name", 0), len(name))
            if bit not in names or rank < names[bit][0]:
                names[bit] = (rank, label)
    return {bit: label for bit, (_, label) in names.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=int, default=500)
    parser.add_argument("--clock", action="append", default=[])
    args = parser.parse_args()

    with open(args.netlist) as handle:
        name, module = top_module(json.load(handle))

    # input pins on each net bit
    loads = collections.Counter()
    for cell in module["cells"].values():
        directions = cell.get("port_directions")
        if directions is None:
            sys.exit(f"cell of type {cell['type']} without port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                loads.update(bit for bit in bits if isinstance(bit, int))

    names = net_names(module)
    over = [(count, names.get(bit, str(bit))) for bit, count in loads.most_common()
            if count > args.limit and names.get(bit) not in args.clock]
    print(f"{name}: {len(loads)} driven nets, largest {loads.most_common(1)[0][1]} loads")
    for count, label in over:
        print(f"{count:7d}  {label}")
    print(f"{len(over)} nets above {args.limit} loads, clocks {args.clock} left out")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
