# ==========================================================================
# fft.py  Packed complex 1,024-point FFT, bit-exact
# ==========================================================================

import numpy as np

# --------------------------------------------------------------------------
# Word formats
# --------------------------------------------------------------------------
IN_W       = 8
TW_W       = 18
TW_FRAC    = 16
MULT_FRAC  = (5, 3, 1)    # fraction bits after the twiddles of stage pairs 1 to 3
COMB_FRAC  = 2            # fraction bits after the combining twiddles
OUT_SHIFT  = 2            # S, the output is Z / 2^S
OUT_W      = 16
LATENCY    = 300          # in_first to out_first, in sample_clk cycles

POINTS     = 1024
PIPES      = 4
SUB_POINTS = 256


# --------------------------------------------------------------------------
# Twiddle tables
# --------------------------------------------------------------------------
def twiddle(exponent, size):
    """W_size^exponent as 18-bit integers scaled by 2^16, round half up."""
    angle = 2.0 * np.pi * np.asarray(exponent, dtype=np.float64) / size
    re = np.floor(np.cos(angle) * (1 << TW_FRAC) + 0.5).astype(np.int64)
    im = np.floor(-np.sin(angle) * (1 << TW_FRAC) + 0.5).astype(np.int64)
    return re, im


def bit_reverse(values, bits):
    values = np.asarray(values, dtype=np.int64)
    out = np.zeros_like(values)
    for i in range(bits):
        out |= ((values >> i) & 1) << (bits - 1 - i)
    return out


def stage_exponents(pair):
    """Powers of W_256 after stage pair 1, 2 or 3, by stream position."""
    size = SUB_POINTS >> (2 * (pair - 1))
    bits = size.bit_length() - 1
    position = np.arange(size)
    k1 = position >> (bits - 1)
    k2 = (position >> (bits - 2)) & 1
    n3 = position & (size // 4 - 1)
    return (n3 * (k1 + 2 * k2)) << (2 * (pair - 1))


def combine_exponents(pipe):
    """Powers of W_1024 for pipeline 1, 2 or 3, by output position."""
    return pipe * bit_reverse(np.arange(SUB_POINTS), 8)


STAGE_TWIDDLES = [twiddle(stage_exponents(pair), SUB_POINTS) for pair in (1, 2, 3)]
COMBINE_TWIDDLES = [twiddle(combine_exponents(pipe), POINTS) for pipe in (1, 2, 3)]


# --------------------------------------------------------------------------
# Arithmetic steps
# --------------------------------------------------------------------------
def _fits(values, width, what):
    limit = 1 << (width - 1)
    if values.min() < -limit or values.max() >= limit:
        raise OverflowError(f"fft: {what} exceeds {width} bits")


def _bf2i(re, im, size):
    shape = (PIPES, SUB_POINTS // size, 2, size // 2)
    re = re.reshape(shape)
    im = im.reshape(shape)
    out_re = np.concatenate([re[:, :, :1] + re[:, :, 1:], re[:, :, :1] - re[:, :, 1:]], axis=2)
    out_im = np.concatenate([im[:, :, :1] + im[:, :, 1:], im[:, :, :1] - im[:, :, 1:]], axis=2)
    return out_re.reshape(PIPES, SUB_POINTS), out_im.reshape(PIPES, SUB_POINTS)


def _bf2ii(re, im, size):
    # second quarter of the upper half is multiplied by -j first
    shape = (PIPES, SUB_POINTS // size, 2, 2, size // 4)
    re = re.reshape(shape).copy()
    im = im.reshape(shape).copy()
    rotated_re = im[:, :, 1, 1].copy()
    im[:, :, 1, 1] = -re[:, :, 1, 1]
    re[:, :, 1, 1] = rotated_re
    out_re = np.concatenate([re[:, :, :, :1] + re[:, :, :, 1:], re[:, :, :, :1] - re[:, :, :, 1:]], axis=3)
    out_im = np.concatenate([im[:, :, :, :1] + im[:, :, :, 1:], im[:, :, :, :1] - im[:, :, :, 1:]], axis=3)
    return out_re.reshape(PIPES, SUB_POINTS), out_im.reshape(PIPES, SUB_POINTS)


def _multiply(re, im, tw_re, tw_im, shift):
    product_re = re * tw_re - im * tw_im
    product_im = re * tw_im + im * tw_re
    half = 1 << (shift - 1)
    return (product_re + half) >> shift, (product_im + half) >> shift


def _round_saturate(values, shift, width):
    rounded = (values + (1 << (shift - 1))) >> shift
    limit = 1 << (width - 1)
    return np.clip(rounded, -limit, limit - 1)


# --------------------------------------------------------------------------
# Four 256-point pipelines
# --------------------------------------------------------------------------
def pipelines(z_re, z_im):
    """Z_p(k1) of the four pipelines with one fraction bit, by stream position."""
    re = np.asarray(z_re, dtype=np.int64).reshape(SUB_POINTS, PIPES).T.copy()
    im = np.asarray(z_im, dtype=np.int64).reshape(SUB_POINTS, PIPES).T.copy()
    _fits(re, IN_W, "input")
    _fits(im, IN_W, "input")

    width = IN_W
    fraction = 0
    for pair in range(4):
        size = SUB_POINTS >> (2 * pair)
        re, im = _bf2i(re, im, size)
        _fits(re, width + 1, f"stage {2 * pair + 1}")
        _fits(im, width + 1, f"stage {2 * pair + 1}")
        re, im = _bf2ii(re, im, size)
        width += 2
        _fits(re, width, f"stage {2 * pair + 2}")
        _fits(im, width, f"stage {2 * pair + 2}")

        if pair < 3:
            tw_re, tw_im = STAGE_TWIDDLES[pair]
            tw_re = np.tile(tw_re, SUB_POINTS // size)
            tw_im = np.tile(tw_im, SUB_POINTS // size)
            shift = TW_FRAC + fraction - MULT_FRAC[pair]
            re, im = _multiply(re, im, tw_re, tw_im, shift)
            fraction = MULT_FRAC[pair]
            width = 16
            _fits(re, width, f"twiddle {pair + 1}")
            _fits(im, width, f"twiddle {pair + 1}")
    return re, im


# --------------------------------------------------------------------------
# Combining twiddles and radix-4 butterfly
# --------------------------------------------------------------------------
def combine(pipe_re, pipe_im):
    """Z(k1 + 256 q) / 2^S by output position, shape (4 positions q, 256)."""
    shift = TW_FRAC + MULT_FRAC[2] - COMB_FRAC
    y_re = [pipe_re[0] << (COMB_FRAC - MULT_FRAC[2])]
    y_im = [pipe_im[0] << (COMB_FRAC - MULT_FRAC[2])]
    for pipe in (1, 2, 3):
        tw_re, tw_im = COMBINE_TWIDDLES[pipe - 1]
        re, im = _multiply(pipe_re[pipe], pipe_im[pipe], tw_re, tw_im, shift)
        y_re.append(re)
        y_im.append(im)
    for values in y_re + y_im:
        _fits(values, 19, "combining twiddle")

    a_re, a_im = y_re[0] + y_re[2], y_im[0] + y_im[2]
    b_re, b_im = y_re[0] - y_re[2], y_im[0] - y_im[2]
    c_re, c_im = y_re[1] + y_re[3], y_im[1] + y_im[3]
    d_re, d_im = y_re[1] - y_re[3], y_im[1] - y_im[3]

    for values in (a_re, a_im, b_re, b_im, c_re, c_im, d_re, d_im):
        _fits(values, 20, "radix-4 first level")

    out_re = np.stack([a_re + c_re, b_re + d_im, a_re - c_re, b_re - d_im])
    out_im = np.stack([a_im + c_im, b_im - d_re, a_im - c_im, b_im + d_re])
    _fits(out_re, 21, "radix-4 second level")
    _fits(out_im, 21, "radix-4 second level")
    shift = COMB_FRAC + OUT_SHIFT
    return (_round_saturate(out_re, shift, OUT_W),
            _round_saturate(out_im, shift, OUT_W))


def fft1024_stream(z_re, z_im):
    """Output in RTL order: arrays (256 cycles, 4 elements q), cycle c holds k1 = bitrev(c)."""
    pipe_re, pipe_im = pipelines(z_re, z_im)
    out_re, out_im = combine(pipe_re, pipe_im)
    return out_re.T, out_im.T


def fft1024(z_re, z_im):
    """Z / 2^S in natural bin order, int64 arrays of 1,024."""
    stream_re, stream_im = fft1024_stream(z_re, z_im)
    k1 = bit_reverse(np.arange(SUB_POINTS), 8)
    bins = (k1[:, None] + SUB_POINTS * np.arange(PIPES)[None, :]).ravel()
    z_out_re = np.empty(POINTS, dtype=np.int64)
    z_out_im = np.empty(POINTS, dtype=np.int64)
    z_out_re[bins] = stream_re.ravel()
    z_out_im[bins] = stream_im.ravel()
    return z_out_re, z_out_im
