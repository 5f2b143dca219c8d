# ==========================================================================
# test_pilot_own.py  Table decision and fit of the pilot estimate
# ==========================================================================

import math

import numpy as np
import pytest

from dmt import params
from dmt.params import Tag
from dmt.pilot import PilotEstimator, backoff_slope, pilot_phase

DESIGN_SNR_DB = 10.0
UNWRAP_RANGE  = 8          # samples, at the design SNR
CLEAR_RUN     = 4          # clears in a row that restart the prediction


def received(rng, table, timing, phase=0.0, snr_db=None, gain=4.0, channel=None):
    re, im = params.pilot_values(table)
    tones = params.PILOT_TONES
    angle = 2 * np.pi * (tones * timing / params.N_FFT + phase)
    if channel is not None:
        angle = angle + channel
    value = gain * (re + 1j * im) * np.exp(1j * angle)
    if snr_db is not None:
        sigma = np.abs(value[0]) / np.sqrt(2 * 10 ** (snr_db / 10))
        value = value + sigma * (rng.standard_normal(16) + 1j * rng.standard_normal(16))
    return (np.clip(np.round(value.real), -32768, 32767).astype(int),
            np.clip(np.round(value.imag), -32768, 32767).astype(int))


def slope_error(est, timing):
    """Slope error in samples of timing."""
    return abs(est.slope - timing * (1 << 14)) / (1 << 14)


# --------------------------------------------------------------------------
# Table decision
# --------------------------------------------------------------------------
@pytest.mark.parametrize("table", [0, 1])
def test_decision_at_design_snr(table):
    rng = np.random.default_rng(10 + table)
    estimator = PilotEstimator()
    for timing in range(-UNWRAP_RANGE, UNWRAP_RANGE + 1):
        fit_ok = 0
        trials = 40
        for _ in range(trials):
            est = estimator.estimate(Tag(), *received(rng, table, timing, rng.random(), DESIGN_SNR_DB))
            assert est.table_sel == table, f"timing {timing}"
            fit_ok += est.fit_ok
            if est.fit_ok:
                assert slope_error(est, timing) < 0.5
        assert fit_ok == trials, f"timing {timing}: fit_ok in {fit_ok} of {trials}"


@pytest.mark.parametrize("table", [0, 1])
def test_decision_full_range_clean(table):
    rng = np.random.default_rng(20 + table)
    estimator = PilotEstimator()
    for timing in np.arange(-15.5, 15.6, 0.5):
        est = estimator.estimate(Tag(), *received(rng, table, timing, rng.random(), 40.0))
        assert est.table_sel == table and est.fit_ok == 1, f"timing {timing}"
        assert slope_error(est, timing) < 0.01


def test_no_false_table_beyond_unwrap_range():
    rng = np.random.default_rng(30)
    estimator = PilotEstimator()
    for table in (0, 1):
        for timing in (-15, -12, -10, 10, 12, 15):
            for _ in range(30):
                est = estimator.estimate(Tag(), *received(rng, table, timing, rng.random(), DESIGN_SNR_DB))
                if est.fit_ok:
                    assert est.table_sel == table


def test_late_window_is_not_table_one():
    # With the odd-pilot mark, table 0 ten samples late equals table 1 six early.
    rng = np.random.default_rng(40)
    estimator = PilotEstimator()
    est = estimator.estimate(Tag(), *received(rng, 0, 10, 0.2))
    assert (est.table_sel, est.fit_ok) == (0, 1)
    assert slope_error(est, 10) < 0.01
    est = estimator.estimate(Tag(), *received(rng, 1, -6, 0.2))
    assert (est.table_sel, est.fit_ok) == (1, 1)
    for snr in (DESIGN_SNR_DB, 20.0):
        for _ in range(100):
            est = estimator.estimate(Tag(), *received(rng, 0, 10, rng.random(), snr))
            assert est.table_sel == 0 or est.fit_ok == 0


# --------------------------------------------------------------------------
# Window field and the slope field
# --------------------------------------------------------------------------
def test_window_field_ignored():
    rng = np.random.default_rng(50)
    plain, windowed = PilotEstimator(), PilotEstimator()
    for window in list(range(0, 1024, 37)) + [511, 512, 1023]:
        pilots = received(rng, window % 2, rng.uniform(-6, 6), rng.random(), 20.0)
        a = plain.estimate(Tag(lock=1), *pilots)
        b = windowed.estimate(Tag(window=window, slip=1 - 2 * (window % 2), lock=1), *pilots)
        assert a == b
    assert plain.ref == windowed.ref


def test_slope_field_holds_every_fit():
    # Every unwrap step at -1/2 turn is the steepest line the fit can see.
    limit = 1 << 18
    for step in (-(1 << 15), (1 << 15) - 1):
        unwrapped = [step * (i + 1) for i in range(params.PILOTS)]
        _, slope, _ = PilotEstimator.fit(unwrapped)
        assert abs(slope) <= limit

    # The prediction held at the bound on either side of the largest and
    # the smallest backoff, and the steepest fit on top of it
    low, high = -(31 + 8 + 16) << 14, (8 + 16) << 14
    assert -(1 << (params.SLOPE_W - 1)) <= low and high < (1 << (params.SLOPE_W - 1))
    for backoff, first, second in ((31, -41.0, -54.5), (0, 10.0, 23.5)):
        estimator = PilotEstimator()
        tag = Tag(lock=1, epoch=3, backoff=backoff)
        estimator.estimate(tag, *received(None, 0, first, 0.3))
        assert estimator.followed == backoff_slope(backoff) + (8 << 10) * (1 if first > 0 else -1)
        est = estimator.estimate(tag, *received(None, 1, second, 0.6))
        assert (est.table_sel, est.fit_ok) == (1, 1)
        assert slope_error(est, second) < 0.01
        assert low <= est.slope <= high


def test_number_break_changes_nothing():
    rng = np.random.default_rng(70)
    first, second = PilotEstimator(), PilotEstimator()
    for number in range(50):
        pilots = received(rng, number % 2, -6.0, rng.random(), 20.0)
        a = first.estimate(Tag(number=number, epoch=2, lock=1, backoff=6), *pilots)
        b = second.estimate(Tag(number=3 * number + 11, window=7 * number, epoch=2, lock=1,
                                backoff=6), *pilots)
        assert a == b
    assert first.ref == second.ref


# --------------------------------------------------------------------------
# Prediction
# --------------------------------------------------------------------------
def followed_to(estimator, tag, timing):
    est = estimator.estimate(tag, *received(None, 0, timing, 0.1))
    assert est.fit_ok == 1 and slope_error(est, timing) < 0.01
    return est


def decodes(estimator, tag, timing):
    """The estimate is right on a timing that aliases from a stale prediction."""
    est = estimator.estimate(tag, *received(None, 1, timing, 0.4))
    return est.fit_ok == 1 and est.table_sel == 1 and slope_error(est, timing) < 0.01


@pytest.mark.parametrize("change", ["epoch", "lock", "backoff", "reset", "clears"])
def test_prediction_restarts(change):
    # Followed to b + 6, a symbol at b - 11 decodes only from b
    estimator = PilotEstimator()
    tag = Tag(lock=1, epoch=5, backoff=12)
    followed_to(estimator, tag, -12 + 6.0)
    assert estimator.followed == backoff_slope(12) + 6 * 1024
    if change == "epoch":
        tag = Tag(lock=1, epoch=6, backoff=12)
    elif change == "lock":
        tag = Tag(lock=0, epoch=5, backoff=12)
    elif change == "backoff":
        tag = Tag(lock=1, epoch=5, backoff=13)
    elif change == "reset":
        estimator.reset()
    else:
        noise = (np.full(16, 300), np.zeros(16, dtype=int))
        for _ in range(CLEAR_RUN):
            assert estimator.estimate(tag, *noise).fit_ok == 0
    timing = -tag.backoff - 11.0
    assert decodes(estimator, tag, timing)


def test_prediction_held_without_restart():
    # Three clears, a locked symbol without fit_ok on a new number and a
    # fit without lock in the epoch before keep the stale prediction, which
    # takes the alias of a symbol 17 samples away.
    estimator = PilotEstimator()
    tag = Tag(lock=1, epoch=5, backoff=12)
    followed_to(estimator, tag, -6.0)
    noise = (np.full(16, 300), np.zeros(16, dtype=int))
    for _ in range(CLEAR_RUN - 1):
        assert estimator.estimate(Tag(number=9, lock=1, epoch=5, backoff=12), *noise).fit_ok == 0
    assert not decodes(estimator, tag, -23.0)


def test_no_follow_without_lock():
    # A fit without lock is estimated from b and leaves the prediction there
    estimator = PilotEstimator()
    followed_to(estimator, Tag(lock=1, epoch=5, backoff=12), -6.0)
    est = estimator.estimate(Tag(lock=0, epoch=5, backoff=12), *received(None, 0, -6.0, 0.2))
    assert est.fit_ok == 1 and slope_error(est, -6.0) < 0.01
    assert estimator.followed == backoff_slope(12)
    assert decodes(estimator, Tag(lock=1, epoch=5, backoff=12), -23.0)


def test_prediction_bound():
    for side in (1, -1):
        estimator = PilotEstimator()
        tag = Tag(lock=1, epoch=1, backoff=8)
        base = backoff_slope(8)
        followed_to(estimator, tag, -8 + 10.0 * side)
        assert estimator.followed == base + side * 8 * 1024

        # From the bound -8 - 7.5 side is 15.5 away, from the fit 17.5
        assert decodes(estimator, tag, -8 - 7.5 * side)


def test_beyond_unwrap_range_at_design_snr():
    # 28 samples early at backoff 24, which the fit without prediction
    # takes for +4 with theta0 half a turn off
    rng = np.random.default_rng(60)
    estimator = PilotEstimator()
    for number in range(400):
        table = number % 2
        timing = -28.0 + 0.3 * np.sin(number / 20)
        est = estimator.estimate(Tag(number=number, lock=1, epoch=1, backoff=24),
                                 *received(rng, table, timing, rng.random(), DESIGN_SNR_DB))
        assert est.fit_ok == 1 and est.table_sel == table
        assert slope_error(est, timing) < 0.5
    unpredicted = PilotEstimator().estimate(Tag(), *received(rng, 0, -28.0, 0.25))
    assert unpredicted.fit_ok == 1 and slope_error(unpredicted, 4.0) < 0.01


def test_backoff_from_acquisition():
    # Locked at backoff 20, the host writes 0, and a dropout of one symbol
    # relocks in the same epoch, whose tags keep the backoff of 20.
    rng = np.random.default_rng(61)
    estimator = PilotEstimator()
    for number in range(20):
        estimator.estimate(Tag(number=number, lock=1, epoch=4, backoff=20),
                           *received(rng, 0, -20.3, rng.random(), 20.0))
    estimator.estimate(Tag(number=20, lock=0, epoch=4, backoff=20),
                       np.zeros(16, dtype=int), np.zeros(16, dtype=int))
    est = estimator.estimate(Tag(number=21, lock=1, epoch=4, backoff=20),
                             *received(rng, 0, -20.3, 0.25, 20.0))
    assert est.fit_ok == 1 and slope_error(est, -20.3) < 0.5
    assert abs((est.theta0 - 0.25 * 65536 + 32768) % 65536 - 32768) < 1500

    # A restart from the register value fits the alias cleanly
    stale = PilotEstimator().estimate(Tag(lock=0, backoff=0), *received(rng, 0, -20.3, 0.25))
    assert stale.fit_ok == 1 and slope_error(stale, 11.7) < 0.01
    assert abs((stale.theta0 - 0.75 * 65536 + 32768) % 65536 - 32768) < 20


def test_prediction_changes_only_rounding():
    # Where both unwraps take the same steps, the estimate slope differs from
    # the fit without prediction at most by one LSB towards the sign of P,
    # and theta0 by one LSB the other way.
    rng = np.random.default_rng(62)
    estimator = PilotEstimator()
    seen = set()
    for _ in range(4000):
        prediction = int(rng.integers(-39936, 8193))
        timing = rng.uniform(-12, 12) + prediction / 1024
        theta = rng.random()
        phases = [int(round(((theta + k * timing / 1024 + rng.normal(0, 0.01)) % 1) * 65536)) % 65536
                  for k in params.PILOT_TONES]
        plain = estimator.unwrapped(phases, 0)
        predicted = estimator.unwrapped(phases, 0, prediction)
        steps = {plain[i] - predicted[i] - prediction * (1 + 2 * i) for i in range(16)}
        if len(steps) != 1:
            continue
        _, slope, theta0 = PilotEstimator.fit(plain)
        _, fitted, fitted_theta = PilotEstimator.fit(predicted)
        difference = (fitted + 16 * prediction - slope, (fitted_theta - theta0 + 32768) % 65536 - 32768)
        sign = 1 if prediction > 0 else -1
        assert difference in ((0, 0), (sign, -sign))
        seen.add(difference)
    assert len(seen) == 3


# --------------------------------------------------------------------------
# References
# --------------------------------------------------------------------------
def test_references_learn_channel_phase():
    rng = np.random.default_rng(80)
    estimator = PilotEstimator()
    channel = rng.uniform(-0.5, 0.5, 16)
    index = np.arange(16)
    line = np.polyval(np.polyfit(index, channel, 1), index)
    bent = channel - line
    first = estimator.estimate(Tag(lock=1), *received(rng, 0, 1.0, 0.3, None, channel=channel))
    for _ in range(600):
        estimator.estimate(Tag(lock=1), *received(rng, 0, 1.0, 0.3, 30.0, channel=channel))
    learned = np.array(estimator.ref) / (1 << 22) * 2 * np.pi
    learned = (learned + np.pi) % (2 * np.pi) - np.pi
    learned = learned - np.polyval(np.polyfit(index, learned, 1), index)
    assert np.max(np.abs(learned - bent)) < 0.02
    assert first.fit_ok == 1


def test_references_hold_without_lock():
    rng = np.random.default_rng(90)
    estimator = PilotEstimator()
    channel = rng.uniform(-0.5, 0.5, 16)
    for _ in range(50):
        estimator.estimate(Tag(lock=1), *received(rng, 0, 0.0, 0.3, 20.0, channel=channel))
    held = list(estimator.ref)
    for _ in range(50):
        est = estimator.estimate(Tag(lock=0), *received(rng, 1, 3.0, 0.8, 20.0, channel=channel))
        assert est.fit_ok == 1
    assert estimator.ref == held


# --------------------------------------------------------------------------
# CORDIC
# --------------------------------------------------------------------------
def test_pilot_phase_accuracy():
    for step in range(0, 4096, 7):
        angle = step / 4096
        for magnitude in (1000, 20000, 46000):
            re = magnitude * math.cos(2 * math.pi * angle)
            im = magnitude * math.sin(2 * math.pi * angle)
            ref_re, ref_im = int(params.REF_RE[16]), int(params.REF_IM[16])
            x, y = round((re * ref_re - im * ref_im) / 2), round((re * ref_im + im * ref_re) / 2)
            phase = pilot_phase(0, x, y)
            error = (phase - angle * 65536 + 32768) % 65536 - 32768
            rounding = 1.0 / magnitude * 65536 / (2 * math.pi)
            assert abs(error) <= 2 + rounding, f"angle {angle} magnitude {magnitude}"
