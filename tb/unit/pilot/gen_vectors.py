#!/usr/bin/env python3
# ==========================================================================
# gen_vectors.py  Pilot estimate test vectors from the model
# ==========================================================================
"""usage: gen_vectors.py CASE OUTDIR"""

import json
import sys
from pathlib import Path

import numpy as np

from dmt import params
from dmt.params import Tag
from dmt.pilot import PilotEstimator

FLAG_RESET = 1
FLAG_RATE  = 2

# --------------------------------------------------------------------------
# Pilot values of one symbol
# --------------------------------------------------------------------------
def pilots(rng, table, timing, phase, snr_db=None, gain=4.0, channel=None):
    re, im = params.pilot_values(table)
    tones = params.PILOT_TONES
    angle = 2 * np.pi * (tones * timing / params.N_FFT + phase)
    if channel is not None:
        angle = angle + channel
    value = gain * (re + 1j * im) * np.exp(1j * angle)
    if snr_db is not None:
        sigma = gain * params.PILOT_AMP * np.sqrt(2) / np.sqrt(2 * 10 ** (snr_db / 10))
        value = value + sigma * (rng.standard_normal(16) + 1j * rng.standard_normal(16))
    clip = lambda v: np.clip(np.round(v), -32768, 32767).astype(int)
    return clip(value.real), clip(value.imag)


class Scenario:
    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.pairs = []
        self.number = 0
        self.epoch = 0

    def tag(self, window, lock, second, slip=0, backoff=0):
        tag = Tag(number=self.number, window=window % 1024, epoch=self.epoch, slip=slip,
                  second=second, lock=lock, backoff=backoff)
        self.number = (self.number + 1) % (1 << 32)
        return tag

    def add(self, symbols, gap=0, ready=100, flags=0):
        self.pairs.append(dict(symbols=symbols, gap=gap, ready=ready, flags=flags))


def build(case):
    sc = Scenario(case["seed"])
    rng = sc.rng

    # noiseless timing sweep, both tables, no prediction
    limit = case["sweep_timing"]
    sweep = [(table, timing) for table in (0, 1) for timing in range(-limit, limit + 1)]
    for first in range(0, len(sweep), 2):
        symbols = []
        for second, (table, timing) in enumerate(sweep[first:first + 2]):
            tag = sc.tag(0, 0, second)
            symbols.append((tag, *pilots(rng, table, timing + rng.uniform(-0.2, 0.2), rng.random())))
        sc.add(symbols, gap=int(rng.integers(0, 40)), ready=100)

    # any window field, pilots near the window
    for _ in range(case["window_pairs"]):
        symbols = []
        for second in range(2):
            window = int(rng.integers(0, 1024))
            table = int(rng.integers(2))
            tag = sc.tag(window, 1, second)
            symbols.append((tag, *pilots(rng, table, rng.uniform(-6, 6), rng.random(),
                                          snr_db=case["window_snr_db"])))
        sc.add(symbols, gap=int(rng.integers(0, 20)), ready=70)

    # Locked traffic with channel phase and breaks in the history. A slip moves
    # the window with the symbol, so the pilots see only the drift between slips.
    bend = case["channel_bend_rad"]
    channel = rng.uniform(-bend, bend, 16)
    jumps = {int(pair): count for pair, count in case["number_jumps"].items()}
    snrs = case["locked_snr_db"]
    readies = case["locked_ready_percent"]
    timing = case["locked_timing"]
    window = case["locked_window"]
    drift = 0.0
    for pair in range(case["locked_pairs"]):
        symbols = []
        for second in range(2):
            slip = 0
            drift += case["drift_per_symbol"]
            if drift > 0.5:
                drift -= 1.0
                window += 1
                slip = 1
            if pair in case["epoch_breaks"] and second == 0:
                sc.epoch = (sc.epoch + 1) % 16
            if pair in jumps and second == 0:
                sc.number += jumps[pair]
            table = (pair // case["table_run_pairs"]) % 2
            tag = sc.tag(window, 1, second, slip)
            symbols.append((tag, *pilots(rng, table, timing + drift, 0.3 + 0.001 * pair,
                                          snr_db=snrs[pair % len(snrs)], channel=channel,
                                          gain=rng.uniform(1.0, 6.0))))
        ready = 0 if pair in case["stall_pairs"] else readies[pair % len(readies)]
        sc.add(symbols, gap=int(rng.integers(0, 60)), ready=ready)

    # lock off, references held
    for _ in range(case["unlocked_pairs"]):
        symbols = []
        for second in range(2):
            tag = sc.tag(window, 0, second)
            symbols.append((tag, *pilots(rng, int(rng.integers(2)), timing + rng.uniform(-4, 4),
                                          rng.random(), snr_db=case["unlocked_snr_db"],
                                          channel=channel)))
        sc.add(symbols, gap=int(rng.integers(0, 30)), ready=80)

    # full scale, silence, noise only, and a tent of phase whose fit errors
    # pass a turn and hit the error limit
    index = np.arange(16)
    tent = 2 * np.pi * 0.35 * np.minimum(index, 15 - index)
    corners = [
        (np.full(16, -32768), np.full(16, -32768)),
        (np.full(16, 32767), np.full(16, -32768)),
        (np.zeros(16, dtype=int), np.zeros(16, dtype=int)),
        (rng.integers(-32768, 32768, 16), rng.integers(-32768, 32768, 16)),
        pilots(rng, 0, 0.0, 0.2, channel=tent),
        pilots(rng, 1, 0.0, 0.7, channel=-tent),
    ]
    for first in range(0, len(corners), 2):
        symbols = []
        for second in range(2):
            tag = sc.tag(window, 1, second)
            symbols.append((tag, *corners[first + second]))
        sc.add(symbols, gap=5, ready=100)
    for _ in range(2):
        symbols = []
        for second in range(2):
            tag = sc.tag(window, 1, second)
            re, im = pilots(rng, 1, timing + 0.5, 0.9, gain=7.9, channel=channel)
            symbols.append((tag, re, im))
        sc.add(symbols, gap=5, ready=100)

    # resets in mid-traffic, then an access in the first cycle after each
    for delay in case["reset_delays"]:
        for index in range(4):
            symbols = []
            for second in range(2):
                tag = sc.tag(window, 1, second)
                symbols.append((tag, *pilots(rng, index % 2, timing + rng.uniform(-1, 1), rng.random(),
                                              snr_db=20, channel=channel)))
            flags = FLAG_RESET if index == 1 else 0
            sc.add(symbols, gap=delay if flags else 0, ready=100, flags=flags)

    checks = prediction(sc, case, channel=tent)

    # back to back at full rate
    for pair in range(case["rate_pairs"]):
        symbols = []
        for second in range(2):
            tag = sc.tag(window, 1, second)
            symbols.append((tag, *pilots(rng, int(rng.integers(2)), timing + rng.uniform(-1, 1),
                                          rng.random(), snr_db=20, channel=channel)))
        sc.add(symbols, gap=0, ready=100, flags=FLAG_RATE)

    return sc.pairs, checks


# --------------------------------------------------------------------------
# Prediction: restarts, bound and timing beyond the unwrap range
# --------------------------------------------------------------------------
# Each symbol is (timing, table, lock, backoff, snr_db), and a timing of
# None is a phase far off any line, so fit_ok is clear. b stands for the
# backoff slope in samples. A symbol marked with an outcome is checked
# against the model when the vectors are written.
def prediction(sc, case, channel):
    rng = sc.rng
    checks = []
    steps = []

    def pair(*symbols, gap=10, flags=0):
        steps.append((symbols, gap, flags))

    def epoch():
        steps.append("epoch")

    for backoff in case["prediction_backoffs"]:
        b = -backoff
        epoch()
        # bound above and below: from b + 8, b - 7.5 is 15.5 away
        pair((b + 10, 0, 1, backoff, None), (b - 7.5, 1, 1, backoff, None, "right"))
        pair((b - 10, 0, 1, backoff, None), (b + 7.5, 1, 1, backoff, None, "right"))

        # new epoch, and lock 0 in the same epoch, restart from b + 6
        pair((b + 6, 0, 1, backoff, None), (b + 6, 1, 1, backoff, None))
        epoch()
        pair((b - 11, 0, 1, backoff, None, "right"), (b - 11, 1, 1, backoff, None, "right"))
        pair((b + 6, 0, 1, backoff, None), (b - 11, 1, 0, backoff, None, "right"))
        pair((b - 11, 0, 1, backoff, None, "right"), (b - 10, 1, 1, backoff, 20))

        # three clears keep the prediction, four restart it
        pair((b + 6, 0, 1, backoff, None), (None, 0, 1, backoff, None))
        pair((None, 1, 1, backoff, None), (None, 0, 1, backoff, None))
        pair((b - 11, 1, 1, backoff, None, "alias"), (b + 2, 0, 1, backoff, None))
        pair((b + 6, 0, 1, backoff, None), (None, 0, 1, backoff, None))
        pair((None, 1, 1, backoff, None), (None, 0, 1, backoff, None))
        pair((None, 1, 1, backoff, None), (b - 11, 1, 1, backoff, None, "right"))

        # reset, then a symbol that decodes only from b
        pair((b + 6, 0, 1, backoff, None), (b + 6, 1, 1, backoff, None))
        pair((b + 6, 0, 1, backoff, None), (b + 6, 1, 1, backoff, None), gap=30, flags=FLAG_RESET)
        pair((b - 11, 1, 1, backoff, None, "right"), (b - 11, 0, 1, backoff, None, "right"), gap=0)

    # Backoff change between epochs and within one, then a dropout of one
    # symbol that relocks in the same epoch with the backoff it was acquired at
    first, second = case["backoff_change"]
    epoch()
    pair((-first - 0.3, 0, 1, first, 20), (-first - 0.3, 1, 1, first, 20))
    epoch()
    pair((-second + 11, 1, 1, second, None, "right"), (-second + 6, 0, 1, second, None))
    pair((-first - 11, 0, 1, first, None, "right"), (-first - 0.3, 1, 1, first, 20))
    pair((-first - 0.3, 0, 0, first, 20), (-first - 0.3, 1, 1, first, None, "right"))

    # beyond the range of the fit without prediction, at the design SNR
    for backoff, delay in case["beyond_range"]:
        epoch()
        for index in range(case["beyond_pairs"]):
            timing = delay - backoff + 0.4 * np.sin(index / 3)
            pair((timing, 0, 1, backoff, 10, "right"), (timing, 1, 1, backoff, 10, "right"))

    # the steepest estimates, prediction held at the bound
    epoch()
    pair((-41.0, 0, 1, 31, None), (-54.5, 1, 1, 31, None, "right"))
    epoch()
    pair((10.0, 0, 1, 0, None), (23.5, 1, 1, 0, None, "right"))

    window = case["locked_window"]
    for step in steps:
        if step == "epoch":
            sc.epoch = (sc.epoch + 1) % 16
            continue
        symbols, gap, flags = step
        values = []
        for second, (timing, table, lock, backoff, snr_db, *outcome) in enumerate(symbols):
            tag = sc.tag(window, lock, second, backoff=backoff)
            if timing is None:
                re, im = pilots(rng, table, 0.0, rng.random(), channel=channel)
            else:
                re, im = pilots(rng, table, timing, rng.random(), snr_db=snr_db)
            values.append((tag, re, im))
            if outcome and not flags & FLAG_RESET:
                checks.append((tag.number, timing, table, outcome[0]))
        sc.add(values, gap=gap, ready=100, flags=flags)
    return checks


def check_outcomes(checks, estimates):
    """Symbols that must decode right, or show the alias of a stale prediction."""
    for number, timing, table, outcome in checks:
        est = estimates[number]
        right = (est.fit_ok == 1 and est.table_sel == table
                 and abs(est.slope - timing * (1 << 14)) < (1 << 13))
        if right != (outcome == "right"):
            raise SystemExit(f"gen_vectors: symbol {number} at {timing} is not {outcome}: {est}")


# --------------------------------------------------------------------------
# Model run and files
# --------------------------------------------------------------------------
def pack_est(est):
    slope = est.slope & ((1 << params.SLOPE_W) - 1)
    return ((est.theta0 << (params.SLOPE_W + 2)) | (slope << 2)
            | (est.table_sel << 1) | est.fit_ok)


def main():
    case = json.loads(Path(sys.argv[1]).read_text())
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    pairs, checks = build(case)

    model = PilotEstimator()
    expected = []
    estimates = {}
    with open(out / "pairs.txt", "w") as handle:
        handle.write(f"{len(pairs)}\n")
        for pair in pairs:
            before = len(expected)
            words = [pair["flags"], pair["gap"], pair["ready"], before]
            for tag, re, im in pair["symbols"]:
                words.append(tag.pack())
            for tag, re, im in pair["symbols"]:
                words += [int(v) & 0xFFFF for v in re]
                words += [int(v) & 0xFFFF for v in im]
            handle.write(" ".join(f"{w:x}" for w in words) + "\n")

            if pair["flags"] & FLAG_RESET:
                model.reset()
                continue
            for tag, re, im in pair["symbols"]:
                est = model.estimate(tag, re, im)
                estimates[tag.number] = est
                expected.append((pack_est(est), tag.pack()))
    check_outcomes(checks, estimates)

    with open(out / "expect.txt", "w") as handle:
        handle.write(f"{len(expected)}\n")
        for est, tag in expected:
            handle.write(f"{est:x} {tag:x}\n")
        for value in model.ref:
            handle.write(f"{value:x}\n")

    checks = sum(1 for _ in expected)
    print(f"gen_vectors: {len(pairs)} pairs, {checks} estimates, "
          f"{sum(e[0] & 1 for e in expected)} with fit_ok")


if __name__ == "__main__":
    main()
