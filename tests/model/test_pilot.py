# ==========================================================================
# test_pilot.py  Pilot phase estimate, table decision and references
# ==========================================================================

import math

import numpy as np
import pytest

from dmt import pilot
from dmt.params import Tag

import spec_ref

TURN16 = 1 << 16
GAIN = 4.0


def circular(value, modulus):
    value = (int(value) + modulus // 2) % modulus
    return value - modulus // 2


def pilots(table, timing, phase, rng=None, snr_db=None, gain=GAIN, bend=None):
    """Pilots of a symbol whose window is timing samples late, phase in turns."""
    angle = 2 * np.pi * (phase + spec_ref.PILOT_TONES * timing / 1024)
    if bend is not None:
        angle = angle + bend
    value = gain * spec_ref.pilot_values(table) * np.exp(1j * angle)
    if snr_db is not None:
        sigma = abs(value[0]) / math.sqrt(2 * 10 ** (snr_db / 10))
        value = value + sigma * (rng.standard_normal(16) + 1j * rng.standard_normal(16))
    return np.round(value.real).astype(np.int64), np.round(value.imag).astype(np.int64)


def phase_error_lsb(magnitude):
    """Bound of one pilot phase in 2^-16 turn, from section 3.5.4."""
    return 2 + TURN16 / (2 * math.pi * magnitude)


def tolerances(magnitude):
    # The intercept is a mean of the pilot phases and the slope weights them
    # by (i - 7.5) / 340, so the slope error per tone in 2^-24 turn is at
    # most 64 * 256 / (340 * 32) of the phase error, plus its rounding.
    per_pilot = phase_error_lsb(magnitude)
    slope = 1.506 * per_pilot + 0.55
    theta = per_pilot + 0.5 + slope
    return theta, slope


def estimate(estimator, table, timing, phase, window=0, lock=1, **kwargs):
    p_re, p_im = pilots(table, timing, phase, **kwargs)
    return estimator.estimate(Tag(number=1, window=window, lock=lock), p_re, p_im)


def check_line(est, timing, phase, magnitude=GAIN * 1024 * math.sqrt(2)):
    theta_tol, slope_tol = tolerances(magnitude)
    theta = circular(est.theta0 - round(phase * TURN16), TURN16)
    assert abs(theta) <= theta_tol, f"theta0 off by {theta}"
    assert abs(est.slope - timing * (1 << 14)) <= slope_tol, f"slope {est.slope}"


# --------------------------------------------------------------------------
# Pilot phase of section 3.5.4
# --------------------------------------------------------------------------
def test_pilot_phase_accuracy():
    rng = np.random.default_rng(31)
    for magnitude in (1000, 3000, 10000, 46000):
        for _ in range(200):
            index = int(rng.integers(16))
            angle = rng.uniform(0, 2 * np.pi)
            reference = spec_ref.REF[spec_ref.PILOT_TONES[index]]
            value = magnitude / math.sqrt(2) * reference * np.exp(1j * angle)
            re, im = int(round(value.real)), int(round(value.imag))
            phase = pilot.pilot_phase(index, re, im)
            assert 0 <= phase < TURN16
            true = math.atan2(im, re) - np.angle(reference)
            error = circular(phase - round(true / (2 * np.pi) * TURN16), TURN16)
            assert abs(error) <= phase_error_lsb(magnitude)


# --------------------------------------------------------------------------
# Fit arithmetic of section 3.5.5 and residual of section 3.5.6
# --------------------------------------------------------------------------
def spec_fit(unwrapped):
    sum0 = int(sum(unwrapped))
    running = np.cumsum(unwrapped)
    sum1 = int(sum(running))
    total = 17 * sum0 - 2 * sum1
    slope = (197379 * total + (1 << 23)) >> 24
    theta0 = (((sum0 + 8) >> 4) - slope) % TURN16
    return sum0, slope, theta0


def test_fit_arithmetic():
    rng = np.random.default_rng(32)
    for _ in range(500):
        steps = rng.integers(-(1 << 15), 1 << 15, 16)
        unwrapped = [int(v) for v in np.cumsum(steps)]
        got = pilot.PilotEstimator.fit(unwrapped)
        sum0, slope, theta0 = spec_fit(unwrapped)
        assert int(got[0]) == sum0
        assert int(got[1]) == slope
        assert int(got[2]) % TURN16 == theta0


def test_fit_errors_and_residual():
    rng = np.random.default_rng(33)
    for _ in range(300):
        steps = rng.integers(-(1 << 13), 1 << 13, 16)
        unwrapped = [int(v) for v in np.cumsum(steps)]
        sum0, slope, _ = spec_fit(unwrapped)
        errors = [int(v) for v in pilot.PilotEstimator.errors(unwrapped, sum0, slope)]
        want = [256 * unwrapped[i] - (16 * sum0 + 16 * slope * (2 * i - 15)) for i in range(16)]
        assert errors == want

        coarse = [min(255, max(-255, (e + (1 << 15)) >> 16)) for e in want]
        assert int(pilot.PilotEstimator.residual_sum(want)) == sum(c * c for c in coarse)


def test_residual_limit():
    big = [(300 << 16), -(300 << 16)] + [0] * 14
    assert int(pilot.PilotEstimator.residual_sum(big)) == 2 * 255 * 255
    half = [(1 << 15), -(1 << 15) - 1] + [0] * 14
    assert int(pilot.PilotEstimator.residual_sum(half)) == 2


# --------------------------------------------------------------------------
# Table decision and line over the unwrap range
# --------------------------------------------------------------------------
@pytest.mark.parametrize("table", [0, 1])
def test_timing_sweep(table):
    rng = np.random.default_rng(34 + table)
    estimator = pilot.PilotEstimator()
    for timing in np.arange(-15.5, 16.0, 0.5):
        phase = rng.uniform()
        est = estimate(estimator, table, timing, phase, lock=0)
        assert est.table_sel == table, f"timing {timing}"
        assert est.fit_ok == 1, f"timing {timing}"
        check_line(est, timing, phase)


def test_table0_ten_late():
    estimator = pilot.PilotEstimator()
    for phase in np.linspace(0, 1, 16, endpoint=False):
        est = estimate(estimator, 0, 10, phase, lock=0)
        assert (est.table_sel, est.fit_ok) == (0, 1)
        check_line(est, 10, phase)

        est = estimate(estimator, 1, -6, phase, lock=0)
        assert (est.table_sel, est.fit_ok) == (1, 1)
        check_line(est, -6, phase)


@pytest.mark.parametrize("snr_db, timing_range", [(10, 7), (20, 12)])
def test_design_snr(snr_db, timing_range):
    rng = np.random.default_rng(36 + snr_db)
    estimator = pilot.PilotEstimator()
    refused = 0
    for _ in range(2000):
        table = int(rng.integers(2))
        timing = rng.uniform(-timing_range, timing_range)
        est = estimate(estimator, table, timing, rng.uniform(), lock=0,
                       rng=rng, snr_db=snr_db, gain=290 / 1448)
        if est.fit_ok:
            assert est.table_sel == table
        else:
            refused += 1
    assert refused <= 2


def test_noise_only_refused():
    rng = np.random.default_rng(37)
    estimator = pilot.PilotEstimator()
    for _ in range(500):
        p_re = np.round(rng.standard_normal(16) * 300).astype(np.int64)
        p_im = np.round(rng.standard_normal(16) * 300).astype(np.int64)
        est = estimator.estimate(Tag(number=1, lock=1), p_re, p_im)
        assert est.fit_ok == 0
    assert all(int(value) == 0 for value in estimator.ref)


@pytest.mark.parametrize("table", [0, 1])
def test_fit_max_threshold(table):
    # Fit errors that are whole multiples of 2^-8 turn and carry no mean and
    # no slope give RSS as the sum of their squares, here 8,192 and 8,194
    at_limit = [22, -22, -22, 22, 22, -22, -22, 22, 22, -18, -30, 26, 22, -22, -22, 22]
    beyond = [22, -22, -22, 21, 24, -21, -28, 28, 18, -18, -22, 16, 28, -24, -22, 22]
    assert sum(v * v for v in at_limit) == 8192 and sum(v * v for v in beyond) == 8194
    rng = np.random.default_rng(45 + table)
    estimator = pilot.PilotEstimator()
    for _ in range(20):
        timing, phase = rng.uniform(-8, 8), rng.uniform()
        for errors, fit_ok in ((at_limit, 1), (beyond, 0)):
            channel = 2 * np.pi * np.array(errors) / 256
            est = estimate(estimator, table, timing, phase, lock=0, bend=channel)
            assert est.table_sel == table
            assert est.fit_ok == fit_ok


def float_residuals(turns):
    """RSS of both table hypotheses in 2^-16 turn^2, from unwrapped phases in turns."""
    index = np.arange(16) - 7.5
    result = []
    for table in (0, 1):
        residual = turns + 0.5 * np.isin(np.arange(16), spec_ref.MARK_SET) * table
        steps = (np.diff(residual) + 0.5) % 1 - 0.5
        unwrapped = np.concatenate([[(residual[0] + 0.5) % 1 - 0.5], steps]).cumsum()
        line = unwrapped.mean() + index * np.dot(unwrapped, index) / np.dot(index, index)
        coarse = np.clip((unwrapped - line) * 256, -255, 255)
        result.append(float(np.sum(coarse ** 2)))
    return result


def test_decision_rule():
    # A fraction of the mark, without its line, moves the pilots from one
    # table towards the other. Cases within 1,500 units of a threshold are
    # left out, because the coarse rounding moves RSS by up to about that.
    index = np.arange(16) - 7.5
    mark = 0.5 * np.isin(np.arange(16), spec_ref.MARK_SET)
    mark = mark - mark.mean() - index * np.dot(mark, index) / np.dot(index, index)
    rng = np.random.default_rng(47)
    estimator = pilot.PilotEstimator()
    seen = set()
    for fraction in np.linspace(0, 0.7, 71):
        timing, phase = rng.uniform(-6, 6), rng.uniform()
        turns = phase + spec_ref.PILOT_TONES * timing / 1024 + fraction * mark
        rss = float_residuals(turns)
        chosen = 1 if rss[1] < rss[0] else 0
        fit, gap = rss[chosen], rss[1 - chosen] - rss[chosen]
        if min(abs(fit - 8192), abs(gap - 16384), abs(rss[1] - rss[0])) < 1500:
            continue
        fit_ok = int(fit <= 8192 and gap >= 16384)
        est = estimate(estimator, 0, timing, phase, lock=0, bend=2 * np.pi * fraction * mark)
        assert (est.table_sel, est.fit_ok) == (chosen, fit_ok), fraction
        seen.add((chosen, fit_ok, fit <= 8192))
    assert {(0, 1, True), (0, 0, False), (1, 0, False), (1, 1, True)} <= seen


# --------------------------------------------------------------------------
# Window field and slope range, sections 3.5.7 and 4
# --------------------------------------------------------------------------
@pytest.mark.parametrize("window", [1, 5, 20, 31, 63, 64, 65, 512, 1000, 1023])
def test_window_field_ignored(window):
    rng = np.random.default_rng(38 + window)
    estimator = pilot.PilotEstimator()
    for table in (0, 1):
        for timing in (-15, -7.5, -3, 0, 2.5, 7, 12):
            phase = rng.uniform()
            p_re, p_im = pilots(table, timing, phase)
            plain = estimator.estimate(Tag(number=1, window=0, lock=0), p_re, p_im)
            est = estimator.estimate(Tag(number=1, window=window, lock=0), p_re, p_im)
            assert est == plain
            assert (est.table_sel, est.fit_ok) == (table, 1)
            check_line(est, timing, phase)


def test_slope_within_field():
    rng = np.random.default_rng(46)
    estimator = pilot.PilotEstimator()

    # Unwrap steps near half a turn either way give the largest slopes
    for timing in np.linspace(-16, 16, 65):
        for table in (0, 1):
            est = estimate(estimator, table, timing, rng.uniform(), lock=0)
            assert abs(est.slope) <= (1 << 18)
    for _ in range(500):
        p_re = np.round(rng.standard_normal(16) * 3000).astype(np.int64)
        p_im = np.round(rng.standard_normal(16) * 3000).astype(np.int64)
        est = estimator.estimate(Tag(number=1, window=int(rng.integers(1024)), lock=0), p_re, p_im)
        assert abs(est.slope) <= (1 << 18)
        assert 0 <= est.theta0 < TURN16


def test_unwrapped_residuals():
    rng = np.random.default_rng(39)
    estimator = pilot.PilotEstimator()

    # Give the references a bend first, so the residual shows which bits it uses
    train(estimator, rng, bend(rng, 0.4), 200)
    references = [int(value) >> 6 for value in estimator.ref]
    assert any(references)
    for _ in range(200):
        phases = [int(v) for v in rng.integers(0, TURN16, 16)]
        table = int(rng.integers(2))
        got = [int(v) for v in estimator.unwrapped(phases, table)]

        want = []
        for i in range(16):
            residual = phases[i] - references[i]
            if table and i in spec_ref.MARK_SET:
                residual += 1 << 15
            residual = circular(residual, TURN16)
            if want:
                residual = want[-1] + circular(residual - want[-1], TURN16)
            want.append(residual)
        assert got == want


# --------------------------------------------------------------------------
# Reference adaptation of section 3.5.8
# --------------------------------------------------------------------------
def bend(rng, rms):
    """Channel phase across the pilots with no mean and no slope, in rad."""
    index = np.arange(16) - 7.5
    values = rng.standard_normal(16)
    values -= values.mean()
    values -= index * np.dot(values, index) / np.dot(index, index)
    return values * rms / np.sqrt(np.mean(values ** 2))


def reference_phases(estimator):
    return [int(value) >> 6 for value in estimator.ref]


def train(estimator, rng, channel, count, lock=1, window=0):
    for _ in range(count):
        table = int(rng.integers(2))
        estimate(estimator, table, rng.uniform(-6, 6), rng.uniform(),
                 window=window, lock=lock, bend=channel)


def test_references_learn_bend():
    rng = np.random.default_rng(40)
    channel = bend(rng, 0.3)
    estimator = pilot.PilotEstimator()
    assert all(int(value) == 0 for value in estimator.ref)

    train(estimator, rng, channel, 700)
    tolerance = 2 * phase_error_lsb(GAIN * 1448) + 2
    for got, want in zip(reference_phases(estimator), channel / (2 * np.pi) * TURN16):
        assert abs(circular(got - round(want), TURN16)) <= tolerance

    estimator.reset()
    assert all(int(value) == 0 for value in estimator.ref)


def test_reference_step():
    rng = np.random.default_rng(41)
    channel = bend(rng, 0.3)
    estimator = pilot.PilotEstimator()
    estimate(estimator, 0, 2.0, 0.1, lock=1, bend=channel)

    # One step moves each reference by a 64th of its fit error
    step = [circular(value, 1 << 22) for value in estimator.ref]
    want = channel / (2 * np.pi) * TURN16
    for got, target in zip(step, want):
        assert abs(got - target) <= phase_error_lsb(GAIN * 1448) + 1


def test_references_hold_without_lock():
    rng = np.random.default_rng(42)
    channel = bend(rng, 0.3)
    estimator = pilot.PilotEstimator()
    train(estimator, rng, channel, 100, lock=0)
    assert all(int(value) == 0 for value in estimator.ref)

    train(estimator, rng, channel, 100, lock=1)
    learned = list(estimator.ref)
    assert any(learned)
    train(estimator, rng, channel * 2, 50, lock=0)
    assert list(estimator.ref) == learned


def test_references_hold_without_fit():
    rng = np.random.default_rng(43)
    estimator = pilot.PilotEstimator()

    # A bend of 1 rad RMS leaves about 16 rad^2, beyond FIT_MAX
    channel = bend(rng, 1.0)
    for _ in range(50):
        est = estimate(estimator, 0, rng.uniform(-4, 4), rng.uniform(), lock=1, bend=channel)
        assert est.fit_ok == 0
    assert all(int(value) == 0 for value in estimator.ref)


def test_estimate_has_no_memory():
    rng = np.random.default_rng(44)
    estimator = pilot.PilotEstimator()
    first = estimate(estimator, 1, 3.3, 0.7, lock=0)
    for _ in range(20):
        estimate(estimator, int(rng.integers(2)), rng.uniform(-9, 9), rng.uniform(), lock=0)
    assert estimate(estimator, 1, 3.3, 0.7, lock=0) == first
