# ==========================================================================
# test_pilot_own.py  Table decision and fit of the pilot estimate
# ==========================================================================

import math

import numpy as np
import pytest

from dmt import params
from dmt.params import Tag
from dmt.pilot import PilotEstimator, pilot_phase

DESIGN_SNR_DB = 10.0
UNWRAP_RANGE  = 8          # samples, at the design SNR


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
        assert -(1 << (params.SLOPE_W - 1)) <= slope < (1 << (params.SLOPE_W - 1))


def test_history_break_changes_nothing():
    rng = np.random.default_rng(70)
    first, second = PilotEstimator(), PilotEstimator()
    for number in range(50):
        pilots = received(rng, number % 2, 2.0, rng.random(), 20.0)
        a = first.estimate(Tag(number=number, epoch=0, lock=1), *pilots)
        b = second.estimate(Tag(number=3 * number + 11, window=7 * number, epoch=number % 16,
                                lock=1), *pilots)
        assert a == b
    assert first.ref == second.ref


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
