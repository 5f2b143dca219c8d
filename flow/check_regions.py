#!/usr/bin/env python3
# ==========================================================================
# check_regions.py  Placed cells against their floorplan regions
# ==========================================================================

import collections
import json
import re
import sys

# The annealing refinement of nextpnr 0.11 swaps a cell into the old site of
# the cell that it displaces without testing that cell's region, so a few
# cells end outside (238 of 98,033 on seed 2 of 67c0e5d). More than this
# share outside means that the regions were not applied.
ALLOWED = 0.005


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_regions.py PLACED.json REGIONS.json")
    try:
        with open(sys.argv[2]) as handle:
            floorplan = json.load(handle)
        with open(sys.argv[1]) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"check_regions: cannot read the inputs: {error}")
    regions = floorplan.get("regions")
    constrained = floorplan.get("cells")
    if not regions or not constrained:
        sys.exit(f"{sys.argv[2]}: no regions or no constrained cells")
    tiles = {name: {tuple(tile) for tile in region["tiles"]} for name, region in regions.items()}
    margins = {name: {tuple(tile) for tile in region.get("margin", [])} for name, region in regions.items()}

    cells = next(iter(modules.values()))["cells"]

    inside = collections.Counter()
    outside = collections.defaultdict(list)
    for name, unit in constrained.items():
        if unit not in tiles:
            sys.exit(f"{sys.argv[2]}: cell {name} names unknown region {unit}")
        cell = cells.get(name)
        if cell is None:
            sys.exit(f"{sys.argv[1]}: constrained cell {name} is not in the netlist")
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            sys.exit(f"{sys.argv[1]}: cell {name} is not placed")
        tile = (int(match.group(1)), int(match.group(2)))
        logic = cell["type"] in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
        if tile in tiles[unit] or (logic and tile in margins[unit]):
            inside[unit] += 1
        else:
            outside[unit].append((name, tile))

    print(f"{'Region':10s} {'Inside':>7s} {'Outside':>8s}")
    for unit in sorted(tiles):
        print(f"{unit:10s} {inside[unit]:7d} {len(outside[unit]):8d}")
    for unit in sorted(outside):
        for name, tile in outside[unit][:3]:
            print(f"outside {unit}: {name} at X{tile[0]}/Y{tile[1]}")
    missed = sum(len(found) for found in outside.values())
    limit = int(ALLOWED * len(constrained))
    verdict = "FAIL" if missed > limit else "pass"
    print(f"regions: {sum(inside.values())} cells inside, {missed} outside, at most {limit} allowed, {verdict}")
    sys.exit(1 if missed > limit else 0)


if __name__ == "__main__":
    main()
