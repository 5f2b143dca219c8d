# ==========================================================================
# params.py  Format constants, mirrors rtl/common/dmt_pkg.sv
# ==========================================================================

from dataclasses import dataclass

import numpy as np

# --------------------------------------------------------------------------
# Symbol and tone plan
# --------------------------------------------------------------------------
N_FFT        = 1024
N_CP         = 32
N_SYM        = 1056
WORD_SAMPLES = 8
SYM_WORDS    = 132
LANES        = 6
COLUMNS      = 86
PILOTS       = 16
PILOT_FIRST  = 16
PILOT_STEP   = 32
PILOT_AMP    = 1024
TABLE_MARK   = 0x8C97

PILOT_TONES = np.array([PILOT_FIRST + PILOT_STEP * i for i in range(PILOTS)])
MARK_BITS   = np.array([(TABLE_MARK >> i) & 1 for i in range(PILOTS)])

# --------------------------------------------------------------------------
# Word widths
# --------------------------------------------------------------------------
ADC_W   = 8
BIN_W   = 16
XR_W    = 18
SL_W    = 18
AMP_W   = 12
THETA_W = 16
SLOPE_W = 21


def is_pilot(k):
    return 16 <= k <= 496 and (k - PILOT_FIRST) % PILOT_STEP == 0


def data_tones():
    return np.array([k for k in range(1, 512) if not is_pilot(k)])


# --------------------------------------------------------------------------
# Reference sequence, PRBS-9 x^9 + x^5 + 1
# --------------------------------------------------------------------------
def prbs9_bits(count):
    state = [1] * 9
    bits = []
    for _ in range(count):
        bits.append(state[8])
        state = [state[8] ^ state[4]] + state[:8]
    return np.array(bits, dtype=np.int64)


_P9 = prbs9_bits(1024)
REF_RE = 1 - 2 * _P9[0::2]
REF_IM = 1 - 2 * _P9[1::2]


def pilot_values(table):
    """Pilot values A_p R(k) for pilots 0 to 15, inverted on the mark set for table 1."""
    sign = 1 - 2 * MARK_BITS * (table & 1)
    re = PILOT_AMP * REF_RE[PILOT_TONES] * sign
    im = PILOT_AMP * REF_IM[PILOT_TONES] * sign
    return re, im


# --------------------------------------------------------------------------
# PRBS-31 x^31 + x^28 + 1, payload
# --------------------------------------------------------------------------
class Prbs31:
    def __init__(self, state=0x7FFFFFFF):
        self.state = state

    def bits(self, count):
        out = np.empty(count, dtype=np.int64)
        s = self.state
        for i in range(count):
            bit = ((s >> 30) ^ (s >> 27)) & 1
            out[i] = (s >> 30) & 1
            s = ((s << 1) | bit) & 0x7FFFFFFF
        self.state = s
        return out


# --------------------------------------------------------------------------
# Symbol tag
# --------------------------------------------------------------------------
TAG_W = 55


@dataclass
class Tag:
    number: int = 0
    window: int = 0
    epoch: int = 0
    slip: int = 0
    second: int = 0
    lock: int = 0
    backoff: int = 0

    def pack(self):
        slip = self.slip & 3
        return ((self.backoff & 0x1F) << 50 | (self.number & 0xFFFFFFFF) << 18
                | (self.window & 0x3FF) << 8
                | (self.epoch & 0xF) << 4 | slip << 2 | (self.second & 1) << 1
                | (self.lock & 1))

    @classmethod
    def unpack(cls, value):
        slip = (value >> 2) & 3
        return cls(number=(value >> 18) & 0xFFFFFFFF, window=(value >> 8) & 0x3FF,
                   epoch=(value >> 4) & 0xF, slip=-1 if slip == 3 else slip,
                   second=(value >> 1) & 1, lock=value & 1, backoff=(value >> 50) & 0x1F)
