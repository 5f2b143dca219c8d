#!/usr/bin/env python3
# ==========================================================================
# placement_png.py  Placement picture from a routed nextpnr netlist
# ==========================================================================

import json
import re
import struct
import sys
import zlib

import numpy as np

UNITS = ["capture", "sync", "fft", "split", "pilot", "eq", "link", "host", "snr", "top"]
COLOURS = {
    "capture": (230, 25, 75), "sync": (245, 130, 48), "fft": (60, 180, 75),
    "split": (70, 240, 240), "pilot": (145, 30, 180), "eq": (0, 130, 200),
    "link": (240, 50, 230), "host": (255, 225, 25), "top": (128, 128, 0),
    "snr": (0, 0, 0),
    "other": (150, 150, 150),
}
SCALE = 6


def unit_of(name, cell):
    """Unit from the instance path or the source file of a cell."""
    first = name.lstrip("\\").split(".", 1)[0]
    if first in UNITS:
        return first
    if first == "serializer":
        return "link"
    if first == "observe":
        return "snr"
    match = re.search(r"rtl/(\w+)/", cell.get("attributes", {}).get("src", ""))
    if match and match.group(1) in UNITS:
        return match.group(1)
    return "other"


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


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py ROUTED.json OUT.png")
    modules = json.load(open(sys.argv[1]))["modules"]
    cells = next(iter(modules.values()))["cells"]

    placed = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), unit_of(name, cell)))
    if not placed:
        sys.exit("no placed cells in netlist")

    columns = max(x for x, _, _ in placed) + 1
    rows = max(y for _, y, _ in placed) + 1
    image = np.full((rows * SCALE, columns * SCALE, 3), 255, dtype=np.uint8)
    votes = {}
    for x, y, unit in placed:
        tile = votes.setdefault((x, y), {})
        tile[unit] = tile.get(unit, 0) + (0 if unit == "other" else 1)
    for (x, y), tile in votes.items():
        unit = max(tile, key=tile.get)
        image[y * SCALE:(y + 1) * SCALE - 1, x * SCALE:(x + 1) * SCALE - 1] = COLOURS[unit]
    write_png(sys.argv[2], image)

    counts = {}
    for _, _, unit in placed:
        counts[unit] = counts.get(unit, 0) + 1
    for unit in sorted(counts):
        print(f"{unit:8s} {counts[unit]:7d} cells  colour {COLOURS[unit]}")


if __name__ == "__main__":
    main()
