#!/usr/bin/env python3
# ==========================================================================
# timing_jumps.py  Lane model runs across timing jumps and their kin
# ==========================================================================

import argparse
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from dmt import cases, lane
from dmt.params import N_FFT, N_SYM, WORD_SAMPLES

import model_runs
import window_check

JUMP_AT  = 100
AFTER    = 100
BACKOFFS = (2, 8, 24, 31)
JUMPS    = range(5, 32)

# A clock stop of 10 to 20 ns loses 8 to 16 samples, placed at four points
# of a symbol
SKIPS      = range(8, 17)
SKIP_PHASE = (0, 300, 700, 1040)

# Words held back by a move of 17 steps, by the phase of the step loop
DESKEW_HELD = (65, 66, 67, 68)

REPEAT_JUMPS = (9, 12, 14, 16, 10)
REPEAT_AFTER = 600


# --------------------------------------------------------------------------
# Scenarios
# --------------------------------------------------------------------------
def traffic(name, symbols, backoff=8, **settings):
    """Every data tone at 1 to 6 bits, trained for 60 symbols, then mu_shift 4."""
    table = cases.mixed_table()
    return cases.Scenario(
        name, symbols, link=cases.IDEAL_LINK, delay=1500.0, snr_db=cases.JUMP_SNR, adc_rms=cases.JUMP_RMS,
        tx_tables=(cases.loading.training_table(), table), tx_steps=[(60, 1, None)],
        host=cases.bring_up(table, start=2, fast=3) + [lane.HostEvent(0, 50, "mu_shift", (4,))],
        sync_writes=[(0, lane.SYNC_WINDOW, 4 << 8 | backoff)], **settings)


def jump(backoff, samples):
    """Positive samples arrive later, negative earlier."""
    return traffic(f"backoff {backoff:2d} jump {samples:+3d}", JUMP_AT + AFTER, backoff,
                   level_steps=[(JUMP_AT, 0.0, samples)])


def skip(samples, phase, backoff=8):
    start = JUMP_AT * N_SYM + 1500 + phase
    return traffic(f"backoff {backoff:2d} clock stop {samples} samples at {phase}", JUMP_AT + AFTER,
                   backoff, clock_skips=[(start, samples)])


def deskew(first, second, steps=17, pair=6, back_words=230):
    """DESKEW write of steps and back, holding back first and second words."""
    word = cases.symbol_word(JUMP_AT, 1500.0)
    return traffic(f"backoff  8 DESKEW{pair} {steps} steps and back, {first} and {second} words",
                   JUMP_AT + AFTER, deskew_moves=[(word, pair, steps, first),
                                                  (word + back_words, pair, 0, second)])


def repeat():
    steps, total = [], 0
    for i, samples in enumerate(REPEAT_JUMPS):
        total -= samples
        steps.append((JUMP_AT + 40 * i, 0.0, total))
    return traffic("backoff  8 five forward jumps", JUMP_AT + 40 * len(REPEAT_JUMPS) + REPEAT_AFTER,
                   level_steps=steps)


def scenarios(name):
    if name == "ci":
        return [jump(8, -12), jump(24, 12), jump(8, 18), jump(8, -6), jump(2, 31), skip(11, 300),
                deskew(68, 66), repeat(), jump(8, -10), jump(24, 9)]
    runs = [jump(backoff, sign * samples) for backoff in BACKOFFS for sign in (-1, 1)
            for samples in JUMPS]
    runs += [skip(samples, phase) for samples in SKIPS for phase in SKIP_PHASE]
    runs += [deskew(first, second) for first in DESKEW_HELD for second in DESKEW_HELD]
    return runs + [repeat()]


# --------------------------------------------------------------------------
# One run
# --------------------------------------------------------------------------
def judge(scenario):
    start = time.time()
    stream, result = cases.run(scenario, lane.Lane(), track=True)
    count = lane.BitChecker(stream.payload).count(result.frames)
    times = cases.signal_time(scenario)

    windows, frames = [], {}
    for index, ((segment, tag, position), frame, item) in enumerate(
            zip(result.pair_hook.positions, result.frames, count.per_frame)):
        key = (segment, tag.number)
        end = None if position is None else position + N_FFT - 1
        windows.append(window_check.place(key, position, end, times))
        errors = 0 if not frame.valid or len(frame.bits) == 0 else (None if item is None else item[1])
        frames[key] = (frame.valid, errors)

    events = window_check.event_samples(scenario)
    taken = cases.taken_words(scenario, len(stream.words))
    gaps = np.flatnonzero(np.diff(taken) > 1)
    events = sorted(events + [int(taken[i + 1]) * WORD_SAMPLES for i in gaps])
    verdict = window_check.judge(windows, frames, events)
    epochs = len({(f.segment, f.epoch) for f in result.frames})
    return scenario.name, verdict, epochs, time.time() - start


def main(argv=None):
    parser = argparse.ArgumentParser(prog="timing_jumps.py")
    parser.add_argument("set", choices=("ci", "full"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args(argv)

    def report(_, result):
        name, verdict, epochs, seconds = result
        figures = verdict.figures
        mark = "FAIL" if verdict.failures else "pass"
        print(f"{mark}  {name:40s} epochs {epochs}  windows out {figures['windows_out']:3d}  "
              f"valid out {figures['outside_valid']:3d}  valid wrong {figures['wrong_valid']:3d}  "
              f"first window {figures['first_window_valid']}  back after {figures['back_after']}  "
              f"{seconds:4.1f} s")
        model_runs.show_failures(verdict.failures, args.verbose)
        return verdict.failures

    runs = scenarios(args.set)
    failed = model_runs.run_all(args.jobs, [(judge, (scenario,)) for scenario in runs], report)
    print(f"timing jumps: {len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
