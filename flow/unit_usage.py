#!/usr/bin/env python3
# ==========================================================================
# unit_usage.py  Resources per unit from a synthesized netlist
# ==========================================================================

import collections
import json
import sys

# customer estimate per unit: LUT, EBR, MULT
ESTIMATE = {
    "capture": (1500, 0, 0),
    "sync":    (4000, 12, 8),
    "fft":     (16000, 40, 64),
    "split":   (3200, 16, 0),
    "eq":      (10200, 18, 36),
    "pilot":   (7500, 8, 0),
    "link":    (3500, 8, 0),
    "snr":     (3000, 20, 0),
    "host":    (2000, 2, 0),
}

# top-level instance to unit
UNIT = {
    "capture": "capture", "sync": "sync", "fft": "fft", "split": "split",
    "eq": "eq", "pilot": "pilot", "link": "link", "serializer": "link",
    "host": "host", "observe": "snr",
}

# LUT4 equivalents: a carry cell holds two LUTs, a 16x4 RAM four
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 4}


def top_cells(path):
    """Cells of the top module of a synthesized netlist."""
    modules = json.load(open(path)).get("modules", {})
    top = next((name for name, module in modules.items()
                if int(module.get("attributes", {}).get("top", "0"), 2)), None)
    if top is None:
        raise ValueError(f"{path}: no top module in netlist")
    return modules[top]["cells"]


def add_cell(figures, kind):
    figures["LUT"] += LUT_WEIGHT.get(kind, 0)
    figures["FF"] += kind == "TRELLIS_FF"
    figures["EBR"] += kind == "DP16KD"
    figures["MULT"] += kind == "MULT18X18D"


def count(path):
    """LUT, FF, EBR and MULT of each unit of a synthesized netlist."""
    # A flattened cell is named after the net it drives, which starts with
    # the instance path, so a few cells near a boundary land in the top.
    per_unit = collections.defaultdict(collections.Counter)
    for name, cell in top_cells(path).items():
        name = name.lstrip("\\")
        instance = name.split(".", 1)[0] if "." in name else ""
        add_cell(per_unit[UNIT.get(instance, "top")], cell["type"])
    return per_unit


def count_alone(path):
    """LUT, FF, EBR and MULT of a netlist synthesized from one unit."""
    cells = top_cells(path)
    if not cells:
        raise ValueError(f"{path}: no cells in netlist")
    figures = collections.Counter()
    for cell in cells.values():
        add_cell(figures, cell["type"])
    return figures


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_usage.py NETLIST.json")
    try:
        per_unit = count(sys.argv[1])
    except (OSError, ValueError) as error:
        sys.exit(str(error))

    print(f"{'Unit':10s} {'LUT':>7s} {'est.':>7s} {'FF':>7s} {'EBR':>5s} {'est.':>5s} "
          f"{'MULT':>5s} {'est.':>5s}")
    total = collections.Counter()
    for unit in list(ESTIMATE) + ["top"]:
        used = per_unit.get(unit, collections.Counter())
        lut, ebr, mult = ESTIMATE.get(unit, (0, 0, 0))
        total.update(used)
        print(f"{unit:10s} {used['LUT']:7d} {lut:7d} {used['FF']:7d} {used['EBR']:5d} {ebr:5d} "
              f"{used['MULT']:5d} {mult:5d}")
    print(f"{'total':10s} {total['LUT']:7d} {50900:7d} {total['FF']:7d} {total['EBR']:5d} "
          f"{124:5d} {total['MULT']:5d} {108:5d}")


if __name__ == "__main__":
    main()
