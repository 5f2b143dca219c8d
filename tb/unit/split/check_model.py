#!/usr/bin/env python3
# ==========================================================================
# check_model.py  Self-check of the split model
# ==========================================================================

import sys

import numpy as np

from dmt import params
from dmt.split import split

FULL = 1 << (params.BIN_W - 1)
results = []


def check(ok, what):
    results.append(bool(ok))
    if not ok:
        print(f"FAIL  {what}")


def half_up(total):
    return min((total + 1) // 2, FULL - 1)


def main():
    rng = np.random.default_rng(7)

    # exact rounding, element by element
    for trial in range(4):
        z_re = rng.integers(-FULL, FULL, params.N_FFT)
        z_im = rng.integers(-FULL, FULL, params.N_FFT)
        xa_re, xa_im, xb_re, xb_im = split(z_re, z_im)
        wrong = 0
        for k in range(512):
            m = (1024 - k) % 1024
            p_re, p_im, q_re, q_im = (int(v) for v in (z_re[k], z_im[k], z_re[m], z_im[m]))
            want = (half_up(p_re + q_re), half_up(p_im - q_im), half_up(p_im + q_im),
                    half_up(q_re - p_re))
            got = (int(xa_re[k]), int(xa_im[k]), int(xb_re[k]), int(xb_im[k]))
            wrong += want != got
        check(wrong == 0, f"random frame {trial}: {wrong} tones differ from the rounding rule")

    # two real symbols come back within one LSB of their own spectra
    a = rng.normal(0, 1, params.N_FFT)
    b = rng.normal(0, 1, params.N_FFT)
    gain = 6000 / np.sqrt(params.N_FFT)
    packed = np.fft.fft(a + 1j * b) * gain
    xa_re, xa_im, xb_re, xb_im = split(np.round(packed.real), np.round(packed.imag))
    want_a = np.fft.fft(a)[:512] * gain
    want_b = np.fft.fft(b)[:512] * gain
    error = max(np.max(np.abs(xa_re - want_a.real)), np.max(np.abs(xa_im - want_a.imag)),
                np.max(np.abs(xb_re - want_b.real)), np.max(np.abs(xb_im - want_b.imag)))
    check(error <= 1.0, f"real symbols recovered within {error:.3f} LSB")

    # range at the extremes, every pair of extreme components
    values = np.array([-FULL, -FULL + 1, -1, 0, 1, FULL - 1])
    worst_low, worst_high, clamped = 0, 0, 0
    for p_re in values:
        for p_im in values:
            for q_re in values:
                for q_im in values:
                    z_re = np.zeros(params.N_FFT, dtype=np.int64)
                    z_im = np.zeros(params.N_FFT, dtype=np.int64)
                    z_re[1], z_im[1], z_re[1023], z_im[1023] = p_re, p_im, q_re, q_im
                    out = np.array([x[1] for x in split(z_re, z_im)])
                    worst_low = min(worst_low, int(out.min()))
                    worst_high = max(worst_high, int(out.max()))
                    clamped += int(p_im - q_im == 2 * FULL - 1) + int(q_re - p_re == 2 * FULL - 1)
    check(worst_low >= -FULL and worst_high <= FULL - 1,
          f"extremes stay in 16 bits ({worst_low} to {worst_high})")
    check(clamped > 0, f"clamped case reached {clamped} times")

    # tone 0 pairs bin 0 with itself
    z_re = rng.integers(-FULL, FULL, params.N_FFT)
    z_im = rng.integers(-FULL, FULL, params.N_FFT)
    xa_re, xa_im, xb_re, xb_im = split(z_re, z_im)
    check((xa_re[0], xa_im[0], xb_re[0], xb_im[0]) == (z_re[0], 0, z_im[0], 0),
          "tone 0 gives Re Z(0) and Im Z(0)")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
