#!/usr/bin/env python3
# ==========================================================================
# logic_depth.py  LUT levels between named registers of a netlist
# ==========================================================================

import argparse
import json
import re
import sys

# A LUT4 or a carry chain is one level. PFUMX and L6MUX21 sit in the slice of
# the LUTs they select, as the wide-function muxes, so they add none.
LEVELS = {"LUT4": 1, "CCU2C": 1, "PFUMX": 0, "L6MUX21": 0}
INPUTS = {
    "LUT4":    ["A", "B", "C", "D"],
    "CCU2C":   ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"],
    "PFUMX":   ["ALUT", "BLUT", "C0"],
    "L6MUX21": ["D0", "D1", "SD"],
}
FF_PINS = ["DI", "CE", "LSR", "M"]


def bit_names(module):
    names = {}
    for name, net in module.get("netnames", {}).items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, set()).add(name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--from", dest="source", required=True,
                        help="regular expression on the net names of the launching Q outputs or input ports")
    parser.add_argument("--to", dest="sink", required=True,
                        help="regular expression on the net names of the capturing Q outputs")
    parser.add_argument("--limit", type=int, help="exit 1 above this many levels")
    parser.add_argument("--none", action="store_true", help="exit 1 if any path is found")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design.get("modules", {}).get(args.top)
    if module is None or not module.get("cells"):
        sys.exit(f"{args.netlist}: no cells in module {args.top}")
    names = bit_names(module)
    source = re.compile(args.source)
    sink = re.compile(args.sink)

    # driver of every combinational output bit
    driver = {}
    flops = []
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in LEVELS:
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for bit in bits:
                        driver[bit] = cell
        elif kind == "TRELLIS_FF":
            flops.append((cell_name, cell))

    launch = set()
    for _, cell in flops:
        q = cell["connections"]["Q"][0]
        if any(source.fullmatch(name) for name in names.get(q, ())):
            launch.add(q)
    for name, port in module.get("ports", {}).items():
        if port["direction"] == "input" and source.fullmatch(name):
            launch.update(bit for bit in port["bits"] if isinstance(bit, int))
    if not launch:
        sys.exit(f"no register output or input port matches {args.source}")

    # longest path in levels from a launching bit, None where none reaches
    depth = {}

    def level(bit):
        if bit in launch:
            return 0
        if bit in depth:
            return depth[bit]
        depth[bit] = None
        cell = driver.get(bit)
        if cell is not None:
            reached = []
            for pin in INPUTS[cell["type"]]:
                for b in cell["connections"].get(pin, []):
                    if not isinstance(b, int) or level(b) is None:
                        continue
                    ripple = pin == "CIN" and driver.get(b, {}).get("type") == "CCU2C"
                    reached.append(level(b) + (0 if ripple else LEVELS[cell["type"]]))
            if reached:
                depth[bit] = max(reached)
        return depth[bit]

    sys.setrecursionlimit(100000)
    worst = None
    captured = 0
    for cell_name, cell in flops:
        q = cell["connections"]["Q"][0]
        if not any(sink.fullmatch(name) for name in names.get(q, ())):
            continue
        captured += 1
        for pin in FF_PINS:
            for bit in cell["connections"].get(pin, []):
                if isinstance(bit, int) and level(bit) is not None:
                    if worst is None or level(bit) > worst[0]:
                        worst = (level(bit), cell_name, pin)
    if not captured:
        sys.exit(f"no register output matches {args.sink}")
    if worst is None:
        message = f"no path from {len(launch)} bits of {args.source} to {captured} registers of {args.sink}"
        if args.none:
            print(message)
            return
        sys.exit(message)

    print(f"{args.source} -> {args.sink}: {worst[0]} levels, "
          f"{len(launch)} launching bits, {captured} capturing registers, worst at {worst[1]}.{worst[2]}")
    if args.none:
        print("a path was found where none may be")
        sys.exit(1)
    if args.limit is not None and worst[0] > args.limit:
        print(f"more than {args.limit} levels")
        sys.exit(1)


if __name__ == "__main__":
    main()
