# ==========================================================================
# demap.py  Gray demapper and 32-bit payload packer
# ==========================================================================

import numpy as np

from .params import is_pilot


def axis_bits(b):
    """Bits on the in-phase and quadrature axes for a tone with b bits."""
    return (b + 1) // 2, b // 2


def gray_bits(level, width):
    gray = level ^ (level >> 1)
    return [(gray >> (width - 1 - i)) & 1 for i in range(width)]


def tone_bits(b, li, lq):
    if b < 1 or b > 6:
        return []
    width_i, width_q = axis_bits(b)
    return gray_bits(li, width_i) + gray_bits(lq, width_q)


def demap(decisions):
    """Payload bits of one symbol in increasing tone order."""
    bits = []
    for k in range(1, 512):
        if is_pilot(k):
            continue
        bits += tone_bits(int(decisions.bits[k]), int(decisions.li[k]), int(decisions.lq[k]))
    return np.array(bits, dtype=np.int64)


def pack(bits):
    """32-bit words, first bit in bit 31, last word padded with zeros."""
    words = []
    for start in range(0, len(bits), 32):
        chunk = list(bits[start:start + 32])
        chunk += [0] * (32 - len(chunk))
        word = 0
        for bit in chunk:
            word = (word << 1) | int(bit)
        words.append(word)
    return words
