#!/usr/bin/env python3
# ==========================================================================
# placement_png.py  Placement picture with unit regions and legend
# ==========================================================================

import json
import re
import struct
import sys
import zlib

import numpy as np

from unit_names import unit_of

COLOURS = {
    "capture":      (230, 25, 75),
    "capture.check": (250, 110, 150),
    "sync":         (245, 130, 48),
    "sync.control": (200, 90, 20),
    "snapshot":     (170, 110, 40),
    "fft":          (0, 90, 40),
    "fft.pipe0":    (60, 180, 75),
    "fft.pipe1":    (120, 200, 80),
    "fft.pipe2":    (30, 140, 90),
    "fft.pipe3":    (170, 220, 130),
    "split":        (70, 220, 230),
    "pilot":        (145, 30, 180),
    "eq":           (0, 0, 128),
    "eq.lane0":     (0, 130, 200),
    "eq.lane1":     (90, 170, 240),
    "eq.lane2":     (20, 80, 170),
    "eq.lane3":     (140, 200, 250),
    "eq.lane4":     (40, 110, 230),
    "eq.lane5":     (100, 130, 200),
    "monitor":      (128, 128, 0),
    "link":         (240, 50, 230),
    "host":         (255, 215, 0),
    "other":        (150, 150, 150),
}
SCALE = 5
TEXT = 2

# 3x5 glyphs, rows top to bottom
GLYPHS = {
    "a": "###,#.#,###,#.#,#.#", "b": "##.,#.#,##.,#.#,##.", "c": "###,#..,#..,#..,###",
    "d": "##.,#.#,#.#,#.#,##.", "e": "###,#..,##.,#..,###", "f": "###,#..,##.,#..,#..",
    "g": "###,#..,#.#,#.#,###", "h": "#.#,#.#,###,#.#,#.#", "i": "###,.#.,.#.,.#.,###",
    "j": "..#,..#,..#,#.#,###", "k": "#.#,#.#,##.,#.#,#.#", "l": "#..,#..,#..,#..,###",
    "m": "#.#,###,###,#.#,#.#", "n": "##.,#.#,#.#,#.#,#.#", "o": "###,#.#,#.#,#.#,###",
    "p": "###,#.#,###,#..,#..", "q": "###,#.#,#.#,###,..#", "r": "##.,#.#,##.,#.#,#.#",
    "s": "###,#..,###,..#,###", "t": "###,.#.,.#.,.#.,.#.", "u": "#.#,#.#,#.#,#.#,###",
    "v": "#.#,#.#,#.#,#.#,.#.", "w": "#.#,#.#,###,###,#.#", "x": "#.#,#.#,.#.,#.#,#.#",
    "y": "#.#,#.#,.#.,.#.,.#.", "z": "###,..#,.#.,#..,###", "0": "###,#.#,#.#,#.#,###",
    "1": ".#.,##.,.#.,.#.,###", "2": "###,..#,###,#..,###", "3": "###,..#,###,..#,###",
    "4": "#.#,#.#,###,..#,..#", "5": "###,#..,###,..#,###", "6": "###,#..,###,#.#,###",
    "7": "###,..#,..#,..#,..#", "8": "###,#.#,###,#.#,###", "9": "###,#.#,###,..#,###",
    ".": "...,...,...,...,.#.", " ": "...,...,...,...,...",
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_text(image, left, top, text):
    for index, char in enumerate(text.lower()):
        rows = GLYPHS.get(char, GLYPHS[" "]).split(",")
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "#":
                    x = left + (index * 4 + column) * TEXT
                    y = top + row * TEXT
                    image[y:y + TEXT, x:x + TEXT] = 0


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: placement_png.py PLACED.json OUT.png [REGIONS.json]")
    modules = json.load(open(sys.argv[1]))["modules"]
    cells = next(iter(modules.values()))["cells"]
    regions, constrained = {}, {}
    if len(sys.argv) == 4:
        with open(sys.argv[3]) as handle:
            floorplan = json.load(handle)
        if not floorplan.get("regions"):
            sys.exit(f"{sys.argv[3]}: no regions")
        regions = {name: region for name, region in floorplan["regions"].items()
                   if name not in ("fft", "eq") and region.get("pool") is not True}
        constrained = {name: region for name, region in floorplan.get("cells", {}).items() if region in COLOURS}

    placed = []
    for name, cell in cells.items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), constrained.get(name) or unit_of(name) or "other"))
    if not placed:
        sys.exit("no placed cells in netlist")

    # Tiles: region tint, then the colour of most cells placed there
    tiles = [tile for region in regions.values() for tile in region["tiles"]]
    columns = max([x for x, _, _ in placed] + [x for x, _ in tiles]) + 1
    rows = max([y for _, y, _ in placed] + [y for _, y in tiles]) + 1
    width = columns * SCALE
    image = np.full((rows * SCALE, width + 60 * TEXT, 3), 255, dtype=np.uint8)
    owner = {}
    for name, region in regions.items():
        tint = [255 - (255 - value) // 4 for value in COLOURS[name]]
        for x, y in region["tiles"]:
            owner[(x, y)] = name
            image[y * SCALE:(y + 1) * SCALE, x * SCALE:(x + 1) * SCALE] = tint
    # Rows of multiplier or block RAM tiles take the region around them.
    for x in range(columns):
        for y in range(1, rows - 1):
            above, below = owner.get((x, y - 1)), owner.get((x, y + 1))
            if (x, y) not in owner and above is not None and above == below:
                owner[(x, y)] = above
    votes = {}
    for x, y, unit in placed:
        tile = votes.setdefault((x, y), {})
        tile[unit] = tile.get(unit, 0) + (0 if unit == "other" else 1)
    for (x, y), tile in votes.items():
        unit = max(tile, key=tile.get)
        image[y * SCALE + 1:(y + 1) * SCALE - 1, x * SCALE + 1:(x + 1) * SCALE - 1] = COLOURS[unit]

    # Region borders
    for (x, y), name in owner.items():
        if owner.get((x - 1, y)) != name:
            image[y * SCALE:(y + 1) * SCALE, x * SCALE] = 0
        if owner.get((x + 1, y)) != name:
            image[y * SCALE:(y + 1) * SCALE, (x + 1) * SCALE - 1] = 0
        if owner.get((x, y - 1)) != name:
            image[y * SCALE, x * SCALE:(x + 1) * SCALE] = 0
        if owner.get((x, y + 1)) != name:
            image[(y + 1) * SCALE - 1, x * SCALE:(x + 1) * SCALE] = 0

    # Legend
    counts = {}
    for _, _, unit in placed:
        counts[unit] = counts.get(unit, 0) + 1
    top = 2 * SCALE
    for unit in COLOURS:
        if unit not in counts and unit not in regions:
            continue
        left = width + 3 * TEXT
        image[top:top + 5 * TEXT, left:left + 5 * TEXT] = COLOURS[unit]
        draw_text(image, left + 7 * TEXT, top, unit)
        top += 8 * TEXT
    write_png(sys.argv[2], image)

    for unit in COLOURS:
        if unit in counts:
            print(f"{unit:10s} {counts[unit]:7d} cells  colour {COLOURS[unit]}")


if __name__ == "__main__":
    main()
