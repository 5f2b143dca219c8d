#!/usr/bin/env python3
# ==========================================================================
# pilot_figures.py  Decision and unwrap figures of the pilot estimate
# ==========================================================================
"""usage: pilot_figures.py [PROCESSES] [decision] [range[=SYMBOLS]]"""

import dataclasses
import os
import sys
import time
from multiprocessing import Pool

import numpy as np

from dmt import params
from dmt.params import N_CP, N_SYM, WORD_SAMPLES, Tag
from dmt.pilot import CLEAR_LIMIT, FIT_MAX, SAMPLE_SLOPE, PilotEstimator, backoff_slope, pilot_phase
from dmt.sync import SymbolSync

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "sync"))
import stimulus  # noqa: E402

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


# --------------------------------------------------------------------------
# Window positions of the sync model over a long stream
# --------------------------------------------------------------------------
RANGE_SNR     = 10.0
RANGE_SEED    = 5000
RANGE_SYMBOLS = 400000
CHUNK_SYMBOLS = 2000
LINE_LIMIT    = 1 / 8      # line error at tone 0 or 511 that counts as wrong, turn


class TracedSync(SymbolSync):
    """SymbolSync that keeps the tail position of every captured symbol."""

    def __init__(self):
        super().__init__()
        self.tails = {}

    def _decide(self, pairs):
        symbol = self.current
        decided = super()._decide(pairs)
        if decided and symbol.captured:
            self.tails[symbol.tag.number] = symbol.tail
        return decided


def sync_trace(job):
    """Tags and window offsets of the sync over the bench channel at 10 dB.

    The ADC runs ppm fast. The offset of a window is the distance of its
    symbol's prefix end after the window start at backoff 0, in samples.
    """
    ppm, count = job
    rng = np.random.default_rng(RANGE_SEED + 3 + (ppm > 0))
    ratio = 1.0 / (1.0 + ppm * 1e-6)
    taps = stimulus.LOWPASS / np.sqrt(np.sum(stimulus.LOWPASS ** 2))
    sync = TracedSync()
    carry = np.zeros(len(taps) - 1)
    signal = np.zeros(0)
    base = 0
    sample = 0
    pending = np.zeros(0, dtype=np.int64)
    pairs = []
    for first in range(0, count + 8, CHUNK_SYMBOLS):
        # transmitter and channel
        tx = stimulus.qpsk_symbols(rng, CHUNK_SYMBOLS)
        full = np.concatenate([carry, tx])
        carry = full[-(len(taps) - 1):]
        signal = np.concatenate([signal, np.convolve(full, taps)[len(taps) - 1:len(full)]])

        # sampling with the offset, 16 taps either side of each sample
        last = int((base + len(signal) - 40) / ratio)
        times = 20.0 + np.arange(sample, last) * ratio
        index = np.floor(times).astype(np.int64)
        frac = times - index
        rx = np.zeros(len(times))
        for tap in range(-15, 17):
            offset = tap - frac
            window = 0.5 + 0.5 * np.cos(np.pi * offset / 17.0)
            rx += signal[index + tap - base] * np.sinc(offset) * window
        rx += rng.standard_normal(len(rx)) * 10 ** (-RANGE_SNR / 20)
        sample = last
        keep = int(20.0 + last * ratio) - 20
        signal, base = signal[keep - base:], keep

        # sync, whole words only
        pending = np.concatenate([pending, stimulus.adc(rx)])
        words = len(pending) // WORD_SAMPLES
        for tag_a, tag_b, _, _ in sync.push_words(pending[:words * WORD_SAMPLES].reshape(-1, WORD_SAMPLES)):
            pairs.append((tag_a, tag_b))
        pending = pending[words * WORD_SAMPLES:]
        if len(pairs) >= count // 2:
            break

    tags = [tag for pair in pairs[:count // 2] for tag in pair]
    starts = np.array([sync.tails[tag.number] - (params.N_FFT - 1) for tag in tags], dtype=float)
    # prefix end of the transmitted symbol nearest each window start
    position = 20.0 + starts * ratio
    symbol = np.round((position - N_CP) / N_SYM)
    offsets = (symbol * N_SYM + N_CP - 20.0) / ratio - starts
    return ppm, tags, offsets, sync.losses, sync.acquisitions, sync.slips_late, sync.slips_early


# --------------------------------------------------------------------------
# Consecutive symbols through the estimator
# --------------------------------------------------------------------------
def range_run(job):
    """One stream at a fixed backoff and channel delay.

    The pilots of a symbol see the timing delay - backoff - offset, with the
    offset of its window less the mean offset of the stream. A run without
    prediction gives every symbol a new epoch at backoff 0, so P = 0, which
    is the fit of the estimate without prediction, and with backoff None it
    runs at zero timing. Every run draws the same noise, turned with the
    pilot, so each symbol has the same phase noise in every run.
    """
    backoff, delay, trace, predicted = job
    ppm, tags, offsets = trace[:3]
    offsets = offsets - offsets.mean()
    noise_rng = np.random.default_rng(RANGE_SEED)
    symbol_rng = np.random.default_rng(RANGE_SEED + 1)
    estimator = PilotEstimator()
    sigma = GAIN * params.PILOT_AMP / np.sqrt(10 ** (RANGE_SNR / 10))
    count = len(tags)
    right, wrong = np.zeros(count), np.zeros(count)
    clear = slips = wrong_table = wrong_line = restarts = 0
    largest_step = 0.0
    start = time.time()
    for number, (tag, offset) in enumerate(zip(tags, offsets)):
        table = int(symbol_rng.integers(2))
        common = symbol_rng.random()
        noise = sigma * (noise_rng.standard_normal(16) + 1j * noise_rng.standard_normal(16))
        timing = 0.0 if backoff is None else delay - backoff - offset
        if predicted:
            tag = dataclasses.replace(tag, backoff=backoff)
        else:
            tag = Tag(number=number, epoch=number % 16, second=number % 2, lock=1)
        re, im = params.pilot_values(table)
        angle = 2 * np.pi * (params.PILOT_TONES * timing / params.N_FFT + common)
        value = (GAIN * (re + 1j * im) + noise) * np.exp(1j * angle)
        p_re, p_im = np.round(value.real).astype(int), np.round(value.imag).astype(int)

        # estimate, with the prediction that the estimator will take
        restart = (estimator.clear_run >= CLEAR_LIMIT or not tag.lock
                   or tag.epoch != estimator.epoch or tag.backoff != estimator.backoff)
        used = backoff_slope(tag.backoff) if restart else estimator.followed
        restarts += restart and number > 0
        largest_step = max(largest_step, abs(timing - used / SAMPLE_SLOPE))
        est = estimator.estimate(tag, p_re, p_im)

        sums = estimator.residual_sums
        right[number], wrong[number] = sums[table] / RAD2, sums[1 - table] / RAD2
        if not est.fit_ok:
            clear += 1
        elif est.table_sel != table:
            wrong_table += 1
        else:
            error0 = (est.theta0 / 65536 - common + 0.5) % 1 - 0.5
            error511 = (error0 + 511 * (est.slope / (1 << 24) - timing / params.N_FFT) + 0.5) % 1 - 0.5
            if max(abs(error0), abs(error511)) > LINE_LIMIT:
                wrong_line += 1
        slips += right[number] >= SLIP_RSS
    return dict(job=(backoff, delay, ppm, count, predicted), seconds=time.time() - start,
                right=right.mean(), wrong_min=wrong.min(), clear=clear, slips=int(slips),
                wrong_table=wrong_table, wrong_line=wrong_line, restarts=restarts,
                largest_step=largest_step)


def range_label(job):
    backoff, delay, ppm, _, predicted = job
    if backoff is None:
        return "tau = 0, no prediction"
    return (f"backoff {backoff:2d}, delay {delay:+d}, {ppm:+.0f} ppm"
            + ("" if predicted else ", no prediction"))


def timing_range(pool, count):
    traces = {}
    for trace in pool.imap(sync_trace, [(50.0, count), (-50.0, count)]):
        ppm, tags, offsets, losses, acquisitions, late, early = trace
        traces[ppm] = trace
        unlocked = sum(1 - tag.lock for tag in tags)
        print(f"sync at {ppm:+.0f} ppm, 10 dB: {len(tags)} symbols, {unlocked} without lock, "
              f"{losses} lock losses, {acquisitions} acquisitions, slips {late} late and {early} early, "
              f"offset {offsets.min():+.2f} to {offsets.max():+.2f}, mean {offsets.mean():+.2f}, "
              f"less the mean {offsets.min() - offsets.mean():+.2f} to {offsets.max() - offsets.mean():+.2f}",
              flush=True)

    jobs = [(None, 0, traces[50.0], False)]
    jobs += [(backoff, delay, traces[ppm], True) for backoff in (0, 8, 16, 24) for delay in (-4, 0, 4)
             for ppm in (50.0, -50.0)]
    jobs += [(backoff, 0, traces[50.0], False) for backoff in (0, 8, 16, 24)]
    for r in pool.imap(range_run, jobs):
        print(f"10 dB, {range_label(r['job'])}: {r['job'][3]} symbols, right mean {r['right']:.2f} rad^2, "
              f"fit_ok clear {r['clear']}, slips {r['slips']}, wrong min {r['wrong_min']:.2f}, "
              f"wrong table with fit_ok {r['wrong_table']}, wrong line with fit_ok {r['wrong_line']}, "
              f"restarts {r['restarts']}, largest |tau - P| {r['largest_step']:.2f}, "
              f"{r['seconds']:.0f} s", flush=True)


def main():
    processes = int(sys.argv[1]) if len(sys.argv) > 1 else 4
    sets = sys.argv[2:] or ["decision", "range"]
    with Pool(processes) as pool:
        if "decision" in sets:
            decision(pool, 1000, 10.0, -8.0, 8.0, 400000, "10 dB, |tau| <= 8")
            decision(pool, 2000, 10.0, 9.0, 9.0, 20000, "10 dB, tau = +-9")
            decision(pool, 3000, 20.0, 14.0, 14.0, 20000, "20 dB, tau = +-14")
            for rms in (0.5, 0.6):
                learned = pool.map(bend_trial, [(4000 + n, rms) for n in range(40)])
                print(f"10 dB, bend {rms} rad RMS: fit_ok in most symbols in {sum(learned)} of 40 starts")
        for name in sets:
            if name.startswith("range"):
                timing_range(pool, int(name[6:]) if name.startswith("range=") else RANGE_SYMBOLS)


if __name__ == "__main__":
    main()
