#!/usr/bin/env python3
# ==========================================================================
# loop_runs.py  Lock and slip counts of the sync model
# ==========================================================================

import argparse
import concurrent.futures
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stimulus  # noqa: E402
from dmt.sync import Controls, SymbolSync  # noqa: E402

CHANNELS = [
    ("bench, 4 taps", stimulus.LOWPASS),
    ("one pole 0.5, 8 taps", 0.5 ** np.arange(8)),
    ("one pole 0.7, 12 taps", 0.7 ** np.arange(12)),
]

# Offsets in the sign of the link model, positive for a converter clock
# faster than the transmitter's. The stimulus takes the other sign.
OFFSETS = (0, 50, -50)

# Rounds from a reset, each with a new random sampling phase
ROUNDS        = 20
ROUND_SYMBOLS = 320
LEVEL         = 15.4


def long_run(name, taps, snr_db, ppm, symbols, track_kp):
    rng = np.random.default_rng(7)
    tx = stimulus.qpsk_symbols(rng, symbols)
    rx = stimulus.channel(rng, tx, ppm=-ppm, snr_db=snr_db, taps=taps)
    sync = SymbolSync(Controls(track_kp=track_kp))
    pairs = sync.push_words(stimulus.words(stimulus.adc(rx, LEVEL)))
    unlocked = sum(2 - tag_a.lock - tag_b.lock for tag_a, tag_b, _, _ in pairs)
    return (f"{name:22s} {snr_db} dB {ppm:+4d} ppm  one run   pairs {len(pairs):5d}  unlocked {unlocked:3d}"
            f"  losses {sync.losses}  acquisitions {sync.acquisitions}"
            f"  slips {sync.slips_late} / {sync.slips_early}"), sync.losses


def reset_rounds(name, taps, snr_db, ppm, track_kp):
    losses = acquisitions = pairs = 0
    for round_ in range(ROUNDS):
        rng = np.random.default_rng(100 + round_)
        tx = stimulus.qpsk_symbols(rng, ROUND_SYMBOLS)
        rx = stimulus.channel(rng, tx, ppm=-ppm, snr_db=snr_db, taps=taps, start=rng.uniform(0, 1))
        sync = SymbolSync(Controls(track_kp=track_kp))
        pairs += len(sync.push_words(stimulus.words(stimulus.adc(rx, LEVEL))))
        losses += sync.losses
        acquisitions += sync.acquisitions
    return (f"{name:22s} {snr_db} dB {ppm:+4d} ppm  {ROUNDS} resets pairs {pairs:5d}"
            f"  losses {losses}  acquisitions {acquisitions}"), losses


def main():
    parser = argparse.ArgumentParser(prog="loop_runs.py")
    parser.add_argument("--symbols", type=int, default=10000)
    parser.add_argument("--track-kp", type=int, default=Controls().track_kp)
    args = parser.parse_args()
    print(f"track_kp {args.track_kp}")
    jobs = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=6) as pool:
        for name, taps in CHANNELS:
            for snr_db in (20, 25):
                for ppm in OFFSETS:
                    jobs.append(pool.submit(long_run, name, taps, snr_db, ppm, args.symbols, args.track_kp))
                    if ppm:
                        jobs.append(pool.submit(reset_rounds, name, taps, snr_db, ppm, args.track_kp))
        total = 0
        for job in jobs:
            text, losses = job.result()
            total += losses
            print(text, flush=True)
    print(f"lock losses in every run: {total}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
