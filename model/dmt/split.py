# ==========================================================================
# split.py  Two-real split, bit-exact with rtl/split
# ==========================================================================

import numpy as np

from dmt import params

BIN_MAX = (1 << (params.BIN_W - 1)) - 1


def _half(total):
    # The one sum that cannot be held in 16 bits is 65,536 (32,767 minus
    # -32,768, plus the rounding bit), and it is clamped as in the RTL.
    return np.minimum((total + 1) >> 1, BIN_MAX)


def split(Z_re, Z_im):
    """Spectra of symbols a and b from the packed FFT output, tones 0 to 511.

    X_a(k) = (Z(k) + conj(Z(1024 - k))) / 2 and
    X_b(k) = (Z(k) - conj(Z(1024 - k))) / 2j, with Z(1024) taken as Z(0).
    Every component is rounded half up.
    """
    z_re = np.asarray(Z_re, dtype=np.int64)
    z_im = np.asarray(Z_im, dtype=np.int64)
    tones = np.arange(params.N_FFT // 2)
    mirror = (params.N_FFT - tones) % params.N_FFT

    p_re, p_im = z_re[tones], z_im[tones]
    q_re, q_im = z_re[mirror], z_im[mirror]

    xa_re = _half(p_re + q_re)
    xa_im = _half(p_im - q_im)
    xb_re = _half(p_im + q_im)
    xb_im = _half(q_re - p_re)
    return xa_re, xa_im, xb_re, xb_im
