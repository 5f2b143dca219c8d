# ==========================================================================
# floorplan.py  Multiplier bands of the lane units, nextpnr pre-place
# ==========================================================================

import json
import math
import os

# --------------------------------------------------------------------------
# Units in data-flow order, left to right
# --------------------------------------------------------------------------
# The ADC bank is on the left edge and the link bank on the right, and the
# three multiplier rows span the device. Each unit that uses multipliers
# gets a band of columns holding its own MULT18X18D cells, so that its
# operand registers and adders are placed beside them.
UNITS = [("sync", "sync."), ("fft", "fft."), ("eq", "eq."), ("monitor", "observe.")]

out_path = os.environ.get("FLOORPLAN_OUT", "")

sites = []
x_max = y_max = 0
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    x_max = max(x_max, location.x)
    y_max = max(y_max, location.y)
    if ctx.getBelType(bel) == "MULT18X18D":
        sites.append(location.x)
sites.sort()

# The binding's iterators take one pass, so the cells are listed first.
multipliers = [name for name, cell in list(ctx.cells) if cell.type == "MULT18X18D"]
members = {unit: [name for name in multipliers if name.startswith(prefix)] for unit, prefix in UNITS}
used = sum(len(names) for names in members.values())
others = [name for name in multipliers if not any(name.startswith(prefix) for _, prefix in UNITS)]
if others:
    raise SystemExit(f"floorplan.py: multipliers outside the banded units: {others[:4]}")
if used > len(sites):
    raise SystemExit(f"floorplan.py: {used} multipliers for {len(sites)} sites")

# --------------------------------------------------------------------------
# Bands
# --------------------------------------------------------------------------
# The spare sites are shared in proportion to each unit's count, and a band
# ends at a column boundary, so it may hold a site or two more.
spare = len(sites) - used
bands = {}
start = 0
first_column = 0
for index, (unit, _) in enumerate(UNITS):
    count = len(members[unit])
    share = count + math.floor(spare * count / used)
    end = len(sites) if index == len(UNITS) - 1 else min(len(sites), start + share)
    while end < len(sites) and end > 0 and sites[end] == sites[end - 1]:
        end += 1
    last_column = x_max if index == len(UNITS) - 1 else sites[end - 1]
    held = end - start
    if held < count:
        raise SystemExit(f"floorplan.py: band of {unit} holds {held} sites for {count} multipliers")
    bands[unit] = (first_column, last_column, held, count)
    start = end
    first_column = last_column + 1

for unit, (x0, x1, held, count) in bands.items():
    ctx.createRectangularRegion(unit, x0, 0, x1, y_max)
    for name in members[unit]:
        ctx.constrainCellToRegion(name, unit)
    print(f"floorplan: {unit:8s} columns {x0:3d} to {x1:3d}  {count:3d} multipliers on {held:3d} sites")

if out_path:
    with open(out_path, "w") as handle:
        json.dump({unit: {"x0": x0, "x1": x1, "y0": 0, "y1": y_max, "sites": held, "multipliers": count}
                   for unit, (x0, x1, held, count) in bands.items()}, handle, indent=1)
