# ==========================================================================
# test_pilot_range.py  Pilot timing range with the backoff of the tag
# ==========================================================================

import math

import numpy as np
import pytest

from dmt import cases, channel, lane, pilot
from dmt.params import N_FFT, N_SYM, Tag

import reconverge
import spec_ref

ONE_SAMPLE = 1 << 14           # slope of one sample of timing, 2^-24 turn per tone
DESIGN_DB  = 10.0
PILOT_GAIN = 290 / 1448        # pilots of 290 LSB, as in the figures of section 3.5.6
SYMBOLS    = 2000


def pilots(rng, table, timing, snr_db=DESIGN_DB):
    """Pilots of a symbol whose window is timing samples late, with a random common phase."""
    angle = 2 * np.pi * (rng.uniform() + spec_ref.PILOT_TONES * timing / N_FFT)
    value = PILOT_GAIN * spec_ref.pilot_values(table) * np.exp(1j * angle)
    sigma = abs(value[0]) / math.sqrt(2 * 10 ** (snr_db / 10))
    value = value + sigma * (rng.standard_normal(16) + 1j * rng.standard_normal(16))
    return np.round(value.real).astype(np.int64), np.round(value.imag).astype(np.int64)


def run_locked(backoff, delay, seed, count=SYMBOLS, estimator=None, epoch=1, first=0):
    """Estimates of count locked symbols, the table swapping every 200 symbols.

    A window that starts backoff samples into the prefix of a channel that
    delays by delay samples sees a timing of delay - backoff.
    """
    rng = np.random.default_rng(seed)
    estimator = estimator or pilot.PilotEstimator()
    timing = delay - backoff
    results = []
    for number in range(first, first + count):
        table = (number // 200) % 2
        tag = Tag(number=number, epoch=epoch, second=number & 1, lock=1, backoff=backoff)
        est = estimator.estimate(tag, *pilots(rng, table, timing))
        results.append((table, est))
    return timing, results


def judge(timing, results):
    refused = sum(1 for _, est in results if not est.fit_ok)
    wrong = sum(1 for table, est in results if est.fit_ok and est.table_sel != table)
    off = [est.slope - timing * ONE_SAMPLE for _, est in results if est.fit_ok]
    far = sum(1 for value in off if abs(value) > ONE_SAMPLE // 2)
    return refused, wrong, far


# --------------------------------------------------------------------------
# Backoff and channel delay at the design SNR
# --------------------------------------------------------------------------
@pytest.mark.parametrize("backoff", [16, 24])
@pytest.mark.parametrize("delay", [-4, 4])
def test_backoff_range(backoff, delay):
    """fit_ok set on the right table, and the slope that of the true timing, not an alias.

    The fit is refused no more often than with the same noise at a zero
    timing error.
    """
    seed = 60 + backoff + delay
    _, baseline = run_locked(0, 0, seed)
    timing, results = run_locked(backoff, delay, seed)
    refused, wrong, far = judge(timing, results)
    allowed = judge(0, baseline)[0]
    assert wrong == 0, f"{wrong} estimates with fit_ok on the wrong table"
    assert far == 0, f"{far} estimates with fit_ok more than half a sample from the timing {timing}"
    assert refused <= allowed, f"{refused} fits refused, {allowed} at a zero timing error"


def test_epoch_change_moves_the_window():
    """A reacquisition at a backoff 16 samples larger is estimated right from its first symbol."""
    estimator = pilot.PilotEstimator()
    run_locked(8, 3, 71, count=300, estimator=estimator, epoch=1)
    timing, results = run_locked(24, 3, 72, count=200, estimator=estimator, epoch=2, first=300)
    table, first = results[0]
    assert first.fit_ok and first.table_sel == table
    assert abs(first.slope - timing * ONE_SAMPLE) <= ONE_SAMPLE // 2, \
        f"first slope {first.slope / ONE_SAMPLE:.2f} samples, timing {timing}"
    assert judge(timing, results) == (0, 0, 0)


# --------------------------------------------------------------------------
# Reacquisition that moves the window, over the lane
# --------------------------------------------------------------------------
JUMP_SYMBOL       = 140
WRITE_SYMBOL      = 100
REFERENCE_SYMBOLS = 100
BACKOFF_BEFORE    = 8
BACKOFF_AFTER     = 24


def moved_window_scenario(symbols):
    """QPSK traffic acquired at backoff 8, backoff 24 written in lock, then a timing jump.

    The jump of 300 samples at full level fails the lock test, so the
    flywheel runs out and the lane acquires again, now at backoff 24 and
    16 samples further into the prefix than the taps were trained at.
    """
    qpsk = cases.qpsk_table()
    wide = channel.Link(dac_rolloff=0.0, tx_bandwidth=2e9, rx_bandwidth=2e9)
    write_word = int((WRITE_SYMBOL * N_SYM + 1500) // 8)
    return cases.Scenario(
        "moved_window", symbols, link=wide, seed=5, adc_rms=20.0, snr_db=40.0,
        tx_tables=(cases.loading.training_table(), qpsk), tx_steps=[(30, 1, None)],
        host=cases.bring_up(qpsk, start=2, fast=3),
        level_steps=[(JUMP_SYMBOL, 0.0, 300)],
        sync_writes=[(write_word, lane.SYNC_WINDOW, 4 << 8 | BACKOFF_AFTER)])


@pytest.fixture(scope="module")
def moved():
    """Lane run in steps of 100 symbols until reconvergence or the limit."""
    limit = reconverge.LIMIT_SYMBOLS
    scenario = moved_window_scenario(JUMP_SYMBOL + limit + reconverge.CLEAN_SYMBOLS + 40)
    stream = cases.build(scenario)
    result = lane.Lane()
    result.pair_hook = lane.WindowTracker(stream.samples)
    words = stream.words
    events = sorted(stream.sample_events, key=lambda e: e.word)
    result.schedule(scenario.host)
    step = cases.level_step_samples(scenario)[0]
    checker = lane.BitChecker(stream.payload)
    count = lane.ErrorCount()
    position = 0
    found = None
    chunk = 100 * N_SYM // 8
    while position < len(words) and found is None:
        stop = min(position + chunk, len(words))
        for event in [e for e in events if position <= e.word < stop]:
            result.push_words(words[position:event.word])
            result.sync_write(*event.write)
            position = event.word
        result.push_words(words[position:stop])
        position = stop
        counted = checker.count(result.frames[len(count.per_frame):])
        count.per_frame += counted.per_frame
        count.unmatched += counted.unmatched
        found = reconverged(result, count, step)
    return scenario, result, count, step, found


def reconverged(result, count, step):
    """First record after the jump that meets the criterion, the error
    power taken against the last 100 symbols ending 10 symbols before it."""
    positions = [p for _, _, p in result.pair_hook.positions]
    before = [i for i, p in enumerate(positions) if p is not None and p < step - 10 * N_SYM]
    after = [i for i, p in enumerate(positions) if p is not None and p > step]
    if not after:
        return None
    snr = lane.snr_db(result.records)
    reference = reconverge.mean_db(snr[before[-REFERENCE_SYMBOLS:]])
    return reconverge.first_reconverged(result, count, after[0], reference)


def test_window_moved_by_the_new_backoff(moved):
    _, result, _, step, _ = moved
    positions = result.pair_hook.positions
    old = [(tag, p) for _, tag, p in positions if p is not None and p < step]
    new = [(tag, p) for _, tag, p in positions if p is not None and p > step and tag.epoch != old[-1][0].epoch]
    assert new, "no reacquisition after the jump"
    assert (old[-1][0].backoff, new[0][0].backoff) == (BACKOFF_BEFORE, BACKOFF_AFTER)
    moved_by = (new[0][1] - 300 - old[-1][1]) % N_SYM
    moved_by = moved_by - N_SYM if moved_by > N_SYM // 2 else moved_by
    assert abs(moved_by + BACKOFF_AFTER - BACKOFF_BEFORE) <= 2, f"window moved by {moved_by} samples against the symbol"


def test_reconverged_after_moved_window(moved):
    _, result, _, step, found = moved
    assert found is not None, "not reconverged"
    position = result.pair_hook.positions[found][2]
    taken = (position - step) / N_SYM
    assert taken <= reconverge.LIMIT_SYMBOLS, f"reconverged {taken:.0f} symbols after the jump"


def test_no_valid_frame_with_wrong_bits_after_move(moved):
    _, _, count, _, _ = moved
    wrong = [i for i, item in enumerate(count.per_frame) if item and item[1]]
    assert not wrong and count.unmatched == 0, \
        f"{len(wrong)} valid frames with bit errors, first {wrong[:4]}, {count.unmatched} unmatched"
