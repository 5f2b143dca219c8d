#!/usr/bin/env python3
# ==========================================================================
# congestion.py  Router2 overuse by wire type, net and region
# ==========================================================================

import argparse
import collections
import glob
import json
import re
import sys

from unit_names import unit_of

ITERATION = re.compile(r"Info:\s+iter=(\d+) wires=(\d+) overused=(\d+) overuse=(\d+) archfail=(\S+)")


def fail(message):
    print(f"congestion: FAIL {message}")
    sys.exit(1)


def read_csv(path, header):
    """Rows of a router2 heatmap, every field but the first an integer."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if header and (not lines or not lines[0].startswith(header)):
        fail(f"{path}: no header line {header}")
    rows = []
    for number, line in enumerate(lines[1:] if header else lines, 2 if header else 1):
        fields = line.rstrip(",").split(",")
        try:
            rows.append((fields[0], [int(value) for value in fields[1:]]) if header
                        else (None, [int(value) for value in fields]))
        except ValueError:
            fail(f"{path}:{number}: unparsed line")
    if not rows:
        fail(f"{path}: empty")
    return rows


def net_class(name):
    if name.startswith("$glbnet") or re.search(r"clk", name):
        return "clock"
    if name in ("$PACKER_GND_NET", "$PACKER_VCC_NET"):
        return "constant"
    if re.search(r"(^|[._\[])(\w*_)?rsts?(\[\d+\])?($|[._\[])|reset", name):
        return "reset"
    return "logic"


def read_netlist(path, names):
    """Fanout and span of the named nets, and the units placed in each tile."""
    with open(path) as handle:
        module = next(iter(json.load(handle)["modules"].values()))
    bits = {}
    for name in names:
        entry = module["netnames"].get(name)
        if entry:
            bits.update({bit: name for bit in entry["bits"] if isinstance(bit, int)})
    places = collections.defaultdict(list)
    units = collections.defaultdict(collections.Counter)
    for cell_name, cell in module["cells"].items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        tile = (int(match.group(1)), int(match.group(2)))
        units[tile][unit_of(cell_name) or "other"] += 1
        for connected in cell["connections"].values():
            for bit in connected:
                if bit in bits:
                    places[bits[bit]].append(tile)
    boxes = {}
    for name, points in places.items():
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        boxes[name] = (len(points) - 1, min(xs), max(xs), min(ys), max(ys))
    return boxes, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="nextpnr log of a router2 run")
    parser.add_argument("heatmap", help="prefix given to --router2-heatmap")
    parser.add_argument("--regions", help="region file of flow/floorplan.py")
    parser.add_argument("--netlist", help="placed or routed netlist, for net bounding boxes")
    parser.add_argument("--iteration", type=int, help="heatmap iteration, default the last with overuse")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    # ----------------------------------------------------------------------
    # Router iterations
    # ----------------------------------------------------------------------
    try:
        with open(args.log) as handle:
            log = handle.read()
    except OSError as error:
        fail(f"cannot read {args.log}: {error.strerror}")
    iterations = {int(match.group(1)): (int(match.group(3)), int(match.group(4)))
                  for match in ITERATION.finditer(log)}
    if not iterations:
        fail(f"{args.log}: no router2 iteration lines")
    last = max(iterations)
    print(f"router2: {len(iterations)} iterations, overused wires after each tenth:")
    shown = sorted(set(list(range(1, last + 1, 10)) + [last]) & set(iterations))
    print("  " + "  ".join(f"{number}:{iterations[number][0]}" for number in shown))
    routed = iterations[last][0] == 0
    print(f"router2: last iteration {last}, {iterations[last][0]} wires overused, "
          f"{'routed' if routed else 'NOT routed'}")

    found = sorted(int(re.search(r"_(\d+)\.csv$", path).group(1))
                   for path in glob.glob(glob.escape(args.heatmap) + "_congestion_by_wiretype_*.csv"))
    if not found:
        fail(f"no heatmap files {args.heatmap}_congestion_by_wiretype_*.csv")
    chosen = args.iteration
    if chosen is None:
        congested = [number for number in found if iterations.get(number, (0, 0))[0] > 0]
        chosen = congested[-1] if congested else found[-1]
    if chosen not in found:
        fail(f"no heatmap of iteration {chosen}")
    print(f"heatmaps of iteration {chosen}, {iterations.get(chosen, ('?',))[0]} wires overused")

    # ----------------------------------------------------------------------
    # Overuse by wire type
    # ----------------------------------------------------------------------
    kinds = {}
    for name, counts in read_csv(f"{args.heatmap}_congestion_by_wiretype_{chosen}.csv", "type,"):
        if len(counts) < 3:
            fail(f"wire type {name}: fewer than three columns")
        kinds[name] = (sum(counts[1:]), sum(counts[2:]))
    overused = sum(extra for _, extra in kinds.values())
    print(f"\n{'Wire type':22s} {'Used':>9s} {'Overused':>9s} {'Share':>6s}")
    for name, (used, extra) in sorted(kinds.items(), key=lambda item: -item[1][1]):
        if extra:
            print(f"{name:22s} {used:9d} {extra:9d} {extra / overused:6.1%}")
    print(f"{'total':22s} {'':9s} {overused:9d}")

    # ----------------------------------------------------------------------
    # Overuse by net
    # ----------------------------------------------------------------------
    nets = []
    try:
        with open(f"{args.heatmap}_congestion_by_net_{chosen}.csv") as handle:
            for number, line in enumerate(handle, 1):
                name, _, value = line.rstrip("\n").rpartition(",")
                if not name or not value.isdigit():
                    fail(f"{args.heatmap}_congestion_by_net_{chosen}.csv:{number}: unparsed line")
                nets.append((name, int(value)))
    except OSError as error:
        fail(f"cannot read the net heatmap: {error.strerror}")
    total = sum(value for _, value in nets)
    classes = collections.Counter()
    for name, value in nets:
        classes[net_class(name)] += value
    print(f"\n{'Net class':22s} {'Overuse':>9s} {'Share':>6s}")
    for name, value in classes.most_common():
        print(f"{name:22s} {value:9d} {value / max(total, 1):6.1%}")

    worst = sorted(nets, key=lambda item: -item[1])[:args.top]
    boxes, placed_units = read_netlist(args.netlist, [name for name, _ in worst]) if args.netlist else ({}, {})
    print(f"\n{'Net':60s} {'Overuse':>7s} {'Class':>8s}  Fanout and span")
    for name, value in worst:
        box = boxes.get(name)
        span = f"{box[0]:5d}  X{box[1]}-{box[2]} Y{box[3]}-{box[4]}" if box else ""
        print(f"{name[:60]:60s} {value:7d} {net_class(name):>8s}  {span}")

    # ----------------------------------------------------------------------
    # Overuse by place
    # ----------------------------------------------------------------------
    # Router2 writes one line per X and one column per Y.
    grid = [counts for _, counts in read_csv(f"{args.heatmap}_congestion_by_coordinate_{chosen}.csv", "")]
    by_tile = {(x, y): value for x, counts in enumerate(grid) for y, value in enumerate(counts) if value}
    block = 8
    blocks = collections.Counter()
    for (x, y), value in by_tile.items():
        blocks[(x // block * block, y // block * block)] += value
    placed = sum(by_tile.values())
    print(f"\nhotspots, {block}x{block} tile blocks, of {placed} overuse counted by place:")
    owners = {}
    if args.regions:
        with open(args.regions) as handle:
            regions = json.load(handle).get("regions")
        if not regions:
            fail(f"{args.regions}: no regions")
        for name, region in regions.items():
            if name in ("fft", "eq") or region.get("pool") is True:
                continue
            for tile in region["tiles"]:
                owners[tuple(tile)] = name
    # A block is named by the units of the cells placed in it, or failing a
    # netlist by the regions that own its tiles.
    for (x, y), value in blocks.most_common(args.top):
        units = collections.Counter()
        for dx in range(block):
            for dy in range(block):
                if placed_units:
                    units.update(placed_units.get((x + dx, y + dy), {}))
                elif owners:
                    units[owners.get((x + dx, y + dy), "none")] += 1
        where = ", ".join(name for name, _ in units.most_common(3))
        print(f"  X{x:3d}-{x + block - 1:<3d} Y{y:3d}-{y + block - 1:<3d} {value:6d}  {where}")
    if owners:
        per_region = collections.Counter()
        for tile, value in by_tile.items():
            per_region[owners.get(tile, "none")] += value
        sizes = collections.Counter(owners.values())
        print(f"\n{'Region':10s} {'Overuse':>8s} {'Share':>6s} {'Per tile':>9s}")
        for name, value in per_region.most_common():
            density = f"{value / sizes[name]:9.2f}" if name in sizes else ""
            print(f"{name:10s} {value:8d} {value / max(placed, 1):6.1%} {density}")

    sys.exit(0 if routed else 1)


if __name__ == "__main__":
    main()
