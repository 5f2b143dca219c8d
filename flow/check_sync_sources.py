#!/usr/bin/env python3
# ==========================================================================
# check_sync_sources.py  Flip-flop in front of every synchronizer
# ==========================================================================

import json
import sys
from collections import defaultdict

SYNC_SOURCE = "rtl/common/cdc_bit.sv"
FLOPS = {"$dff", "$sdff", "$adff", "$dffe", "$sdffe", "$sdffce", "$adffe", "$aldff", "$aldffe",
         "$dffsr", "$dffsre"}
OR_CELLS = {"$logic_or", "$or", "$reduce_or"}

# Reset views whose input is an OR of reset levels, all held in flip-flops
# of one source clock. An OR of two levels can still glitch when both move
# in opposite directions on one edge, so each one is named here and passes
# only while its input keeps exactly that form.
RESET_VIEWS = {
    "host.bridge.host_end_view": "host_rst or the tone domain's down flag",
    "observe.sample_end_view":   "host_rst or the sample domain's down flag",
    "observe.tone_end_view":     "host_rst or the tone domain's down flag",
}


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, top):
        design = json.load(open(path))
        if top not in design.get("modules", {}):
            sys.exit(f"ERROR {path}: no module {top}")
        module = design["modules"][top]
        self.cells = module["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        if isinstance(bit, int):
                            self.driver[bit] = name
        self.names = defaultdict(list)
        self.wires = {}
        for name, net in module["netnames"].items():
            self.wires[name] = net["bits"]
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names[bit].append(name)

    def clock(self, cell):
        """Name of the clock net of a flip-flop, a top-level name first."""
        bit = self.cells[cell]["connections"]["CLK"][0]
        names = sorted(self.names.get(bit, ["?"]), key=lambda n: ("." in n, len(n), n))
        return names[0]

    def flop_of(self, bit):
        """Flip-flop whose Q drives the bit, with the index of the bit, or None."""
        name = self.driver.get(bit)
        if name is None or self.cells[name]["type"] not in FLOPS:
            return None
        return name, self.cells[name]["connections"]["Q"].index(bit)

    def or_leaves(self, bit, depth=0):
        """Flip-flops under a tree of OR cells, or None if the tree holds anything else."""
        if not isinstance(bit, int) or depth > 8:
            return None
        flop = self.flop_of(bit)
        if flop is not None:
            return [flop[0]]
        name = self.driver.get(bit)
        if name is None or self.cells[name]["type"] not in OR_CELLS:
            return None
        leaves = []
        connections = self.cells[name]["connections"]
        for port in ("A", "B"):
            for input_bit in connections.get(port, []):
                below = self.or_leaves(input_bit, depth + 1)
                if below is None:
                    return None
                leaves += below
        return leaves


def source_text(netlist, cell):
    return netlist.cells[cell].get("attributes", {}).get("src", "?").split("|")[0]


# --------------------------------------------------------------------------
# Synchronizers
# --------------------------------------------------------------------------
def stages(netlist):
    """Stage flip-flops of every cdc_bit instance, by instance path.

    Each instance has a meta and a q stage, found from the nets that the
    flip-flops of cdc_bit.sv drive.
    """
    found = defaultdict(dict)
    for wire, bits in netlist.wires.items():
        path, _, leaf = wire.rpartition(".")
        if leaf not in ("meta", "q") or not path:
            continue
        cells = {netlist.driver.get(bit) for bit in bits if isinstance(bit, int)}
        if any(cell is not None and source_text(netlist, cell).startswith(SYNC_SOURCE)
               for cell in cells):
            found[path][leaf] = bits
    return found


def judge(netlist, path, wires):
    """Lines on one synchronizer and whether it passes."""
    if set(wires) != {"meta", "q"} or len(wires["meta"]) != len(wires["q"]):
        return [f"ERROR {path}: stages {sorted(wires)} not parsed"], False
    destination = None
    sources = set()
    problems = []
    or_trees = []
    for index, (meta_bit, q_bit) in enumerate(zip(wires["meta"], wires["q"])):
        meta = netlist.flop_of(meta_bit)
        second = netlist.flop_of(q_bit)
        if meta is None or second is None:
            return [f"ERROR {path}: bit {index} has a stage that is not a flip-flop"], False
        meta_cell = netlist.cells[meta[0]]
        second_cell = netlist.cells[second[0]]
        if meta_cell["type"] != second_cell["type"] or "EN" in meta_cell["connections"] \
                or second_cell["connections"]["D"][second[1]] != meta_bit:
            return [f"ERROR {path}: bit {index} stages are not a plain two-flop chain"], False
        destination = netlist.clock(meta[0])
        if netlist.clock(second[0]) != destination:
            return [f"ERROR {path}: bit {index} stages on different clocks"], False

        d_bit = meta_cell["connections"]["D"][meta[1]]
        if isinstance(d_bit, str):
            problems.append(f"bit {index} is the constant {d_bit}")
            continue
        source = netlist.flop_of(d_bit)
        if source is not None:
            clock = netlist.clock(source[0])
            if clock == destination:
                problems.append(f"bit {index} comes from a flip-flop of {clock} itself")
            sources.add(clock)
            continue
        driver = netlist.driver.get(d_bit)
        leaves = netlist.or_leaves(d_bit)
        clocks = {netlist.clock(leaf) for leaf in leaves} if leaves else set()
        if path in RESET_VIEWS and leaves and len(clocks) == 1 and destination not in clocks:
            or_trees.append(len(leaves))
            sources |= clocks
            continue
        if driver is None:
            problems.append(f"bit {index} has no driver in the design")
        else:
            problems.append(f"bit {index} from {netlist.cells[driver]['type']} "
                            f"({source_text(netlist, driver)})")

    width = len(wires["meta"])
    origin = ", ".join(sorted(sources)) or "-"
    if problems:
        lines = [f"FAIL  {path:44s} {width:3d}  {destination:10s} from {origin}"]
        return lines + [f"        {text}" for text in problems], False
    note = f"  OR of {max(or_trees)} flip-flops, {RESET_VIEWS[path]}" if or_trees else ""
    return [f"pass  {path:44s} {width:3d}  {destination:10s} from {origin}{note}"], True


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_sync_sources.py NETLIST.json")
    netlist = Netlist(sys.argv[1], "dmt_rx_top")
    found = stages(netlist)
    if not found:
        print(f"ERROR no synchronizer of {SYNC_SOURCE} found")
        sys.exit(1)

    print(f"      {'synchronizer':44s} {'bits':>4s}  {'clock':10s} source")
    failed = 0
    for path in sorted(found):
        lines, ok = judge(netlist, path, found[path])
        print("\n".join(lines))
        failed += not ok
    for path in sorted(set(RESET_VIEWS) - set(found)):
        print(f"ERROR {path}: listed reset view not found")
        failed += 1
    print(f"{len(found)} synchronizers, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
