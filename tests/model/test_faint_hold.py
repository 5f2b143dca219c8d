# ==========================================================================
# test_faint_hold.py  Level step down with a timing jump over the lane
# ==========================================================================

import numpy as np
import pytest

from dmt import cases, channel, lane
from dmt.params import N_FFT, N_SYM

import reconverge

# Lock test of the symbol sync with the controls of the run
LOCK_WINDOW = 24
LOCK_GUARD  = 4             # at backoff 8
COPY_SHIFT  = 4
STRICT_SHIFT = 6
NOISE_SHIFT = 7
FAINT_RATIO = 8
FAINT_LIMIT = 16
LOCK_FRAC   = 4
MIN_ENERGY  = 4

STEP_SYMBOL       = 160
STEP_DB           = -12.0
JUMP              = 300
REFERENCE_SYMBOLS = 200
SYMBOLS           = STEP_SYMBOL + reconverge.LIMIT_SYMBOLS + reconverge.CLEAN_SYMBOLS + 64


def level_step_scenario():
    """QPSK traffic, then the signal 12 dB down and 300 samples later.

    The link is wide with an ideal DAC and the level is 20 ADC steps RMS,
    so that QPSK stays free of bit errors 12 dB down. The energy floor is
    lowered so that the weaker signal stays bright and can be acquired
    again.
    """
    qpsk = cases.qpsk_table()
    wide = channel.Link(dac_rolloff=0.0, tx_bandwidth=2e9, rx_bandwidth=2e9)
    return cases.Scenario(
        "level_step_long", SYMBOLS, link=wide, seed=3, adc_rms=20.0, snr_db=40.0,
        tx_tables=(cases.loading.training_table(), qpsk), tx_steps=[(30, 1, None)],
        host=cases.bring_up(qpsk, start=2, fast=3),
        level_steps=[(STEP_SYMBOL, STEP_DB, JUMP)],
        sync_writes=[(0, lane.SYNC_LOCK, MIN_ENERGY << 16 | LOCK_FRAC)])


def lock_test(samples, tail, reference, noise=None, strict=False):
    """Pass, faint, 2E, 2 P- and the strict verdict of the lock window at a
    tail position (section 3.2.3).

    With noise None the copy test is left out. After a symbol that did not
    pass, the strict limit applies.
    """
    last = tail - LOCK_GUARD
    new = samples[last - LOCK_WINDOW + 1:last + 1]
    old = samples[last - LOCK_WINDOW + 1 - N_FFT:last + 1 - N_FFT]
    c4 = 4 * int(np.sum(new * old))
    e2 = 2 * int(np.sum(new * new + old * old))
    bright = e2 >= 32 * MIN_ENERGY
    passed = bright and 8 * c4 >= LOCK_FRAC * e2
    within = False
    if noise is not None:
        limit = reference + (min(noise, reference >> 5) << NOISE_SHIFT)
        within = (e2 - c4) << STRICT_SHIFT <= limit
        passed = passed and (within if strict else (e2 - c4) << COPY_SHIFT <= limit)
    return passed, bright and FAINT_RATIO * e2 < reference, e2, e2 - c4, within


@pytest.fixture(scope="module")
def run():
    scenario = level_step_scenario()
    stream, result = cases.run(scenario, lane.Lane(), track=True)
    count = lane.BitChecker(stream.payload).count(result.frames)
    return scenario, stream, result, count, cases.level_step_samples(scenario)[0]


def faint_failures(samples, positions):
    """Indices of the captured symbols that are faint and fail while in lock.

    The reference of each epoch starts from its first captured symbol and
    follows the passing ones, and a failure that is not faint leaves lock.
    """
    found = []
    epoch, reference, noise, locked, strict = None, None, None, False, False
    for index, (_, tag, position) in enumerate(positions):
        if position is None:
            continue
        if tag.epoch != epoch:
            epoch, reference, noise, locked = tag.epoch, None, None, True
        passed, faint, energy, mismatch, within = lock_test(
            samples, position + N_FFT - 1 + tag.backoff, reference or 0, noise, strict)
        strict = not passed
        if reference is None:
            reference, noise = energy, mismatch
        if passed:
            if within:
                noise += (mismatch - noise) // 16
            reference += (energy - reference) // 16
            locked = True
        elif faint and locked:
            found.append(index)
        else:
            locked = False
    return found


def transmitted(scenario, step, position):
    """Transmitted symbol whose body a window at this ADC sample covers."""
    shift = JUMP if position >= step else 0
    return int(round((position - scenario.delay - shift - (N_SYM - N_FFT)) / N_SYM))


# --------------------------------------------------------------------------
# Stimulus
# --------------------------------------------------------------------------
def test_step_gives_faint_failing_symbols(run):
    """The symbols judged at the old timing after the step are faint and fail.

    The reference starts from the first captured symbol rather than from
    the probe, which the faint margin of 3 dB covers.
    """
    scenario, stream, result, _, step = run
    positions = result.pair_hook.positions
    first_epoch = positions[0][1].epoch
    tails = [p + N_FFT - 1 + tag.backoff for _, tag, p in positions
             if tag.epoch == first_epoch and p is not None]
    reference = noise = None
    strict = False
    kinds = []
    for tail in tails:
        passed, faint, energy, mismatch, within = lock_test(stream.samples, tail, reference or 0,
                                                            noise, strict)
        strict = not passed
        if reference is None:
            reference, noise = energy, mismatch
        if tail - LOCK_GUARD >= step:
            kinds.append("P" if passed else "f" if faint else "x")
        elif passed:
            if within:
                noise += (mismatch - noise) // 16
            reference += (energy - reference) // 16
    assert kinds, "no symbol of the first epoch was captured after the step"
    assert kinds[:FAINT_LIMIT + 1] == ["f"] * min(len(kinds), FAINT_LIMIT + 1), \
        f"symbols after the step judged {''.join(kinds)}"


# --------------------------------------------------------------------------
# Bound, reacquisition and reconvergence
# --------------------------------------------------------------------------
def test_lock_ends_on_the_bound(run):
    """Sixteen faint symbols after the step keep the lock state, so they are
    still captured in the old epoch, where the flywheel would have stopped
    after four. Their tags show lock 0, and the 17th ends the lock."""
    scenario, _, result, _, step = run
    positions = result.pair_hook.positions
    first_epoch = positions[0][1].epoch
    old = [(tag.lock, p + N_FFT - 1 + tag.backoff > step) for _, tag, p in positions
           if tag.epoch == first_epoch and p is not None]
    before = [lock for lock, after in old if not after]
    held = [lock for lock, after in old if after]
    assert before[-8:] == [1] * 8, f"lock before the step {before[-8:]}"
    assert len(held) >= FAINT_LIMIT, f"{len(held)} symbols of the old epoch after the step"
    assert held[:FAINT_LIMIT] == [0] * FAINT_LIMIT, f"lock after the step {held[:FAINT_LIMIT]}"
    assert held[FAINT_LIMIT:] in ([], [0]), \
        f"{len(held)} symbols of the old epoch after the step, lock {held[FAINT_LIMIT:FAINT_LIMIT + 8]}"


def test_sym_lock_low_through_the_faint_run(run):
    """sym_lock is high before the step and low from the first faint decision
    to the relock, sampled once a symbol in a sync of its own."""
    _, stream, _, _, step = run
    assert all(event.kind == "write" and event.word == 0 for event in stream.sample_events), \
        "scenario has sample events other than writes at word 0"
    replay = lane.Lane()
    for event in stream.sample_events:
        replay.sync_write(*event.write)
    words = np.asarray(stream.words, dtype=np.int64).reshape(-1, 8)
    chunk = N_SYM // 8
    levels = []
    for start in range(0, len(words), chunk):
        replay.sync.push_words(words[start:start + chunk])
        levels.append(((start + chunk) * 8, replay.sync.sym_lock))
    before = [level for end, level in levels if step - 20 * N_SYM <= end < step]
    faint = [level for end, level in levels if step + 2 * N_SYM <= end <= step + 22 * N_SYM]
    assert before == [1] * 20, f"sym_lock before the step {before}"
    assert faint == [0] * len(faint) and len(faint) >= 20, f"sym_lock after the step {faint}"
    assert levels[-1][1] == 1, "sym_lock low at the end of the run"


def test_reacquired_at_the_new_timing(run):
    """The probe that passes lies 6.2 to 7.2 symbols after the tail of the
    17th held symbol (section 3.2.7), and the new window sits against the
    symbol where the old one did."""
    scenario, _, result, _, step = run
    positions = [(tag, p) for _, tag, p in result.pair_hook.positions if p is not None]
    first_epoch = positions[0][0].epoch
    held = [p + N_FFT - 1 + tag.backoff for tag, p in positions
            if tag.epoch == first_epoch and p + N_FFT - 1 + tag.backoff > step]
    new = [(tag, p) for tag, p in positions if tag.epoch != first_epoch]
    assert held and new, "no reacquisition after the step"
    tag, position = new[0]
    probe = position + N_FFT - 1 + tag.backoff - 2 * N_SYM
    relock = (probe - (held[0] + FAINT_LIMIT * N_SYM)) / N_SYM
    assert 6.2 <= relock <= 7.2, f"probe {relock:.2f} symbols after the tail of the 17th"
    before = max(p for _, p in positions if p < step)
    offsets = [(before - scenario.delay) % N_SYM, (position - scenario.delay - JUMP) % N_SYM]
    assert abs(offsets[1] - offsets[0]) <= 2, f"window against the symbol before and after {offsets}"


def test_reconverged_within_limit(run):
    """Section 10.2 criterion, with the error power taken against the level after the step.

    The lane's SNR falls with the signal, because the receiver noise stays,
    so the value before the event cannot be reached again. The reference is
    the mean over the last 200 symbols of the run instead, as for the
    training SNR of the converge run.
    """
    scenario, _, result, count, step = run
    snr = lane.snr_db(result.records)
    after = [i for i, (_, _, p) in enumerate(result.pair_hook.positions)
             if p is not None and transmitted(scenario, step, p) >= STEP_SYMBOL]
    assert after, "no symbol after the step"
    reference = reconverge.mean_db(snr[-REFERENCE_SYMBOLS:])
    assert not np.isnan(reference), "lane not adapting at the end of the run"
    found = reconverge.first_reconverged(result, count, after[0], reference)
    assert found is not None, "not reconverged within the run"
    taken = transmitted(scenario, step, result.pair_hook.positions[found][2]) - STEP_SYMBOL
    assert taken <= reconverge.LIMIT_SYMBOLS, \
        f"reconverged {taken} symbols after the step, limit {reconverge.LIMIT_SYMBOLS}"


# --------------------------------------------------------------------------
# Invalid frames
# --------------------------------------------------------------------------
def test_frames_without_pass_or_fit_are_invalid(run):
    """A symbol that neither passes the lock test nor has fit_ok leaves an invalid frame."""
    _, stream, result, _, _ = run
    wrong = []
    for (_, tag, position), record, frame in zip(result.pair_hook.positions, result.records,
                                                 result.frames):
        if position is None:
            continue
        passed = lock_test(stream.samples, position + N_FFT - 1 + tag.backoff, 0)[0]
        if not passed and not record.fit_ok and frame.valid:
            wrong.append(tag.number)
    assert not wrong, f"valid frames of symbols without a pass or fit_ok: {wrong[:8]}"


def test_no_valid_frame_with_wrong_bits(run):
    _, _, result, count, _ = run
    wrong = [number for number, item in enumerate(count.per_frame) if item and item[1]]
    assert count.bits > 0
    assert not wrong and count.unmatched == 0, \
        f"{len(wrong)} valid frames with bit errors, {count.unmatched} unmatched"


# --------------------------------------------------------------------------
# Short jumps
# --------------------------------------------------------------------------
@pytest.mark.parametrize("jump", [32, 48, 64, 100])
def test_short_jump_frames_not_valid(jump):
    """After a jump of tens of samples the pilots can still fit a line 32
    samples from the true one, so fit_ok alone does not mark the held
    symbols, whose data tones are wrong. The frames of the faint symbols
    that fail must leave invalid (section 3.2.3)."""
    scenario = level_step_scenario()
    scenario.symbols = STEP_SYMBOL + 60
    scenario.level_steps = [(STEP_SYMBOL, STEP_DB, jump)]
    stream, result = cases.run(scenario, lane.Lane(), track=True)
    faint = faint_failures(stream.samples, result.pair_hook.positions)
    valid = [result.frames[i].number for i in faint if result.frames[i].valid]
    count = lane.BitChecker(stream.payload).count(result.frames)
    wrong = [(frame.number, item[1]) for frame, item in zip(result.frames, count.per_frame)
             if item is not None and item[1]]
    assert len(faint) >= FAINT_LIMIT and not valid and not wrong and count.unmatched == 0, \
        f"{len(valid)} of {len(faint)} faint failing symbols left valid frames {valid[:4]}, " \
        f"{len(wrong)} valid frames with bit errors (number, errors) {wrong[:4]}, " \
        f"{count.unmatched} unmatched"
