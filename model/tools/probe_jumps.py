#!/usr/bin/env python3
# ==========================================================================
# probe_jumps.py  Timing jumps between a search and its probe
# ==========================================================================

import argparse
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
# Appended, so that PYTHONPATH can point the runs at the model of another
# checkout
sys.path.append(str(Path(__file__).resolve().parents[1]))

import dmt
from dmt import cases, lane, loading, sync
from dmt.params import N_FFT, N_SYM, WORD_SAMPLES

import model_runs
import window_check

# --------------------------------------------------------------------------
# Stream
# --------------------------------------------------------------------------
# Six bits on every data tone over the ideal channel, trained as the long
# run full_load is, then a sample-domain reset in traffic and a jump after
# the search that follows it. Every run jumps at its own transmitted
# symbol, so that every run probes other data.
ADC_RMS     = 12.0
DELAY       = 1500.0
JUMP_SYMBOL = 700
AFTER       = 100
RESET_WORDS = 40

# Acquisition after a reset: the search starts FILL_WORDS after the first
# word and sums SEARCH_SPAN samples. The probe tail lies PROBE_AHEAD after
# the peak. The probe reads the lock window, which ends the guard before the
# tail, the early edge window, which ends EDGE before it, and the copies of
# both N_FFT earlier.
FILL_WORDS  = 132
SEARCH_SPAN = 4 * N_SYM
PROBE_AHEAD = 3 * N_SYM
WINDOW      = 24
EDGE        = 8


def probe_reads(guard_samples):
    """Samples from the first one that the probe reads to its tail."""
    return max(guard_samples, EDGE) + WINDOW - 1 + N_FFT


# Jump positions, samples after the last one that the search reads. The
# reset is placed a whole word early, so a jump falls up to 7 samples
# further on. The probe takes the symbol after the one that holds the
# jump, or at the first point sometimes the one after that, and its edge
# window's copy starts about 1,050 samples after the jump or later. A jump
# at the start of the probed symbol itself is not used, because the edge
# window's copy starts at the first sample of that symbol only when the
# peak is exact, and earlier by as much as the peak lies early.
POINTS = tuple(range(8, 1049, 94))
PAST   = (1, 2, 3, 4)

# The FFT window holds moves of up to B samples earlier and 32 - B later
# on a channel without memory.
LATER_BACKOFFS   = (24, 25, 26, 27, 28)
EARLIER_BACKOFFS = (6, 7, 8)


def held_move(backoff, sign):
    return 32 - backoff if sign > 0 else backoff


# Runs of the full set that CI repeats, as (backoff, sign, past, point).
# Release 2.2 failed the first four.
CI_RUNS = ((28, 1, 1, 478), (28, 1, 2, 478), (28, 1, 2, 572), (6, -1, 2, 760)) \
    + tuple((26, 1, past, point) for past in PAST for point in (8, 1042)) \
    + tuple((8, -1, past, point) for past in PAST for point in (384, 666)) \
    + tuple((backoff, sign, past, 572) for backoff, sign in ((24, 1), (7, -1)) for past in (1, 4))


# --------------------------------------------------------------------------
# Scenarios
# --------------------------------------------------------------------------
def stream(name, backoff, samples, symbol, reset=None, seed=1):
    full = loading.full_table()
    training = loading.training_table()
    settle = lane.HostEvent(0, 300, "mu_shift", (cases.SETTLE_SHIFT,))
    return cases.Scenario(
        name, symbol + AFTER, link=cases.IDEAL_LINK, delay=DELAY, snr_db=cases.JUMP_SNR,
        adc_rms=ADC_RMS, seed=seed, tx_tables=(training, full),
        tx_steps=[(cases.TRAIN_UNTIL, 1, None)],
        host=cases.bring_up(full, start=10, fast=cases.FAST_SHIFT) + [settle],
        resets=[] if reset is None else [(reset, RESET_WORDS)],
        level_steps=[(symbol, 0.0, samples)],
        sync_writes=[(0, lane.SYNC_WINDOW, 4 << 8 | backoff)])


def jump(backoff, sign, past, point, symbol):
    """Reset placed so that the search ends point samples before the jump."""
    samples = sign * (held_move(backoff, sign) + past)
    seed = symbol - JUMP_SYMBOL + 1
    at = cases.level_step_samples(stream("", backoff, samples, symbol))[0]
    resume = (at - point + 1 - SEARCH_SPAN) // WORD_SAMPLES - FILL_WORDS
    reset = resume - cases.RESTART_WORDS - RESET_WORDS
    name = f"backoff {backoff:2d} jump {samples:+3d} ({past} past) point {point:4d} at symbol {symbol}"
    return stream(name, backoff, samples, symbol, reset, seed)


def scenarios(name):
    """Every run of the full set jumps at its own symbol, and CI repeats a few."""
    later = [(backoff, 1) for backoff in LATER_BACKOFFS]
    earlier = [(backoff, -1) for backoff in EARLIER_BACKOFFS]
    full = [(backoff, sign, past, point) for backoff, sign in later + earlier
            for past in PAST for point in POINTS]
    return [jump(*run, JUMP_SYMBOL + index) for index, run in enumerate(full)
            if name == "full" or run in CI_RUNS]


# --------------------------------------------------------------------------
# One run
# --------------------------------------------------------------------------
def between(at, origin, peak, in_stream=lambda position: position, backoff=None):
    """Jump sample at against the first search and probe of a sync run.

    origin is the sample of the sync's first word and peak the first search
    peak counted from it. in_stream maps a sample of the sync's input to the
    stream of the case. Without a backoff the guard is taken as 0, and the
    early edge window sets the first sample read, as it does for every
    guard up to EDGE. Returns the samples from the search to the jump and
    from the jump to the probe, and a failure text or None.
    """
    guard_samples = 0 if backoff is None else sync.lock_guard(backoff)
    tail = origin + peak + PROBE_AHEAD
    searched = in_stream(origin + FILL_WORDS * WORD_SAMPLES + SEARCH_SPAN - 1)
    probed = in_stream(tail - probe_reads(guard_samples))
    if searched is None or probed is None:
        return None, "search or probe not found in the stream"
    if not searched < at <= probed:
        return (at - searched, probed - at), \
            (f"jump at sample {at} not between the search, which reads up to {searched}, "
             f"and its probe, which reads from {probed}")
    return (at - searched, probed - at), None


def placed(scenario, result):
    at = window_check.event_samples(scenario)[0]
    reset, length = scenario.resets[0]
    sync = result.sync
    if not sync.peaks:
        return None, "no search after the reset"
    origin = (reset + length + cases.RESTART_WORDS + sync.lead) * WORD_SAMPLES
    return between(at, origin, sync.peaks[0], backoff=sync.controls.backoff)


def judge(scenario):
    start = time.time()
    stream, result = cases.run(scenario, lane.Lane(), track=True)
    count = lane.BitChecker(stream.payload).count(result.frames)
    times = cases.signal_time(scenario)

    windows, frames = [], {}
    for (segment, tag, position), frame, item in zip(result.pair_hook.positions, result.frames,
                                                     count.per_frame):
        key = (segment, tag.number)
        end = None if position is None else position + N_FFT - 1
        windows.append(window_check.place(key, position, end, times))
        errors = 0 if not frame.valid or len(frame.bits) == 0 else (None if item is None else item[1])
        frames[key] = (frame.valid, errors)

    # No grace for the first window after the jump, since the probe and the
    # symbol after it lie between the jump and the first captured window.
    events = window_check.event_samples(scenario)
    verdict = window_check.judge(windows, frames, events, grace_span=N_SYM)
    where, misplaced = placed(scenario, result)
    if misplaced:
        verdict.failures.insert(0, misplaced)
    wrong = sum(errors for valid, errors in frames.values() if valid and errors)
    sync = result.sync
    figures = dict(verdict.figures, where=where, wrong_bits=wrong, acquisitions=sync.acquisitions,
                   losses=sync.losses)
    return scenario.name, verdict.failures, figures, time.time() - start


def main(argv=None):
    parser = argparse.ArgumentParser(prog="probe_jumps.py")
    parser.add_argument("set", choices=("ci", "full"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args(argv)

    print(f"model {Path(dmt.__file__).resolve().parent}")
    def report(_, result):
        name, failures, figures, seconds = result
        mark = "FAIL" if failures else "pass"
        after, before = figures["where"] or ("-", "-")
        print(f"{mark}  {name}  after search {after:>4}  before probe {before:>4}  "
              f"acquisitions {figures['acquisitions']}  losses {figures['losses']}  "
              f"windows out {figures['windows_out']:3d}  valid out {figures['outside_valid']:2d}  "
              f"valid wrong {figures['wrong_valid']:2d}  wrong bits {figures['wrong_bits']:4d}  "
              f"back after {figures['back_after']}  {seconds:4.1f} s", flush=True)
        model_runs.show_failures(failures, args.verbose)
        return failures

    runs = scenarios(args.set)
    failed = model_runs.run_all(args.jobs, [(judge, (scenario,)) for scenario in runs], report)
    print(f"probe jumps: {len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
