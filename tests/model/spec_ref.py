# ==========================================================================
# spec_ref.py  Floating-point and bit-level references for the model tests
# ==========================================================================

import numpy as np

N = 1024
PILOT_TONES = np.array([16 + 32 * i for i in range(16)])
MARK_SET = (0, 1, 2, 4, 7, 10, 11, 15)


# --------------------------------------------------------------------------
# Reference sequence
# --------------------------------------------------------------------------
def prbs9(count):
    stages = [1] * 9
    out = []
    for _ in range(count):
        out.append(stages[8])
        stages = [stages[8] ^ stages[4]] + stages[:8]
    return np.array(out)


_SEQUENCE = prbs9(2 * 512)
REF = (1 - 2 * _SEQUENCE[0::2]) + 1j * (1 - 2 * _SEQUENCE[1::2])


def pilot_values(table):
    sign = np.ones(16)
    if table == 1:
        sign[list(MARK_SET)] = -1
    return 1024 * REF[PILOT_TONES] * sign


# --------------------------------------------------------------------------
# Constellations
# --------------------------------------------------------------------------
def axis_split(b):
    return (b + 1) // 2, b // 2


def gray(level):
    return level ^ (level >> 1)


def level_value(level, axis_bits):
    if axis_bits == 0:
        return 0
    return 2 * level - (1 << axis_bits) + 1


def tone_bits(b, li, lq):
    bits_i, bits_q = axis_split(b)
    out = []
    for level, width in ((li, bits_i), (lq, bits_q)):
        code = gray(level)
        out += [(code >> (width - 1 - n)) & 1 for n in range(width)]
    return out


def data_tones():
    return [k for k in range(1, 512) if k not in set(PILOT_TONES.tolist())]


# --------------------------------------------------------------------------
# Bit packing and CRC
# --------------------------------------------------------------------------
def pack(bits):
    words = []
    for start in range(0, len(bits), 32):
        chunk = list(bits[start:start + 32]) + [0] * 32
        value = 0
        for bit in chunk[:32]:
            value = (value << 1) | int(bit)
        words.append(value)
    return words


def crc_bits(bits):
    crc = 0xFFFFFFFF
    for bit in bits:
        feedback = ((crc >> 31) & 1) ^ bit
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= 0x04C11DB7
    return crc


def word_bits(words, width=32):
    return [(w >> (width - 1 - n)) & 1 for w in words for n in range(width)]


# --------------------------------------------------------------------------
# Test signals
# --------------------------------------------------------------------------
def real_symbol(values, rms, clip=True):
    """Real symbol x(n) = sum of 2 Re(V(k) exp(j 2 pi k n / N)), scaled to rms."""
    spectrum = np.zeros(N // 2 + 1, dtype=complex)
    spectrum[:len(values)] = values
    x = np.fft.irfft(spectrum, N) * N
    x = x * rms / np.sqrt(np.mean(x ** 2))
    x = np.round(x)
    if clip:
        x = np.clip(x, -128, 127)
    return x.astype(np.int64)


def qpsk_symbol(rng, rms=25.6, clip=True):
    values = np.zeros(512, dtype=complex)
    values[1:512] = (rng.choice([-1, 1], 511) + 1j * rng.choice([-1, 1], 511))
    return real_symbol(values, rms, clip)


def fft_bound(z):
    """Largest component error of the FFT output in output LSBs."""
    return 0.5 + (17.68 + 3.7e-5 * np.sum(np.abs(z))) / 4
