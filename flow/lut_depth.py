#!/usr/bin/env python3
# ==========================================================================
# lut_depth.py  LUT levels into registers of a synthesized netlist
# ==========================================================================
# usage: flow/lut_depth.py NETLIST TOP REGISTER...

import json
import sys
import threading

COMBINATIONAL = ("LUT4", "PFUMX", "L6MUX21", "CCU2C")


def load(path, top):
    with open(path) as handle:
        module = json.load(handle)["modules"][top]

    # shortest public name of every bit
    names = {}
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                full = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                if bit not in names or len(full) < len(names[bit]):
                    names[bit] = full

    drivers = {}
    flops = []
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_FF":
            flops.append(cell)
        elif cell["type"] in COMBINATIONAL:
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        if isinstance(bit, int):
                            drivers[bit] = cell
    return names, drivers, flops


def main():
    path, top, registers = sys.argv[1], sys.argv[2], sys.argv[3:]
    names, drivers, flops = load(path, top)

    # A PFUMX or L6MUX21 widens the LUT before it and is not a level.
    levels = {}

    def depth(bit):
        if not isinstance(bit, int) or bit not in drivers:
            return 0
        if bit not in levels:
            cell = drivers[bit]
            inputs = [b for port, direction in cell["port_directions"].items()
                      if direction == "input" for b in cell["connections"][port]]
            levels[bit] = max((depth(b) for b in inputs), default=0) + (cell["type"] == "LUT4")
        return levels[bit]

    failed = False
    for register in registers:
        found = []
        for flop in flops:
            name = names.get(flop["connections"]["Q"][0], "")
            if name == register or name.startswith(register + "["):
                found.append(max(depth(b) for b in flop["connections"]["DI"]))
        if not found:
            print(f"{register:32s} not found")
            failed = True
            continue
        spread = ", ".join(f"{found.count(n)} at {n}" for n in sorted(set(found)))
        print(f"{register:32s} {len(found):3d} bits  worst {max(found)}  ({spread})")
    status.append(1 if failed else 0)


status = []

if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    if len(sys.argv) < 4:
        sys.exit("usage: lut_depth.py NETLIST TOP REGISTER...")
    worker = threading.Thread(target=main)
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
