#!/usr/bin/env python3
# ==========================================================================
# forced_probes.py  Probes forced past the FFT window, symbol sync alone
# ==========================================================================

import argparse
import functools
import sys
import time
from pathlib import Path

import numpy as np

# Appended, so that PYTHONPATH can point the runs at the model of another
# checkout
sys.path.append(str(Path(__file__).resolve().parents[1]))

import dmt
from dmt import cases, loading, sync
from dmt.params import N_CP, N_SYM, WORD_SAMPLES

sys.path.insert(0, str(Path(__file__).resolve().parent))
import model_runs                               # noqa: E402

# --------------------------------------------------------------------------
# Stream
# --------------------------------------------------------------------------
# Six bits on every data tone over the ideal channel at an integer delay, so
# that symbol i spans samples DELAY + i N_SYM to DELAY + i N_SYM + 1,055.
# Each seed starts its trials at another symbol, so that every trial probes
# other data.
DELAY    = 1500
SYMBOLS  = 1200
ADC_RMS  = 12.0
FIRST    = 20
SPACING  = 9
TRIALS   = 120
AFTER    = 9

# Backoff and probe offset in samples, positive for a probe later than the
# timing. Each offset is 1 or 2 samples past what the FFT window holds,
# B earlier or 32 - B later.
MOVES = ((6, 7), (7, 8), (8, 9), (8, 10), (24, -9), (26, -7), (27, -6), (28, -5), (28, -6))


# Every trial of a worker reads the same stream, so it is built once.
@functools.lru_cache(maxsize=1)
def stream():
    full = loading.full_table()
    scenario = cases.Scenario("forced", SYMBOLS, link=cases.IDEAL_LINK, delay=float(DELAY),
                              snr_db=cases.JUMP_SNR, adc_rms=ADC_RMS, tx_tables=(full, full))
    return cases.build(scenario).samples.astype(np.int64).reshape(-1, WORD_SAMPLES)


def outside(flat, first, window):
    """Whether a captured window lies outside the prefix of its symbol."""
    view = np.lib.stride_tricks.sliding_window_view(flat[first:first + 12 * N_SYM], 16)
    hits = np.flatnonzero(np.all(view == window[:16], axis=1))
    if len(hits) == 0:
        return True
    offset = (first + int(hits[0]) - DELAY) % N_SYM
    return not 0 <= offset <= N_CP


def trials(backoff, move, seed):
    """Probes forced move samples off the timing, returns (probes passed,
    trials with a valid pair whose window is outside its symbol)."""
    words = stream()
    flat = words.reshape(-1)
    controls = sync.Controls(backoff=backoff)
    passed = bad = 0
    for trial in range(TRIALS):
        tail = DELAY + N_SYM - 1 + (FIRST + trial * SPACING + seed) * N_SYM
        first_word = (tail - 4 * N_SYM) // WORD_SAMPLES
        unit = sync.SymbolSync(controls)
        unit.push_words(words[first_word:first_word + 4])
        unit.state = sync.PROBE
        unit.probe_tail = tail - WORD_SAMPLES * first_word + move
        pairs = unit.push_words(words[first_word + 4:first_word + 4 + AFTER * N_SYM // WORD_SAMPLES])
        passed += unit.acquisitions > 0
        start = WORD_SAMPLES * first_word
        bad += any(a.lock and b.lock and (outside(flat, start, x) or outside(flat, start, y))
                   for a, b, x, y in pairs)
    return backoff, move, seed, passed, bad


def main(argv=None):
    parser = argparse.ArgumentParser(prog="forced_probes.py")
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args(argv)

    print(f"model {Path(dmt.__file__).resolve().parent}")
    start = time.time()
    totals = {}

    def report(_, result):
        backoff, move, _, passed, bad = result
        total = totals.setdefault((backoff, move), [0, 0, 0])
        total[0] += TRIALS
        total[1] += passed
        total[2] += bad
        return False

    calls = [(trials, (backoff, move, seed)) for backoff, move in MOVES for seed in range(args.seeds)]
    failed = model_runs.run_all(args.jobs, calls, report)
    for (backoff, move), (count, passed, bad) in totals.items():
        print(f"backoff {backoff:2d} probe {move:+3d}  trials {count:4d}  probes passed {passed:4d}  "
              f"valid pair outside its symbol {bad:3d}")
    outside_valid = sum(total[2] for total in totals.values())
    print(f"forced probes: {sum(t[0] for t in totals.values())} trials, {outside_valid} with a valid pair "
          f"outside its symbol, {failed} runs crashed, {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
