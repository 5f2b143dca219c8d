# ==========================================================================
# test_split.py  Two-real split against separate DFTs and its rounding
# ==========================================================================

import numpy as np
import pytest

from dmt import fft, split

import spec_ref

LIMIT = 32767


def halve(total):
    return np.minimum(np.floor_divide(np.asarray(total) + 1, 2), LIMIT)


def expected(z_re, z_im):
    z_re = np.asarray(z_re, dtype=np.int64)
    z_im = np.asarray(z_im, dtype=np.int64)
    k = np.arange(512)
    mirror = (1024 - k) % 1024
    p_re, p_im = z_re[k], z_im[k]
    q_re, q_im = z_re[mirror], z_im[mirror]
    return (halve(p_re + q_re), halve(p_im - q_im),
            halve(p_im + q_im), halve(q_re - p_re))


def run(z_re, z_im):
    out = split.split(np.asarray(z_re, dtype=np.int64), np.asarray(z_im, dtype=np.int64))
    assert len(out) == 4
    out = [np.asarray(part) for part in out]
    for part in out:
        assert part.shape == (512,)
    return out


def check_exact(z_re, z_im):
    got = run(z_re, z_im)
    names = ("xa_re", "xa_im", "xb_re", "xb_im")
    for name, value, want in zip(names, got, expected(z_re, z_im)):
        wrong = np.flatnonzero(value != want)
        assert wrong.size == 0, f"{name} differs at tones {wrong[:8].tolist()}"


# --------------------------------------------------------------------------
# Separate DFTs of the two symbols
# --------------------------------------------------------------------------
@pytest.mark.parametrize("kind", ["uniform", "dmt", "clipped"])
def test_matches_separate_dfts(kind):
    rng = np.random.default_rng(21)
    for _ in range(20):
        if kind == "uniform":
            a = rng.integers(-128, 128, 1024)
            b = rng.integers(-128, 128, 1024)
        else:
            rms = 25.6 if kind == "dmt" else 70.0
            a = spec_ref.qpsk_symbol(rng, rms)
            b = spec_ref.qpsk_symbol(rng, rms)
        xa_re, xa_im, xb_re, xb_im = run(*fft.fft1024(a, b))

        # Each output averages two FFT components and rounds once more
        bound = spec_ref.fft_bound(a + 1j * b) + 0.5
        spectrum_a = np.fft.fft(a)[:512] / 4
        spectrum_b = np.fft.fft(b)[:512] / 4
        for value, ideal in ((xa_re, spectrum_a.real), (xa_im, spectrum_a.imag),
                             (xb_re, spectrum_b.real), (xb_im, spectrum_b.imag)):
            assert np.max(np.abs(value - ideal)) <= bound

        assert xa_im[0] == 0 and xb_im[0] == 0


# --------------------------------------------------------------------------
# Rounding rule of section 3.4.2
# --------------------------------------------------------------------------
def test_random_frames_exact():
    rng = np.random.default_rng(22)
    for _ in range(50):
        z_re = rng.integers(-32768, 32768, 1024)
        z_im = rng.integers(-32768, 32768, 1024)
        check_exact(z_re, z_im)


def test_odd_sums_round_half_up():
    z_re = np.zeros(1024, dtype=np.int64)
    z_im = np.zeros(1024, dtype=np.int64)
    cases = [(1, 0), (-1, 0), (0, 1), (0, -1), (3, 0), (-3, 0), (-5, 2),
             (32767, -32768), (-32768, 32767), (32767, 0), (-32767, 0)]
    for index, (p, q) in enumerate(cases):
        k = 1 + 37 * index
        z_re[k], z_re[1024 - k] = p, q
        z_im[k], z_im[1024 - k] = q, p
    check_exact(z_re, z_im)

    xa_re, xa_im, xb_re, xb_im = run(z_re, z_im)
    assert xa_re[1] == 1 and xa_re[1 + 37] == 0
    assert xa_re[1 + 37 * 5] == -1


def test_hand_values():
    z_re = np.zeros(1024, dtype=np.int64)
    z_im = np.zeros(1024, dtype=np.int64)
    z_re[5], z_im[5] = 3, 4
    z_re[1019], z_im[1019] = -2, 7
    xa_re, xa_im, xb_re, xb_im = run(z_re, z_im)

    # (3 - 2) / 2, (4 - 7) / 2, (4 + 7) / 2 and (-2 - 3) / 2, each half up
    assert (xa_re[5], xa_im[5], xb_re[5], xb_im[5]) == (1, -1, 6, -2)


def test_extremes_and_clamp():
    z_re = np.zeros(1024, dtype=np.int64)
    z_im = np.zeros(1024, dtype=np.int64)

    # Sums at both ends of their range
    z_re[10] = z_re[1014] = -32768
    z_im[11] = z_im[1013] = 32767

    # Differences that reach +32,768 and are clamped
    z_im[12], z_im[1012] = 32767, -32768
    z_re[13], z_re[1011] = -32768, 32767

    # Difference at the negative end, -32,767, which is not clamped
    z_im[14], z_im[1010] = -32768, 32767
    check_exact(z_re, z_im)

    xa_re, xa_im, xb_re, xb_im = run(z_re, z_im)
    assert xa_re[10] == -32768
    assert xb_re[11] == 32767
    assert xa_im[12] == 32767
    assert xb_im[13] == 32767
    assert xa_im[14] == -32767


def test_full_scale_frames_exact():
    values = np.array([-32768, -32767, -1, 0, 1, 32766, 32767])
    rng = np.random.default_rng(23)
    for _ in range(50):
        check_exact(rng.choice(values, 1024), rng.choice(values, 1024))


def test_tone_zero_and_256():
    z_re = np.zeros(1024, dtype=np.int64)
    z_im = np.zeros(1024, dtype=np.int64)
    z_re[0], z_im[0] = -32768, 32767
    z_re[256], z_im[256] = 1001, -77
    z_re[768], z_im[768] = 30, 45
    z_re[512], z_im[512] = 12345, -12345
    xa_re, xa_im, xb_re, xb_im = run(z_re, z_im)
    assert (xa_re[0], xa_im[0], xb_re[0], xb_im[0]) == (-32768, 0, 32767, 0)
    check_exact(z_re, z_im)
