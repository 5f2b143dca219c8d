# ==========================================================================
# test_fft.py  Packed FFT against a double-precision DFT
# ==========================================================================

import numpy as np
import pytest

from dmt import fft

import spec_ref

OUT_MAX = 32767
OUT_MIN = -32768


def run(a, b):
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    z_re, z_im = fft.fft1024(a, b)
    z_re = np.asarray(z_re)
    z_im = np.asarray(z_im)
    assert z_re.shape == (1024,) and z_im.shape == (1024,)
    reference = np.fft.fft(a + 1j * b) / 4
    return z_re, z_im, reference, spec_ref.fft_bound(a + 1j * b)


def errors(z_re, z_im, reference):
    return np.concatenate([z_re - reference.real, z_im - reference.imag])


# --------------------------------------------------------------------------
# Error bound of section 3.3.6
# --------------------------------------------------------------------------
def test_uniform_full_scale():
    rng = np.random.default_rng(11)
    every = []
    for _ in range(40):
        a = rng.integers(-128, 128, 1024)
        b = rng.integers(-128, 128, 1024)
        z_re, z_im, reference, bound = run(a, b)
        error = errors(z_re, z_im, reference)
        assert np.max(np.abs(error)) <= bound
        every.append(error)

    # The rounding noise sums to 0.333 LSB RMS and round half up leaves a
    # small positive mean, so a truncating or biased output shows here.
    every = np.concatenate(every)
    assert np.sqrt(np.mean(every ** 2)) < 0.40
    assert abs(np.mean(every)) < 0.10


def test_dmt_pairs():
    rng = np.random.default_rng(12)
    every = []
    for _ in range(40):
        a = spec_ref.qpsk_symbol(rng)
        b = spec_ref.qpsk_symbol(rng)
        z_re, z_im, reference, bound = run(a, b)
        error = errors(z_re, z_im, reference)
        assert np.max(np.abs(error)) <= bound
        every.append(error)
    every = np.concatenate(every)
    assert np.sqrt(np.mean(every ** 2)) < 0.40


@pytest.mark.parametrize("tone", [1, 16, 100, 255, 256, 257, 511, 512, 700, 1023])
def test_single_tones(tone):
    n = np.arange(1024)
    for phase in np.linspace(0, 2 * np.pi, 9)[:-1]:
        angle = 2 * np.pi * tone * n / 1024 + phase
        a = np.round(127 * np.cos(angle))
        b = np.round(127 * np.sin(angle))
        z_re, z_im, reference, bound = run(a, b)
        assert np.max(np.abs(errors(z_re, z_im, reference))) <= bound
        assert np.max(np.abs(z_re)) < OUT_MAX and np.max(np.abs(z_im)) < OUT_MAX
        peak = int(np.argmax(np.abs(z_re + 1j * z_im)))
        assert peak == tone


@pytest.mark.parametrize("tone", [3, 200, 511])
def test_same_tone_both_symbols(tone):
    n = np.arange(1024)
    for phase_a in np.linspace(0, 2 * np.pi, 5)[:-1]:
        for phase_b in np.linspace(0, 2 * np.pi, 5)[:-1]:
            a = np.round(127 * np.cos(2 * np.pi * tone * n / 1024 + phase_a))
            b = np.round(127 * np.cos(2 * np.pi * tone * n / 1024 + phase_b))
            z_re, z_im, reference, bound = run(a, b)
            assert np.max(np.abs(errors(z_re, z_im, reference))) <= bound
            assert np.all(np.abs(reference.real) < OUT_MAX - bound)


def test_clipped_dmt():
    rng = np.random.default_rng(14)
    for _ in range(20):
        a = spec_ref.qpsk_symbol(rng, rms=70.0)
        b = spec_ref.qpsk_symbol(rng, rms=70.0)
        assert np.any(a == 127) or np.any(a == -128)
        z_re, z_im, reference, bound = run(a, b)
        assert np.max(np.abs(errors(z_re, z_im, reference))) <= bound


def test_zero_and_constant():
    z_re, z_im, _, _ = run(np.zeros(1024), np.zeros(1024))
    assert not np.any(z_re) and not np.any(z_im)

    # A constant -128 in both symbols gives the most negative DC bin
    z_re, z_im, _, _ = run(np.full(1024, -128), np.full(1024, -128))
    assert z_re[0] == OUT_MIN and z_im[0] == OUT_MIN
    assert not np.any(z_re[1:]) and not np.any(z_im[1:])


# --------------------------------------------------------------------------
# Output saturation of section 3.3.4
# --------------------------------------------------------------------------
@pytest.mark.parametrize("tone", [1, 4, 64])
def test_quadrature_square_waves_saturate(tone):
    period = 1024 // tone
    n = np.arange(1024)
    a = np.where(n % period < period // 2, 127, -128)
    b = np.where((n + period // 4) % period < period // 2, 127, -128)
    for first, second in ((a, b), (b, a)):
        z_re, z_im, reference, bound = run(first, second)
        clipped = 0
        for value, ideal in ((z_re, reference.real), (z_im, reference.imag)):
            assert value.min() >= OUT_MIN and value.max() <= OUT_MAX
            high = ideal > OUT_MAX + bound
            low = ideal < OUT_MIN - bound
            assert np.all(value[high] == OUT_MAX)
            assert np.all(value[low] == OUT_MIN)
            inside = np.abs(ideal) < OUT_MAX - bound
            assert np.all(np.abs(value[inside] - ideal[inside]) <= bound)
            clipped += np.count_nonzero(high) + np.count_nonzero(low)
        assert clipped > 0
