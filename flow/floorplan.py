# ==========================================================================
# floorplan.py  Unit regions of the lane, nextpnr pre-place script
# ==========================================================================

import importlib.util
import json
import os
import re

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------
# Router2 diverged on all four seeds of a1a9d3b with the regions at 0.75
# and on seeds 1 and 2 of 703612b at 0.76, so the script fails above 0.75
# instead of handing a fuller floorplan to the router.
DENSITY_LIMIT = float(os.environ.get("FLOORPLAN_DENSITY", "0.75"))
DENSITY_FLOOR = 0.55
HOST_DENSITY  = 0.55
# The sync band carried the most overuse per tile of the device on every
# diverging route of 703612b (0.43 a tile in its control rows, at most 0.17
# elsewhere), so it is sized at a lower density. At 0.67 the control of
# 2be4048 needed one more column, every other region rose from 0.71 to
# 0.74, and router2 diverged on three seeds. At 0.69 the rest of the unit
# filled 69 % of its rows and router2 diverged there. At 0.68 the control
# of the present netlist fits the rows above the capture strip of release
# 2.4 and the rest keeps its fill.
SYNC_DENSITY  = float(os.environ.get("FLOORPLAN_SYNC_DENSITY", "0.68"))
HOST_ROWS     = 16
MARGIN = int(os.environ.get("FLOORPLAN_MARGIN", "6"))
CONTROL_RISE = 12
out_path = os.environ.get("FLOORPLAN_OUT", "")

# --------------------------------------------------------------------------
# Units by hierarchical name
# --------------------------------------------------------------------------
# nextpnr runs this script with the repository root as the working folder
# and sets no __file__ in some versions, and the script's folder is not on
# sys.path, so the shared unit table is loaded by its path.
here = os.path.dirname(os.path.abspath(globals().get("__file__") or os.path.join("flow", "floorplan.py")))
table = os.path.join(here, "unit_names.py")
if not os.path.isfile(table):
    raise SystemExit(f"floorplan.py: {table} not found, run nextpnr from the repository root")
spec = importlib.util.spec_from_file_location("unit_names", table)
unit_names = importlib.util.module_from_spec(spec)
spec.loader.exec_module(unit_names)
print(f"floorplan: unit table {table}")

# Cells outside the named instances (top-level crossings and reset copies,
# clock buffers, I/O) stay unconstrained. The monitor's snapshot store
# records raw samples, so it has a region of its own beside the sync unit,
# apart from the SNR and PRBS logic that reads the equalizer.
cells = {name: cell for name, cell in list(ctx.cells)}
unit = {name: unit_names.unit_of(name) for name in cells}

# --------------------------------------------------------------------------
# Packed clusters
# --------------------------------------------------------------------------
# Every cell of a cluster must share one region: carry chains (FCO to FCI),
# wide multiplexers (F to F1, OFX to FXA and FXB), distributed RAMs and a
# flip-flop with the LUT on its DI input, which the packer pairs wherever
# it can. The packer adds two unconnected RAMW_BLOCK cells to each
# distributed RAM, so those are joined by name. A cluster takes the unit
# of most of its named cells, because yosys names a merged cell after one
# of the instances that share it.
parent = {name: name for name in cells}


def find(name):
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


def join(first, second):
    first, second = find(first), find(second)
    if first != second:
        parent[second] = first


for name in cells:
    match = re.match(r"(.*)\$(DPRAM_COMB\d|RAMW_BLOCK\d|RAMW_SLICE)$", name)
    if match and match.group(1) + "$DPRAM_COMB0" in cells:
        join(match.group(1) + "$DPRAM_COMB0", name)

carry = set()
feeds = {}
for name, net in list(ctx.nets):
    driver = net.driver.cell
    if driver is None or driver.type != "TRELLIS_COMB":
        continue
    port = net.driver.port
    users = list(net.users)
    feeds.setdefault(driver.name, set()).update(user.cell.name for user in users)
    for user in users:
        if (port, user.port) in (("FCO", "FCI"), ("F", "F1"), ("OFX", "FXA"), ("OFX", "FXB"), ("F", "DI")):
            join(driver.name, user.cell.name)
        if (port, user.port) == ("FCO", "FCI"):
            carry.update((driver.name, user.cell.name))

votes = {}
for name in cells:
    if unit[name] is not None:
        tally = votes.setdefault(find(name), {})
        tally[unit[name]] = tally.get(unit[name], 0) + 1
cluster_unit = {root: max(sorted(tally), key=tally.get) for root, tally in votes.items()}
for name in cells:
    unit[name] = cluster_unit.get(find(name))

# The monitor's own control of the snapshot store runs on the sample clock
# and its host registers on host_clk, under names that do not tell them
# apart. A monitor cluster goes with the store when its flip-flops, or the
# flip-flops that its LUTs feed, run only on the store's clock.
clock_of = {}
for name, cell in cells.items():
    if cell.type == "TRELLIS_FF":
        for port, value in cell.ports:
            if port == "CLK" and value.net is not None:
                clock_of.setdefault(find(name), set()).add(value.net.name)
store_clocks = {}
for name in cells:
    if unit[name] == "snapshot" and find(name) in clock_of:
        for clock in clock_of[find(name)]:
            store_clocks[clock] = store_clocks.get(clock, 0) + 1
store_clock = max(store_clocks, key=store_clocks.get)
# The clocks are carried back through the LUTs until nothing changes,
# because the store's address compare is six LUT levels deep.
changed = True
while changed:
    changed = False
    for name, users in feeds.items():
        if unit[name] == "monitor" and find(name) not in clock_of:
            reached = set().union(*(clock_of.get(find(user), set()) for user in users))
            if reached:
                clock_of[find(name)] = reached
                changed = True
for name in cells:
    if unit[name] == "monitor" and clock_of.get(find(name)) == {store_clock}:
        unit[name] = "snapshot"

# A cluster whose flip-flops run on a clock that clocks few of its unit's
# flip-flops is left to the placer. Such cells carry the unit's name only
# because they drive its nets, and in a region full of another clock's
# slices the legaliser finds no slice for them.
clocks = {}
for name, cell in cells.items():
    if cell.type == "TRELLIS_FF" and unit[name] is not None:
        clocks[name] = None
        for port, value in cell.ports:
            if port == "CLK" and value.net is not None:
                clocks[name] = value.net.name
per_unit = {}
for name, clock in clocks.items():
    tally = per_unit.setdefault(unit[name], {})
    tally[clock] = tally.get(clock, 0) + 1
foreign = {find(name) for name, clock in clocks.items()
           if per_unit[unit[name]][clock] < 0.05 * sum(per_unit[unit[name]].values())}
for name in cells:
    if find(name) in foreign:
        unit[name] = None

# --------------------------------------------------------------------------
# Unit demand
# --------------------------------------------------------------------------
# The LUT count includes the two RAMW_BLOCK cells that the packer puts on
# the LUTs of each distributed RAM's write slice.
demand = {}
for name, cell in cells.items():
    if unit[name] is None:
        continue
    figures = demand.setdefault(unit[name], {"lut": 0, "ff": 0, "mult": 0, "ebr": 0})
    figures["lut"] += cell.type == "TRELLIS_COMB"
    figures["ff"] += cell.type == "TRELLIS_FF"
    figures["mult"] += cell.type == "MULT18X18D"
    figures["ebr"] += cell.type == "DP16KD"

# A carry chain runs along one row, eight LUTs a tile, so a region must be
# as wide as the longest chain of its unit.
chain = {}
for name in carry:
    chain[find(name)] = chain.get(find(name), 0) + 1
min_width = {}
for name in carry:
    if unit[name] in demand:
        min_width[unit[name]] = max(min_width.get(unit[name], 1), -(-chain[find(name)] // 8))

pipes = sorted(name for name in demand if name.startswith("fft.pipe"))
lanes = sorted(name for name in demand if name.startswith("eq.lane"))
for needed in ("capture", "capture.check", "sync", "sync.control", "snapshot", "fft", "split", "pilot", "eq", "monitor", "link", "host"):
    if needed not in demand:
        raise SystemExit(f"floorplan.py: no cell of unit {needed} in the netlist")
if len(pipes) != 4 or len(lanes) != 6:
    raise SystemExit(f"floorplan.py: {len(pipes)} FFT pipelines and {len(lanes)} equalizer lanes, expected 4 and 6")

# --------------------------------------------------------------------------
# Device grid
# --------------------------------------------------------------------------
KEYS = ("lut", "mult", "ebr")
sites = {}
bels_at = {}
block_starts = set()
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "MULT18X18D", "ALU54B", "DP16KD"):
        continue
    location = ctx.getBelLocation(bel)
    tile = (location.x, location.y)
    bels_at.setdefault(tile, []).append(bel)
    count = sites.setdefault(tile, {key: 0 for key in KEYS})
    count["lut"] += kind == "TRELLIS_COMB"
    count["mult"] += kind == "MULT18X18D"
    count["ebr"] += kind == "DP16KD"
    if kind == "MULT18X18D" and location.z == 0:
        block_starts.add(location.x)
columns = sorted({x for x, _ in sites})
rows = sorted({y for _, y in sites})
x_low, x_high, y_low, y_high = columns[0], columns[-1], rows[0], rows[-1]
mult_rows = sorted({y for (x, y), count in sites.items() if count["mult"]})

# --------------------------------------------------------------------------
# Pin positions
# --------------------------------------------------------------------------
# The packer marks every I/O buffer with the site that the LPF gives it,
# and binds it only at placement.
pins = {}
for name, cell in cells.items():
    if cell.type != "TRELLIS_IO" or "BEL" not in cell.attrs:
        continue
    site = re.match(r"X(\d+)/Y(\d+)/", str(cell.attrs["BEL"]))
    if site:
        pins[name.replace("$tr_io", "")] = (int(site.group(1)), int(site.group(2)))


def pin_span(pattern):
    found = [position for port, position in pins.items() if re.match(pattern, port)]
    if not found:
        raise SystemExit(f"floorplan.py: no placed I/O buffer matches {pattern}")
    return found


adc_rows = [row for _, row in pin_span(r"adc_(data|dco|fco)")]
link_rows = [row for _, row in pin_span(r"link_")]
host_columns = [column for column, _ in pin_span(r"qspi_")]

# --------------------------------------------------------------------------
# Region arithmetic
# --------------------------------------------------------------------------
# Block RAMs that the placer may put at any free site. The strips at the
# pins hold none, and the split and the snapshot store need far more block
# RAM rows than their logic would span.
FREE_EBR = ("capture", "link", "host", "split", "snapshot")

owner = {}
prefix = {}


def rebuild():
    """Prefix sums of the unclaimed sites, so that a rectangle sums at once."""
    for key in KEYS:
        table = [[0] * (y_high + 2) for _ in range(x_high + 2)]
        for x in range(x_high + 1):
            for y in range(y_high + 1):
                free = sites[(x, y)][key] if (x, y) in sites and (x, y) not in owner else 0
                table[x + 1][y + 1] = free + table[x][y + 1] + table[x + 1][y] - table[x][y]
        prefix[key] = table


def capacity(x0, x1, y0, y1):
    x0, y0 = max(x0, 0), max(y0, 0)
    x1, y1 = min(x1, x_high), min(y1, y_high)
    if x1 < x0 or y1 < y0:
        return {key: 0 for key in KEYS}
    return {key: prefix[key][x1 + 1][y1 + 1] - prefix[key][x0][y1 + 1] - prefix[key][x1 + 1][y0]
            + prefix[key][x0][y0] for key in KEYS}


def need(names, density, share=None):
    """Sites that names need. share adds a part of a unit spread over them."""
    # Multipliers are not counted. They are held to the DSP bands below,
    # whose columns do not follow the regions, and counting them against a
    # region's own columns raised the density of every region from 0.71 to
    # 0.76 on the netlist of 703612b, only because the monitor's last eight
    # columns hold six multiplier sites and not twelve.
    total = {"lut": 0.0, "mult": 0.0, "ebr": 0.0}
    parts = [(name, 1.0) for name in names] + ([share] if share else [])
    for name, part in parts:
        figures = demand[name]
        total["lut"] += part * max(figures["lut"], figures["ff"]) / density
        if name not in FREE_EBR:
            total["ebr"] += part * figures["ebr"]
    return total


def fits(have, want):
    return all(have[key] >= want[key] for key in KEYS)


def claim(name, x0, x1, y0, y1, logic_only=False):
    for x in range(x0, x1 + 1):
        for y in range(y0, y1 + 1):
            if (x, y) in sites and (x, y) not in owner and not (logic_only and sites[(x, y)]["lut"] == 0):
                owner[(x, y)] = name
    rebuild()


def grow(test, start, limit):
    """First value from start to limit at which test passes, or None."""
    for value in range(start, limit + 1):
        if test(value):
            return value
    return None


def side_by_side(names, shared, x0, x1, y0, y1, density, parts=None):
    """Cut columns x0..x1 into one column range per name, left to right.

    parts gives the share of the shared logic that each name is sized
    for, an equal share by default.
    """
    parts = parts or {name: 1.0 / len(names) for name in names}
    cuts = []
    start = x0
    for index, name in enumerate(names):
        want = need([name], density, (shared, parts.get(name, 0.0)) if shared else None)
        width = max(min_width.get(name, 1), min_width.get(shared, 1))
        if index == len(names) - 1:
            end = x1
        else:
            end = grow(lambda edge: fits(capacity(start, edge, y0, y1), want), start + width - 1, x1)
            if end is None:
                return None
        if end - start + 1 < width or not fits(capacity(start, end, y0, y1), want):
            return None
        cuts.append((name, start, end, y0, y1))
        start = end + 1
    return cuts


def band(tiers, x0, density):
    """Narrowest band from x0 holding its tiers, top to bottom.

    tiers is a list of (names, shared, bottom row, parts); the last tier
    runs to the bottom of the device.
    """
    def attempt(x1):
        boxes = []
        top = y_low
        for names, shared, bottom, parts in tiers:
            cuts = side_by_side(names, shared, x0, x1, top, bottom, density, parts)
            if cuts is None:
                return None
            boxes += cuts
            top = bottom + 1
        return boxes

    for x1 in range(x0, x_high + 1):
        boxes = attempt(x1)
        if boxes:
            return x1, boxes
    return None


def split_band(name, control, x0, density, bottom_limit):
    """Narrowest band from x0 with control in the rows just above bottom_limit.

    The control rows are as few as hold the control at the density, and
    the unit's other cells take the rows above and below.
    """
    width = max(min_width.get(name, 1), min_width.get(control, 1))
    for x1 in range(x0 + width - 1, x_high + 1):
        want = need([control], density)

        def rows_from(height):
            top = max(y_low, bottom_limit - height + 1)
            return top, top + height - 1

        height = grow(lambda height: fits(capacity(x0, x1, *rows_from(height)), want), 1, y_high - y_low + 1)
        if height is None:
            continue
        def outer_of(height):
            top, bottom = rows_from(height)
            whole, inner = capacity(x0, x1, y_low, y_high), capacity(x0, x1, top, bottom)
            outer = {key: whole[key] - inner[key] for key in KEYS}
            return outer, inner

        outer, inner = outer_of(height)
        if not fits(outer, need([name], density)):
            continue

        # The control holds the unit's decisions, whose fan-out to the
        # schedule registers is the sample clock's critical path, so it
        # takes rows from the rest of the unit while its fill is the
        # higher of the two and the rest still fits.
        while height < bottom_limit - y_low + 1:
            wider_outer, wider_inner = outer_of(height + 1)
            control_fill = want["lut"] / max(inner["lut"], 1)
            rest_fill = need([name], density)["lut"] / max(outer["lut"], 1)
            if control_fill <= rest_fill or not fits(wider_outer, need([name], density)):
                break
            height, outer, inner = height + 1, wider_outer, wider_inner
        top, bottom = rows_from(height)
        return x1, [(control, x0, x1, top, bottom), (name, x0, x1, y_low, top - 1), (name, x0, x1, bottom + 1, y_high)]
    return None


def plan(density):
    owner.clear()
    rebuild()

    # Strips at the pins: capture at the ADC bank on the left edge, link at
    # the output bank on the right edge, the host port under its bank on
    # the top edge above the first multiplier row. The strips take logic
    # tiles only, so that every block RAM and multiplier site stays with
    # the bands.
    top, bottom = min(adc_rows), max(adc_rows)
    want = need(["capture", "capture.check"], density)
    edge = grow(lambda x1: fits(capacity(x_low, x1, top, bottom), want), x_low, x_high)
    if edge is None:
        return None
    claim("capture", x_low, edge, top, bottom, logic_only=True)

    top, bottom = min(link_rows), max(link_rows)
    want = need(["link"], density)
    edge = grow(lambda x0: fits(capacity(x_high - x0, x_high, top, bottom), want), 0, x_high - x_low)
    if edge is None:
        return None
    claim("link", x_high - edge, x_high, top, bottom, logic_only=True)

    # The strip is HOST_ROWS deep, across the first multiplier row. Eight
    # rows deep, above that row, it ran over 46 columns, and its right end
    # held the overuse that router2 could not clear on the netlist of
    # 1ae2feb (the link counter read decode and the bus into the monitor).
    host_bottom = y_low + HOST_ROWS - 1
    centre = round(sum(host_columns) / len(host_columns))
    # Every unit's read words and status meet in the host strip. At the
    # density of the other regions its tiles carried the most overuse per
    # tile of the device on the netlist of 084a70b, and router2 diverged.
    # The strip is centred on the pins as wide as the other regions'
    # density needs, and the columns that the lower density adds go to
    # its left, over the FFT pipelines. Widened to both sides it took the
    # top rows of equalizer lanes 3 and 4, and on the netlist of 1ae2feb
    # those lanes and the strip over them held 56 % of the overuse.
    half = grow(lambda half: fits(capacity(centre - half, centre + half, y_low, host_bottom),
                                  need(["host"], density)), 0, x_high)
    if half is None:
        return None
    want = need(["host"], min(density, HOST_DENSITY))
    left = grow(lambda left: fits(capacity(centre - left, centre + half, y_low, host_bottom), want), half, x_high)
    if left is None:
        return None
    claim("host", centre - left, centre + half, y_low, host_bottom, logic_only=True)

    # Bands along the data flow. The FFT pipelines take the rows down to the
    # last multiplier row, with the snapshot store, the split and the pilot
    # estimate under them. The sync unit and the equalizer lanes run the
    # full height, and the monitor takes the columns that are left.
    #
    # The equalizer's shared logic is held to the lower rows of lanes 0 to 2
    # (below), so each of those lanes is sized for a third of it spread at
    # the same fill over its whole height.
    control_rows = y_high - (mult_rows[-1] + 1 - CONTROL_RISE) + 1
    control_parts = {name: (y_high - host_bottom) / control_rows / 3 for name in lanes[:3]}

    # The sync unit's state machine, schedule and search are held to the
    # rows of its band just above the capture strip. Over the full height
    # the placer spread them along the correlator, and one decode of the
    # state took a 4.2 ns hop over 25 rows on grade 7. Centred on the
    # device, the rows wrapped round the capture strip, the routing there
    # was the most congested of the device, and on the netlist of 3569dd9
    # the control spilled below the strip's top with hops of 40 rows.
    layout = [
        ("sync", None),
        ("fft", [(pipes, "fft", mult_rows[-1], None), (["snapshot", "split", "pilot"], None, y_high, None)]),
        ("eq", [(lanes, "eq", y_high, control_parts)]),
    ]
    bands = []
    x0 = x_low
    for name, tiers in layout:
        found = (split_band("sync", "sync.control", x0, min(density, SYNC_DENSITY), min(adc_rows) - 1) if tiers is None
                 else band(tiers, x0, density))
        if found is None:
            return None
        x1, boxes = found
        for box in boxes:
            claim(*box)
        bands.append((name, x0, x1))
        x0 = x1 + 1
    if x0 > x_high or not fits(capacity(x0, x_high, y_low, y_high), need(["monitor"], density)):
        return None
    claim("monitor", x0, x_high, y_low, y_high)
    bands.append(("monitor", x0, x_high))
    return bands


# The target is the lowest density at which every unit fits, so that the
# columns left over are spread over every region and not handed to the
# last band alone.
density = DENSITY_FLOOR
bands = plan(density)
while bands is None and density < DENSITY_LIMIT:
    density = round(density + 0.01, 2)
    bands = plan(density)
if bands is None:
    raise SystemExit(f"floorplan.py: the units do not fit at {DENSITY_LIMIT:.0%} of the LUT sites of each region")

# The shared logic of the FFT may use any tile of its pipelines. That of
# the equalizer is held to the lower rows of the first three lanes,
# because its issue control closes the tone_clk loop from the split's
# pair_ready through the estimate handshake to the pilot FIFO. Spread over
# all six lanes it put a 4.3 ns hop into that loop, and over the full
# height of three lanes it crowded the host strip above them.
tiles = {}
for tile, name in owner.items():
    tiles.setdefault(name, []).append(tile)
tiles["fft"] = [tile for name in pipes for tile in tiles[name]]

# The pattern checker takes the capture rows below the sync control, which
# ends above the capture strip, so that no checker cell lies in a row of
# the control.
control_bottom = max(y for _, y in tiles["sync.control"])
tiles["capture.check"] = [(x, y) for x, y in tiles["capture"] if y > control_bottom]
check_sites = sum(sites[tile]["lut"] for tile in tiles["capture.check"])
if check_sites < need(["capture.check"], density)["lut"]:
    raise SystemExit(f"floorplan.py: {check_sites} LUT sites of the capture below row {control_bottom} "
                     f"do not hold the pattern checker")


def control_fill(top):
    """Cells and LUT sites of the rows of lanes 0 to 2 from top down.

    The rows also hold the lanes' own cells, each lane counted in
    proportion to the share of its LUT sites in those rows.
    """
    counts = {"eq": max(demand["eq"]["lut"], demand["eq"]["ff"])}
    held = 0
    for name in lanes[:3]:
        inside = sum(sites[(x, y)]["lut"] for x, y in tiles[name] if y >= top)
        whole = sum(sites[tile]["lut"] for tile in tiles[name])
        counts[name] = max(demand[name]["lut"], demand[name]["ff"]) * inside / whole
        held += inside
    return counts, held


# The control rows start twelve rows above the pilot estimate and grow
# upwards, one row at a time, until they are filled to no more than the
# density limit.
lane_top = max(min(y for _, y in tiles[name]) for name in lanes[:3])
control_top = min(y for _, y in tiles["pilot"]) - CONTROL_RISE
while True:
    control_cells, control_sites = control_fill(control_top)
    fill = sum(control_cells.values()) / control_sites
    if fill <= DENSITY_LIMIT or control_top <= lane_top:
        break
    control_top -= 1
print(f"floorplan: equalizer control rows {control_top} to {y_high}, "
      + " + ".join(f"{name} {count:.0f}" for name, count in control_cells.items())
      + f" = {sum(control_cells.values()):.0f} cells on {control_sites} LUT sites, {fill:.1%}")
if fill > DENSITY_LIMIT:
    raise SystemExit(f"floorplan.py: the equalizer control rows {control_top} to {y_high} are filled to "
                     f"{fill:.1%}, above {DENSITY_LIMIT:.0%} of their LUT sites")
tiles["eq"] = [(x, y) for name in lanes[:3] for x, y in tiles[name] if y >= control_top]

# --------------------------------------------------------------------------
# Regions
# --------------------------------------------------------------------------
# Multipliers keep the bands of columns of the earlier floorplan, and block
# RAMs are left to the placer. A swap in the annealing moves the cell that
# it displaces without testing that cell's region, so a multiplier or
# block RAM pushed onto a site of another region may find no site of its
# own within reach, and the annealing then stalls. The bands never overlap
# and hold every multiplier, so no swap can push one out. Block RAM pools
# of the same kind, with every RAM constrained, held the static placer's
# strict legalizer for more than ten minutes on all four seeds.
BANDS = [("sync", "sync."), ("fft", "fft."), ("eq", "eq."), ("monitor", "observe.")]
mult_sites = sorted(x for (x, _), count in sites.items() for _ in range(count["mult"]))
multipliers = [name for name, cell in cells.items() if cell.type == "MULT18X18D"]
band_members = {band: [name for name in multipliers if name.startswith(prefix)] for band, prefix in BANDS}
used = sum(len(names) for names in band_members.values())
if used != len(multipliers):
    raise SystemExit("floorplan.py: multipliers outside the banded units")

# A band holds whole DSP blocks, because the four multipliers of a block
# share its clock, clock enable and reset selection. With a block split
# between two bands an equalizer multiplier was timed on the sample_clk of
# an FFT multiplier beside it. Each band takes the fewest blocks that hold
# its multipliers, and the blocks left over go to the bands with the
# largest remainders of a share in proportion to their counts.
blocks = sorted(block_starts)
block_sites = [sum(1 for x in mult_sites if max(b for b in blocks if b <= x) == start) for start in blocks]
taken = []
for band, _ in BANDS:
    count, held, number = len(band_members[band]), 0, 0
    while held < count:
        held += block_sites[sum(taken) + number]
        number += 1
    taken.append(number)
spare_blocks = len(blocks) - sum(taken)
if spare_blocks < 0:
    raise SystemExit("floorplan.py: the DSP blocks do not hold every band")
shares = [spare_blocks * len(band_members[band]) / used for band, _ in BANDS]
for index in sorted(range(len(BANDS)), key=lambda i: shares[i] - int(shares[i]), reverse=True):
    taken[index] += int(shares[index])
for index in sorted(range(len(BANDS)), key=lambda i: shares[i] - int(shares[i]), reverse=True):
    if sum(taken) < len(blocks):
        taken[index] += 1

mult_bands = {}
first_block = 0
first_column = 0
for index, (band, _) in enumerate(BANDS):
    last_block = first_block + taken[index] - 1
    last_column = x_high if index == len(BANDS) - 1 else blocks[last_block + 1] - 1
    held = sum(block_sites[first_block:last_block + 1])
    count = len(band_members[band])
    mult_bands[band] = (first_column, last_column, held, count)
    tiles["band." + band] = [(x, y) for x in range(first_column, last_column + 1) for y in rows
                             if (x, y) in sites and sites[(x, y)]["mult"]]
    first_block = last_block + 1
    first_column = last_column + 1

# Each region also takes the logic sites within MARGIN tiles of its edge,
# which overlap its neighbours. With hard edges the static placer's
# legaliser or its annealing stalled for an hour; with two tiles the
# annealing still stalled, and with six it finishes in minutes.
#
# The margin is then widened to every logic site in the bounding box of
# the region. The annealing looks for a new site only within one to three
# tiles of a cell's place clamped into that box, and never gives up, so a
# cell that a swap has pushed into a hole of its region (the top rows of
# the host strip inside the equalizer's box) would stall the placer.
margins = {}
filled = {}
for name, members in sorted(tiles.items()):
    if name.startswith("band."):
        ctx.createRectangularRegion(name, members[0][0], members[0][1], members[0][0], members[0][1])
        for tile in members:
            for bel in bels_at[tile]:
                if ctx.getBelType(bel) == "MULT18X18D":
                    ctx.addBelToRegion(name, bel)
        continue
    own = set(members)
    near = {(x + dx, y + dy) for x, y in own
            for dx in range(-MARGIN, MARGIN + 1) for dy in range(-MARGIN, MARGIN + 1)} - own & set(bels_at)
    x0, x1 = min(x for x, _ in own | near), max(x for x, _ in own | near)
    y0, y1 = min(y for _, y in own | near), max(y for _, y in own | near)
    box = {(x, y) for x, y in bels_at if x0 <= x <= x1 and y0 <= y <= y1} - own
    filled[name] = len(box - near)
    margins[name] = sorted(box)
    region = "unit." + name
    first = min(own)
    ctx.createRectangularRegion(region, first[0], first[1], first[0], first[1])
    for tile in sorted(own):
        for bel in bels_at[tile]:
            ctx.addBelToRegion(region, bel)
    for tile in margins[name]:
        for bel in bels_at[tile]:
            if ctx.getBelType(bel) in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
                ctx.addBelToRegion(region, bel)

constrained = {}
for name, cell in cells.items():
    if unit[name] is None:
        continue
    if cell.type == "DP16KD":
        continue
    region = "unit." + unit[name]
    if cell.type == "MULT18X18D":
        region = next("band." + band for band, members in band_members.items() if name in members)
    ctx.constrainCellToRegion(name, region)
    constrained[name] = region.replace("unit.", "")

# --------------------------------------------------------------------------
# Report and region file
# --------------------------------------------------------------------------
print(f"floorplan: {len(constrained)} of {len(cells)} cells constrained, density target {density:.2f}")
print("floorplan: tiles added to fill each region's box: "
      + ", ".join(f"{name} {count}" for name, count in sorted(filled.items()) if count))
print(f"floorplan: {'Region':12s} {'LUT':>6s} {'FF':>6s} {'Sites':>6s} {'Use':>5s} {'MULT':>9s} {'EBR':>9s}")
summary = {}
for name in sorted(tiles):
    have = {key: sum(sites[tile][key] for tile in tiles[name]) for key in KEYS}
    if name.startswith("band."):
        x0, x1, held, count = mult_bands[name[5:]]
        summary[name] = {"tiles": sorted(tiles[name]), "margin": [], "pool": True, "columns": [x0, x1],
                         "multipliers": count, "sites": held}
        print(f"floorplan: {name:12s} columns {x0:3d} to {x1:3d}  {count:3d} multipliers on {held:3d} sites")
        continue
    figures = dict(demand[name])
    if name == "fft" or name == "eq":
        parts = pipes if name == "fft" else lanes
        figures = {key: sum(demand[part][key] for part in parts + [name]) for key in figures}
        have = {key: sum(sites[tile][key] for part in parts for tile in tiles[part]) for key in KEYS}
    use = max(figures["lut"], figures["ff"]) / have["lut"]
    summary[name] = {"tiles": sorted(tiles[name]), "margin": margins[name], "demand": figures, "sites": have,
                     "use": round(use, 3)}
    if name == "eq":
        summary[name]["control"] = {"top": control_top, "fill": round(fill, 3)}
    print(f"floorplan: {name:12s} {figures['lut']:6d} {figures['ff']:6d} {have['lut']:6d} {use:5.0%} "
          f"{figures['mult']:4d}/{have['mult']:<4d} {figures['ebr']:4d}/{have['ebr']:<4d}")
if out_path:
    with open(out_path, "w") as handle:
        json.dump({"density": density, "margin": MARGIN, "bands": bands, "regions": summary, "cells": constrained},
                  handle)
