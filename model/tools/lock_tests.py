#!/usr/bin/env python3
# ==========================================================================
# lock_tests.py  Lock losses over low-pass channels and dropout edges
# ==========================================================================

import argparse
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from dmt import cases, channel, framer, lane, loading   # noqa: E402
from dmt.params import N_SYM, WORD_SAMPLES     # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))
import model_runs                               # noqa: E402

# --------------------------------------------------------------------------
# Low-pass channels
# --------------------------------------------------------------------------
CHANNELS = {
    "one pole 0.5, 8 taps":  tuple(0.5 ** np.arange(8)),
    "one pole 0.7, 12 taps": tuple(0.7 ** np.arange(12)),
}
OFFSETS = (-50.0, 50.0)

# White noise 20 dB below a signal of 15.4 steps RMS at the converter, one
# bit on the tones that the bring-up loads
LOWPASS_SNR = 20.0
LOWPASS_RMS = 15.4
TRAIN_UNTIL = 30

# Symbols tracked after each lock, and the words held in each reset. A
# round ends with a sample-domain reset, so the learned frequency starts
# from zero every round.
ROUND_SYMBOLS = (260, 320)
ACQUIRE       = 12
RESET_WORDS   = 40

# --------------------------------------------------------------------------
# Dropouts
# --------------------------------------------------------------------------
DROPOUTS      = 12
DROPOUT_FIRST = 80
DROPOUT_GAP   = (24, 32)
DROPOUT_SPAN  = (N_SYM, 2 * N_SYM)
AFTER_LAST    = 30


def wide_link(taps=None):
    return channel.Link(tx_bandwidth=2e9, rx_bandwidth=2e9, taps=taps)


# --------------------------------------------------------------------------
# Scenarios
# --------------------------------------------------------------------------
def lowpass(name, ppm, rounds, seed):
    """Rounds of traffic over one low-pass channel, a reset after each."""
    rng = np.random.default_rng(seed)
    table = cases.sparse_table(1)
    delay = 1000.0 + rng.uniform(0.0, N_SYM)
    word = int(delay) // WORD_SAMPLES
    resets = []
    for _ in range(rounds):
        word += (ACQUIRE + int(rng.integers(*ROUND_SYMBOLS, endpoint=True))) * N_SYM // WORD_SAMPLES
        resets.append((word, RESET_WORDS))
        word += RESET_WORDS + cases.RESTART_WORDS
    symbols = (word * WORD_SAMPLES) // N_SYM
    return cases.Scenario(
        f"{name} {ppm:+3.0f} ppm seed {seed}", symbols, snr_db=LOWPASS_SNR, sfo_ppm=ppm, delay=delay,
        adc_rms=LOWPASS_RMS, seed=seed, link=wide_link(CHANNELS[name]),
        tx_tables=(loading.training_table(), table), tx_steps=[(TRAIN_UNTIL, 1, None)],
        host=cases.bring_up(table, start=2, fast=3), resets=resets[:-1])


def dropouts(seed):
    """Dark input for one to two symbols at random phases, twelve times."""
    rng = np.random.default_rng(seed)
    table = cases.mixed_table()
    delay = 1500.0
    holes = []
    symbol = DROPOUT_FIRST
    for _ in range(DROPOUTS):
        start = int(delay) + symbol * N_SYM + int(rng.integers(0, N_SYM))
        holes.append((start, int(rng.integers(*DROPOUT_SPAN, endpoint=True)), "zeros"))
        symbol += int(rng.integers(*DROPOUT_GAP, endpoint=True))
    return cases.Scenario(
        f"dropouts seed {seed}", symbol + AFTER_LAST, link=cases.IDEAL_LINK, delay=delay,
        snr_db=cases.JUMP_SNR, adc_rms=cases.JUMP_RMS, seed=seed,
        tx_tables=(loading.training_table(), table), tx_steps=[(60, 1, None)],
        host=cases.bring_up(table, start=2, fast=3) + [lane.HostEvent(0, 50, "mu_shift", (4,))],
        dropouts=holes)


def scenarios(name):
    """Twelve rounds per channel and offset and 144 dropouts in CI, 40 and 480 in full."""
    blocks, holes, seeds = (3, 12, 100) if name == "ci" else (10, 40, 1000)
    combinations = [(c, p) for c in CHANNELS for p in OFFSETS]
    runs = [("lowpass", lowpass(channel_name, ppm, 4, seeds + 20 * i + block))
            for i, (channel_name, ppm) in enumerate(combinations) for block in range(blocks)]
    return runs + [("dropouts", dropouts(seeds + seed)) for seed in range(holes)]


# --------------------------------------------------------------------------
# Lane with counters kept across resets
# --------------------------------------------------------------------------
class CountingLane(lane.Lane):
    """A reset clears the sync's counters, so they are summed here first."""

    def __init__(self):
        super().__init__()
        self.losses = []
        self.acquisitions = []

    def sample_reset(self):
        self._keep()
        super().sample_reset()

    def _keep(self):
        self.losses.append(self.sync.losses)
        self.acquisitions.append(self.sync.acquisitions)

    def finish(self):
        self._keep()


# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------
def tracked(frames):
    """Symbols from the first locked one of each segment on."""
    count = 0
    for segment in sorted({f.segment for f in frames}):
        tags = [f for f in frames if f.segment == segment]
        first = next((i for i, f in enumerate(tags) if f.flags & framer.FLAG_TAG_LOCK), None)
        count += 0 if first is None else len(tags) - first
    return count


def judge(kind, scenario):
    start = time.time()
    result = CountingLane()
    stream, _ = cases.run(scenario, result)
    result.finish()
    count = lane.BitChecker(stream.payload).count(result.frames)
    valid = [f for f in result.frames if f.valid]
    figures = dict(symbols=tracked(result.frames), valid=len(valid), losses=sum(result.losses),
                   acquisitions=sum(result.acquisitions), bits=count.bits, errors=count.errors,
                   unmatched=count.unmatched)
    failures = []

    if kind == "lowpass":
        rounds = len(result.acquisitions)
        figures["rounds"] = rounds
        for number, (losses, acquisitions) in enumerate(zip(result.losses, result.acquisitions)):
            if losses:
                failures.append(f"round {number}: {losses} lock losses")
            if acquisitions != 1:
                failures.append(f"round {number}: {acquisitions} acquisitions")
    else:
        epochs = sorted({f.epoch for f in valid})
        figures["epochs"] = len(epochs)
        if len(epochs) != 1 or result.sync.acquisitions != 1:
            failures.append(f"valid frames in epochs {epochs}, {result.sync.acquisitions} acquisitions")
        if count.errors or count.unmatched or not count.bits:
            failures.append(f"{count.errors} wrong bits and {count.unmatched} valid frames without a "
                            f"transmitted match in {count.bits} bits")
        last = scenario.dropouts[-1]
        after = result.frames[-AFTER_LAST // 2:]
        if not all(f.valid for f in after):
            failures.append(f"not every one of the last {len(after)} frames after the last dropout "
                            f"at sample {last[0]} is valid")
    return scenario.name, failures, figures, time.time() - start


def main(argv=None):
    parser = argparse.ArgumentParser(prog="lock_tests.py")
    parser.add_argument("set", choices=("ci", "full"))
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args(argv)

    totals = {}

    def report(call, result):
        name, failures, figures, seconds = result
        total = totals.setdefault(call[0], dict.fromkeys(figures, 0))
        for key, value in figures.items():
            total[key] = total.get(key, 0) + value
        text = "  ".join(f"{key} {value}" for key, value in figures.items())
        print(f"{'FAIL' if failures else 'pass'}  {name:36s} {text}  {seconds:4.1f} s", flush=True)
        model_runs.show_failures(failures)
        return failures

    runs = scenarios(args.set)
    failed = model_runs.run_all(args.jobs, [(judge, run) for run in runs], report)
    for kind, total in totals.items():
        print(f"{kind:8s} in all: " + "  ".join(f"{key} {value}" for key, value in total.items()))
    print(f"lock tests: {len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
