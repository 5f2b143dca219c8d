#!/usr/bin/env python3
# ==========================================================================
# loop_runs.py  Lock and slip counts of the sync model
# ==========================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stimulus  # noqa: E402
from dmt.sync import SymbolSync  # noqa: E402

CHANNELS = [
    ("bench, 4 taps", stimulus.LOWPASS),
    ("one pole 0.5, 8 taps", 0.5 ** np.arange(8)),
    ("one pole 0.7, 12 taps", 0.7 ** np.arange(12)),
]


def main():
    symbols = int(sys.argv[1]) if len(sys.argv) > 1 else 10000
    for name, taps in CHANNELS:
        for snr_db in (20, 25):
            for ppm in (0, 50):
                rng = np.random.default_rng(7)
                tx = stimulus.qpsk_symbols(rng, symbols)
                rx = stimulus.channel(rng, tx, ppm=ppm, snr_db=snr_db, taps=taps)
                sync = SymbolSync()
                pairs = sync.push_words(stimulus.words(stimulus.adc(rx)))
                unlocked = sum(2 - tag_a.lock - tag_b.lock for tag_a, tag_b, _, _ in pairs)
                print(f"{name:22s} {snr_db} dB {ppm:3d} ppm  pairs {len(pairs)}"
                      f"  unlocked {unlocked}  losses {sync.losses}"
                      f"  slips {sync.slips_late} / {sync.slips_early}")


if __name__ == "__main__":
    main()
