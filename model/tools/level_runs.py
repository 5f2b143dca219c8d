#!/usr/bin/env python3
# ==========================================================================
# level_runs.py  Received level steps that the taps follow
# ==========================================================================

import argparse
import dataclasses
import subprocess
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from dmt import cases, lane, loading       # noqa: E402
from dmt.params import N_FFT, N_SYM        # noqa: E402

# Stream and judging window, in transmitted symbols
SYMBOLS      = 2200
STEP_SYMBOL  = 1200
JUDGE_AFTER  = 600
JUDGED       = 398
BEFORE       = 300

# Steps in tenths of a dB
BITS         = (2, 4, 6)
COARSE       = 10
DEEPEST      = -120
STEPS_UP     = {2: 60, 4: 65, 6: 30}


def threshold_db(bits):
    """Step down that takes the outer level of an axis onto its threshold."""
    levels = 2 ** (bits // 2)
    return None if levels <= 2 else 20.0 * np.log10(1.0 - 1.0 / (levels - 1))


def scenario(bits, tenths):
    table = loading.full_table(bits)
    settle = [lane.HostEvent(0, 300, "mu_shift", (cases.SETTLE_SHIFT,))]
    return dataclasses.replace(
        cases.long_runs()["full_load"], name=f"level_{bits}", symbols=SYMBOLS,
        tx_tables=(loading.training_table(), table),
        host=cases.bring_up(table, start=10, fast=cases.FAST_SHIFT) + settle,
        level_steps=[(STEP_SYMBOL, tenths / 10.0, 0)])


# --------------------------------------------------------------------------
# One step
# --------------------------------------------------------------------------
def step_run(args):
    """Outcome of one step, judged on every symbol of the window."""
    bits, tenths = args
    setting = scenario(bits, tenths)
    stream, result = cases.run(setting, lane.Lane(), track=True)
    frames, records = result.frames, result.records
    positions = result.pair_hook.positions
    problems = []
    if len(positions) != len(frames) or len(records) != len(frames):
        problems.append("frames, records and window positions differ in number")

    # Each frame is placed by where its window lies in the stream and compared
    # with the payload sent there. The bit checker of the lane model follows
    # an acquisition by its epoch, which wraps after 16 acquisitions, and it
    # cannot place a frame with many wrong bits.
    body = setting.delay + cases.link_delay(setting.link) + N_SYM - N_FFT
    sent = [None if position is None else round((position - body) / N_SYM)
            for _, _, position in positions]
    if any(place is None or not 0 <= place < setting.symbols for place in sent):
        problems.append("a window was not found in the stream")
    errors = []
    for frame, place in zip(frames, sent):
        if place is None or not frame.valid or len(frame.bits) == 0:
            errors.append(None)
        elif len(frame.bits) != len(stream.payload[place]):
            errors.append(len(frame.bits))
        else:
            errors.append(int(np.count_nonzero(frame.bits != stream.payload[place])))

    def placed(low, high=None):
        return [i for i, place in enumerate(sent)
                if place is not None and low <= place and (high is None or place < high)]

    judged = placed(STEP_SYMBOL + JUDGE_AFTER)
    after = placed(STEP_SYMBOL)
    valid = sum(1 for i in judged if errors[i] is not None)
    wrong = [errors[i] for i in judged if errors[i]]
    unlocked = sum(1 for i in after if not records[i].tag.lock)
    refused = sum(1 for i in after if not records[i].fit_ok)
    epochs = 1 + sum(1 for a, b in zip(records, records[1:]) if a.tag.epoch != b.tag.epoch)
    snr = lane.snr_db(records)
    step_sample = cases.level_step_samples(setting)[0]
    followed = len(judged) == JUDGED and valid == JUDGED and not wrong and not problems
    return dict(bits=bits, tenths=tenths, followed=followed, clean=not wrong,
                judged=len(judged), valid=valid, wrong_symbols=len(wrong),
                wrong_bits=int(sum(wrong)), unlocked=unlocked, refused=refused, epochs=epochs,
                clipped=(int(np.count_nonzero(stream.clipped[:step_sample])),
                         int(np.count_nonzero(stream.clipped[step_sample:]))),
                snr_before=mean_db(snr[placed(STEP_SYMBOL - BEFORE, STEP_SYMBOL)]),
                snr_after=mean_db(snr[judged]), problems=problems)


def mean_db(snr):
    snr = np.asarray(snr, dtype=float)
    snr = snr[~np.isnan(snr)]
    if len(snr) == 0:
        return float("nan")
    return float(-10.0 * np.log10(np.mean(10.0 ** (-snr / 10.0))))


def line(run):
    verdict = "followed" if run["followed"] else "not followed"
    return (f"{run['bits']:4d}  {run['tenths'] / 10:+6.1f}  {run['snr_before']:9.2f}  "
            f"{run['snr_after']:9.2f}  {run['judged']:6d}  {run['valid']:5d}  "
            f"{run['wrong_symbols']:13d}  {run['wrong_bits']:10d}  {run['unlocked']:8d}  "
            f"{run['refused']:11d}  {run['epochs']:12d}  {run['clipped'][0]:4d} {run['clipped'][1]:4d}  {verdict}")


HEADER = ("bits    step  SNR before  SNR after  judged  valid  "
          "wrong symbols  wrong bits  unlocked  fit refused  acquisitions    clipped  outcome")


# --------------------------------------------------------------------------
# Sweep
# --------------------------------------------------------------------------
def sweep(pool, steps):
    runs = []
    print(HEADER)
    for run in pool.imap(step_run, steps):
        print(line(run), flush=True)
        runs.append(run)
    return runs


def first_miss(runs, bits, key="followed"):
    """Smallest step down that failed the test named by key, in tenths."""
    misses = [run["tenths"] for run in runs
              if run["bits"] == bits and run["tenths"] < 0 and not run[key]]
    return max(misses) if misses else None


def pair(runs, bits, key="followed"):
    """Largest step down that passed above the first that failed, and that one."""
    miss = first_miss(runs, bits, key)
    kept = [run["tenths"] for run in runs
            if run["bits"] == bits and run["tenths"] < 0 and run[key]]
    above = [tenths for tenths in kept if miss is None or tenths > miss]
    return (min(above) if above else None), miss, kept


def decibels(tenths):
    return "-" if tenths is None else f"{tenths / 10:+.1f} dB"


def commit():
    try:
        return subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bits", type=int, nargs="+", choices=BITS, default=list(BITS))
    parser.add_argument("--deepest", type=float, default=DEEPEST / 10.0,
                        help="last step down of the coarse pass in dB")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    deepest = round(args.deepest * 10)
    print(f"== level runs  commit {commit()}")
    print(f"full-load stream of {SYMBOLS} symbols, step at transmitted symbol {STEP_SYMBOL}, "
          f"mu_shift {cases.SETTLE_SHIFT} from lane symbol 300, judged on transmitted symbols "
          f"{STEP_SYMBOL + JUDGE_AFTER} on")
    failures = []

    # coarse pass, then tenths of a dB above the first step not followed
    coarse = [(bits, tenths) for bits in args.bits for tenths in range(-COARSE, deepest - 1, -COARSE)]
    coarse += [(bits, STEPS_UP[bits]) for bits in args.bits if bits in STEPS_UP]
    with Pool(args.jobs) as pool:
        print(f"coarse pass, {COARSE / 10:.1f} dB apart")
        runs = sweep(pool, coarse)
        fine = []
        for bits in args.bits:
            miss = first_miss(runs, bits)
            if miss is not None:
                fine += [(bits, tenths) for tenths in range(miss + COARSE - 1, miss, -1) if tenths < 0]
        if fine:
            print("fine pass, 0.1 dB apart")
            runs += sweep(pool, fine)

    # pairs and checks
    print("bits  levels  threshold  followed  not followed  no wrong bit  wrong bits")
    for bits in args.bits:
        own = sorted((run for run in runs if run["bits"] == bits), key=lambda run: -run["tenths"])
        for run in own:
            failures += [f"{bits} bits, {run['tenths'] / 10:+.1f} dB: {text}" for text in run["problems"]]
        followed, miss, kept = pair(own, bits)
        clean, dirty, _ = pair(own, bits, "clean")
        threshold = threshold_db(bits)
        print(f"{bits:4d}  {2 ** (bits // 2):6d}  "
              f"{'none' if threshold is None else f'{threshold:.2f} dB':>9s}  "
              f"{decibels(followed):>8s}  {decibels(miss):>12s}  {decibels(clean):>12s}  "
              f"{decibels(dirty):>10s}")
        if miss is None:
            failures.append(f"{bits} bits: every step down was followed")
        elif miss + 1 < 0 and followed != miss + 1:
            failures.append(f"{bits} bits: the step 0.1 dB above {miss / 10:+.1f} dB was not followed")
        if miss is not None and any(tenths < miss for tenths in kept):
            failures.append(f"{bits} bits: a step beyond {miss / 10:+.1f} dB was followed")
        for run in own:
            if run["tenths"] > 0 and not run["followed"]:
                failures.append(f"{bits} bits: the step up of {run['tenths'] / 10:+.1f} dB was not followed")

    for text in failures:
        print(f"FAIL {text}")
    if not failures:
        print("all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
