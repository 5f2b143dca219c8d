#!/usr/bin/env python3
# ==========================================================================
# pilot_figures.py  Decision and unwrap figures of the pilot estimate
# ==========================================================================
"""usage: pilot_figures.py [PROCESSES]"""

import sys
from multiprocessing import Pool

import numpy as np

from dmt import params
from dmt.params import Tag
from dmt.pilot import FIT_MAX, PilotEstimator, pilot_phase

RAD2      = (256 / (2 * np.pi)) ** 2    # residual units per rad^2
GAIN      = 0.2                         # pilot of 290 LSB
SLIP_RSS  = 20.0                        # rad^2, above any unslipped residual
CHUNK     = 5000


def received(rng, table, timing, snr_db, bend=None):
    re, im = params.pilot_values(table)
    pilot = GAIN * (re + 1j * im)
    angle = 2 * np.pi * (params.PILOT_TONES * timing / params.N_FFT + rng.random())
    if bend is not None:
        angle = angle + bend
    sigma = np.abs(pilot[0]) / np.sqrt(2 * 10 ** (snr_db / 10))
    value = pilot * np.exp(1j * angle) + sigma * (rng.standard_normal(16) + 1j * rng.standard_normal(16))
    return np.round(value.real).astype(int), np.round(value.imag).astype(int)


# --------------------------------------------------------------------------
# Residual sums of both tables
# --------------------------------------------------------------------------
def decision_chunk(job):
    seed, snr_db, low, high, count = job
    rng = np.random.default_rng(seed)
    estimator = PilotEstimator()
    rows = []
    for _ in range(count):
        table = int(rng.integers(2))
        timing = rng.uniform(low, high) if low != high else low * (1 if rng.random() < 0.5 else -1)
        p_re, p_im = received(rng, table, timing, snr_db)
        phases = [pilot_phase(i, p_re[i], p_im[i]) for i in range(16)]
        sums = []
        for hypothesis in (0, 1):
            unwrapped = estimator.unwrapped(phases, hypothesis)
            sum0, slope, _ = estimator.fit(unwrapped)
            sums.append(estimator.residual_sum(estimator.errors(unwrapped, sum0, slope)))
        est = estimator.estimate(Tag(), p_re, p_im)
        rows.append((sums[table], sums[1 - table], est.fit_ok, est.table_sel == table))
    return rows


def decision(pool, seed, snr_db, low, high, count, label):
    jobs = [(seed + n, snr_db, low, high, CHUNK) for n in range(count // CHUNK)]
    rows = np.array([row for chunk in pool.map(decision_chunk, jobs) for row in chunk], dtype=float)
    right, wrong = rows[:, 0] / RAD2, rows[:, 1] / RAD2
    clear = rows[:, 2] == 0
    slips = right >= SLIP_RSS
    unslipped = right[~slips]
    wrong_ok = np.sum((rows[:, 3] == 0) & (rows[:, 2] == 1))
    print(f"{label}: {len(rows)} symbols, right mean {right.mean():.2f} rad^2, "
          f"above FIT_MAX {np.sum(right > FIT_MAX / RAD2)} ({np.sum(slips)} slips), "
          f"largest without slip {unslipped.max():.2f}, wrong min {wrong.min():.2f}, "
          f"fit_ok clear {np.sum(clear)}, wrong table with fit_ok {wrong_ok}")


# --------------------------------------------------------------------------
# Start-up with a bent channel phase
# --------------------------------------------------------------------------
def bend_trial(job):
    seed, rms = job
    rng = np.random.default_rng(seed)
    index = np.arange(16)
    bend = rng.standard_normal(16)
    bend -= np.polyval(np.polyfit(index, bend, 1), index)
    bend *= rms / np.sqrt(np.mean(bend ** 2))
    estimator = PilotEstimator()
    fit_ok = 0
    for _ in range(300):
        est = estimator.estimate(Tag(lock=1), *received(rng, int(rng.integers(2)), 1.0, 10.0, bend))
        fit_ok += est.fit_ok
    return fit_ok >= 250


def main():
    processes = int(sys.argv[1]) if len(sys.argv) > 1 else 8
    with Pool(processes) as pool:
        decision(pool, 1000, 10.0, -8.0, 8.0, 400000, "10 dB, |tau| <= 8")
        decision(pool, 2000, 10.0, 9.0, 9.0, 20000, "10 dB, tau = +-9")
        decision(pool, 3000, 20.0, 14.0, 14.0, 20000, "20 dB, tau = +-14")
        for rms in (0.5, 0.6):
            learned = pool.map(bend_trial, [(4000 + n, rms) for n in range(40)])
            print(f"10 dB, bend {rms} rad RMS: fit_ok in most symbols in {sum(learned)} of 40 starts")


if __name__ == "__main__":
    main()
