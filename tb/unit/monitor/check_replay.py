#!/usr/bin/env python3
# ==========================================================================
# check_replay.py  Replay the read-out snapshot against the sync model
# ==========================================================================

import sys
from pathlib import Path

import numpy as np

from dmt import monitor
from dmt.params import Tag


def main():
    out = Path(sys.argv[1])
    read = {}
    for line in (out / "snap_read.txt").read_text().splitlines():
        address, value = line.split()
        read[int(address, 16)] = int(value, 16)

    count = read[0xA0C0]
    windows = count & 0xFFFF
    pairs = count >> 16
    samples = monitor.snapshot_samples([read[0x8000 + i] for i in range(2 * monitor.SNAP_WORDS)])
    records = monitor.window_records([read[0xA000 + i] for i in range(64)], windows)
    tags = monitor.tag_records([read[0xA080 + i] for i in range(64)], pairs)
    rebuilt = monitor.replay(samples, records, tags)

    own = np.load(out / "replay.npz")
    failures = []
    if len(rebuilt) != len(own["tags"]):
        failures.append(f"{len(rebuilt)} pairs rebuilt, the sync made {len(own['tags'])}")
    for index, (tag_a, tag_b, a, b) in enumerate(rebuilt[:len(own["tags"])]):
        want_a, want_b = (Tag.unpack(int(v)) for v in own["tags"][index])
        if (tag_a, tag_b) != (want_a, want_b):
            failures.append(f"pair {index}: tags {tag_a} {tag_b} differ")
        if not (np.array_equal(a, own["samples"][index][0])
                and np.array_equal(b, own["samples"][index][1])):
            failures.append(f"pair {index}: samples differ")

    for text in failures[:10]:
        print(f"replay: {text}")
    print(f"replay: {len(rebuilt)} pairs from {windows} windows and {pairs} tag pairs")
    print(f"{int(not failures)} passed, {int(bool(failures))} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
