# ==========================================================================
# test_fft_own.py  Packed FFT model against a floating-point FFT
# ==========================================================================

import time

import numpy as np
import pytest

from dmt import fft

N = fft.POINTS
LSB = 1 << fft.OUT_SHIFT


# --------------------------------------------------------------------------
# Error bound
# --------------------------------------------------------------------------
def twiddle_errors():
    errors = []
    for pair in (1, 2, 3):
        exact = np.exp(-2j * np.pi * fft.stage_exponents(pair) / fft.SUB_POINTS)
        tw_re, tw_im = fft.STAGE_TWIDDLES[pair - 1]
        errors.append(np.abs((tw_re + 1j * tw_im) / 2 ** fft.TW_FRAC - exact).max())
    combined = 0.0
    for pipe in (1, 2, 3):
        exact = np.exp(-2j * np.pi * fft.combine_exponents(pipe) / N)
        tw_re, tw_im = fft.COMBINE_TWIDDLES[pipe - 1]
        combined = max(combined, np.abs((tw_re + 1j * tw_im) / 2 ** fft.TW_FRAC - exact).max())
    return errors + [combined]


def error_bound(z_re, z_im):
    """Largest error of one output component in output LSBs, without saturation."""
    delta = twiddle_errors()
    grow = 1.0 + max(delta)
    remaining = (8, 6, 4, 2)
    fraction = fft.MULT_FRAC + (fft.COMB_FRAC,)
    later = (3, 2, 1, 0)
    l1 = np.abs(np.asarray(z_re) + 1j * np.asarray(z_im)).sum()
    total = 0.0
    for j in range(4):
        rounding = 2.0 ** remaining[j] * 2.0 ** -fraction[j] / np.sqrt(2)
        total += grow ** later[j] * (rounding + delta[j] * l1)
    return 0.5 + total / LSB


# --------------------------------------------------------------------------
# Test signals
# --------------------------------------------------------------------------
def dmt_symbol(rng, rms):
    spectrum = np.zeros(N, dtype=complex)
    value = rng.choice([-7, -5, -3, -1, 1, 3, 5, 7], 511) + 1j * rng.choice([-7, -5, -3, -1, 1, 3, 5, 7], 511)
    spectrum[1:512] = value
    spectrum[N - 511:] = np.conj(value[::-1])
    symbol = np.fft.ifft(spectrum).real
    return np.clip(np.round(symbol * rms / symbol.std()), -128, 127).astype(np.int64)


def frames(kind, count, seed):
    rng = np.random.default_rng(seed)
    n = np.arange(N)
    for _ in range(count):
        if kind == "dmt":
            yield dmt_symbol(rng, 25.6), dmt_symbol(rng, 25.6)
        elif kind == "uniform":
            yield rng.integers(-128, 128, N), rng.integers(-128, 128, N)
        elif kind == "tone":
            k_a, k_b = rng.integers(0, 512, 2)
            yield (np.clip(np.round(127.5 * np.cos(2 * np.pi * k_a * n / N + rng.uniform(0, 6.3))), -128, 127),
                   np.clip(np.round(127.5 * np.sin(2 * np.pi * k_b * n / N + rng.uniform(0, 6.3))), -128, 127))


def errors(z_re, z_im):
    out_re, out_im = fft.fft1024(z_re, z_im)
    exact = np.fft.fft(np.asarray(z_re) + 1j * np.asarray(z_im)) / LSB
    return np.concatenate([out_re - exact.real, out_im - exact.imag])


# --------------------------------------------------------------------------
# Tests
# --------------------------------------------------------------------------
@pytest.mark.parametrize("kind", ["dmt", "uniform", "tone"])
def test_within_bound(kind):
    for z_re, z_im in frames(kind, 40, seed=7):
        err = errors(z_re, z_im)
        assert np.abs(err).max() <= error_bound(z_re, z_im)


def test_dmt_statistics():
    err = np.concatenate([errors(a, b) for a, b in frames("dmt", 100, seed=11)])
    assert np.sqrt(np.mean(err ** 2)) < 0.36
    assert abs(err.mean()) < 0.06
    assert np.abs(err).max() < 2.0


def test_natural_order_and_packing():
    rng = np.random.default_rng(3)
    a = rng.integers(-128, 128, N)
    b = rng.integers(-128, 128, N)
    out_re, out_im = fft.fft1024(a, b)
    stream_re, stream_im = fft.fft1024_stream(a, b)
    for cycle in (0, 1, 77, 255):
        k1 = int(fft.bit_reverse(cycle, 8))
        for q in range(4):
            assert out_re[k1 + 256 * q] == stream_re[cycle, q]
            assert out_im[k1 + 256 * q] == stream_im[cycle, q]


def test_saturation():
    n = np.arange(N)
    angle = 2 * np.pi * 5 * n / N
    a = np.where(np.cos(angle) >= 0, 127, -128)
    b = np.where(np.sin(angle) >= 0, -128, 127)
    out_re, out_im = fft.fft1024(a, b)
    exact = np.fft.fft(a + 1j * b) / LSB
    over = exact.real > 32768
    assert over.any()
    assert (out_re[over] == 32767).all()
    under = exact.real < -32769
    assert (out_re[under] == -32768).all()


def test_no_internal_overflow_at_corners():
    for value in (-128, 127):
        fft.fft1024(np.full(N, value), np.full(N, value))
        fft.fft1024(np.full(N, value), np.full(N, -1 - value))
    n = np.arange(N)
    for k in (1, 255, 256, 511, 512):
        angle = 2 * np.pi * k * n / N
        fft.fft1024(np.where(np.cos(angle) >= 0, 127, -128), np.where(np.sin(angle) >= 0, -128, 127))


def test_frame_time():
    a, b = next(frames("dmt", 1, seed=5))
    fft.fft1024(a, b)
    begin = time.perf_counter()
    for _ in range(20):
        fft.fft1024(a, b)
    assert (time.perf_counter() - begin) / 20 < 0.05
