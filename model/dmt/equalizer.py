# ==========================================================================
# equalizer.py  Rotation and equalizer lanes, bit-exact with rtl/eq
# ==========================================================================

import math
from collections import deque
from dataclasses import dataclass, field

import numpy as np

from dmt import params
from dmt.params import Tag
from dmt.pilot import PhaseEst

# --------------------------------------------------------------------------
# Word widths and constants
# --------------------------------------------------------------------------
ANGLE_W       = 24      # rotation angle, 2^-24 turn
TURN_W        = 18      # CORDIC angle, 2^-18 turn
CORDIC_STAGES = 12
CORDIC_GUARD  = 2
TAP_W         = 24      # stored tap, Q8.16
TAP_DROP      = 6       # stored bits below the multiplier input
Y_SHIFT       = 10      # W18 is Q8.10
TONES         = 512

CORDIC_ANGLES = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << TURN_W))
                 for i in range(CORDIC_STAGES)]

TABLE0_RESET = 1024     # b = 0, a = 1024, training on every tone


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(value, -top - 1, top)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def idle_tones():
    """Tones that leave their lane idle: tone 0 and the pilots."""
    k = np.arange(TONES)
    pilot = (k >= params.PILOT_FIRST) & ((k - params.PILOT_FIRST) % params.PILOT_STEP == 0)
    return (k == 0) | pilot


IDLE = idle_tones()


# --------------------------------------------------------------------------
# Rotation
# --------------------------------------------------------------------------
def rotation_angle(theta0, slope, k):
    """Angle theta0 + slope k in 2^-24 turn, modulo one turn."""
    return ((int(theta0) << 8) + int(slope) * np.asarray(k, dtype=np.int64)) & ((1 << ANGLE_W) - 1)


def rotate(x_re, x_im, angle):
    """Turn X by -angle with the lane CORDIC, gain left in. Returns 18-bit X'."""
    x = np.asarray(x_re, dtype=np.int64)
    y = np.asarray(x_im, dtype=np.int64)
    r = (-np.asarray(angle, dtype=np.int64)) & ((1 << ANGLE_W) - 1)

    # quadrant to the nearest multiple of 90 degrees, residual in 2^-18 turn
    drop = ANGLE_W - TURN_W
    turn = (r + (1 << (ANGLE_W - 3)) + (1 << (drop - 1))) & ((1 << ANGLE_W) - 1)
    quadrant = turn >> (ANGLE_W - 2)
    z = ((turn & ((1 << (ANGLE_W - 2)) - 1)) >> drop) - (1 << (TURN_W - 3))
    xq = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [x, -y, -x], y)
    yq = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [y, x, -y], -x)

    # micro-rotations
    x = xq << CORDIC_GUARD
    y = yq << CORDIC_GUARD
    for stage in range(CORDIC_STAGES):
        up = z >= 0
        x, y = (np.where(up, x - (y >> stage), x + (y >> stage)),
                np.where(up, y + (x >> stage), y - (x >> stage)))
        z = np.where(up, z - CORDIC_ANGLES[stage], z + CORDIC_ANGLES[stage])

    half = 1 << (CORDIC_GUARD - 1)
    return (x + half) >> CORDIC_GUARD, (y + half) >> CORDIC_GUARD


# --------------------------------------------------------------------------
# Slicer
# --------------------------------------------------------------------------
def slice_axis(y, amplitude, axis_bits):
    """Level index and decision in half table units for one axis."""
    levels = np.left_shift(1, axis_bits)
    reach = np.where(axis_bits > 0, (levels >> 1) - 1, -1)
    index = np.zeros_like(y)
    for m in range(-3, 4):
        index += ((abs(m) <= reach) & (y >= m * 4 * amplitude)).astype(np.int64)
    decision = (2 * index - levels + 1) * 2 * amplitude
    return index, np.where(axis_bits > 0, decision, 0)


# --------------------------------------------------------------------------
# Engine
# --------------------------------------------------------------------------
@dataclass
class HostRequest:
    write: bool
    k: int
    re: int = 0
    im: int = 0
    value: tuple = None
    symbol: int = None


@dataclass
class SymbolDecisions:
    tag: Tag
    table: int
    table_ready: int
    bits: np.ndarray
    li: np.ndarray
    lq: np.ndarray
    err_re: np.ndarray
    err_im: np.ndarray
    valid: np.ndarray
    adapt: np.ndarray
    served: list = field(default_factory=list)


def power_up_tables():
    tables = np.zeros((2, TONES), dtype=np.int64)
    tables[0, :] = TABLE0_RESET
    return tables


class EqualizerEngine:
    def __init__(self):
        self.tap_re = np.zeros(TONES, dtype=np.int64)
        self.tap_im = np.zeros(TONES, dtype=np.int64)
        self.tables = power_up_tables()
        self.requests = deque()
        self.last_number = 0

    def reset(self):
        """Tone-domain reset: queued requests are dropped, taps and tables kept."""
        self.requests.clear()
        self.last_number = 0

    # host access
    def host_table_write(self, table, k, entry):
        self.tables[table & 1, k] = entry & 0xFFFF

    def host_table_read(self, table, k):
        return int(self.tables[table & 1, k])

    def host_tap_write(self, k, re, im):
        request = HostRequest(True, k, int(wrap(re, TAP_W)), int(wrap(im, TAP_W)))
        self.requests.append(request)
        return request

    def host_tap_read(self, k):
        request = HostRequest(False, k)
        self.requests.append(request)
        return request

    def _serve(self, new_re, new_im, number, written):
        """The oldest queued tap request replaces or reports its tone's write-back."""
        if not self.requests:
            return []
        request = self.requests.popleft()
        if request.k // params.LANES >= written:
            return []
        if request.write:
            new_re[request.k] = request.re
            new_im[request.k] = request.im
        request.value = (int(new_re[request.k]), int(new_im[request.k]))
        request.symbol = number
        return [request]

    def _write_back(self, new_re, new_im, written):
        """A pass cut by a reset writes back only its first columns."""
        kept = np.arange(TONES) // params.LANES >= written
        self.tap_re = np.where(kept, self.tap_re, new_re)
        self.tap_im = np.where(kept, self.tap_im, new_im)

    def idle_pass(self, written=params.COLUMNS):
        """Pass with adaptation held, run when no data pass starts in time."""
        new_re = self.tap_re.copy()
        new_im = self.tap_im.copy()
        served = self._serve(new_re, new_im, self.last_number, written)
        self._write_back(new_re, new_im, written)
        return served

    def process_symbol(self, tag, est, x_re, x_im, tables=None, table_ready=1,
                       mu_shift=8, freeze=0, written=params.COLUMNS, adapted=params.COLUMNS):
        if isinstance(tag, int):
            tag = Tag.unpack(tag)
        if tables is None:
            tables = self.tables
        tables = np.asarray(tables, dtype=np.int64)
        table = est.table_sel & 1
        ready = (int(table_ready) >> table) & 1
        hold = (not tag.lock) or (not est.fit_ok) or bool(freeze) or not ready
        k = np.arange(TONES)

        # loading entry
        entry = tables[table, :TONES]
        bits = (entry >> 12) & 7
        amplitude = entry & 0xFFF
        unused = bits == 7
        bits = np.where(unused, 0, bits)
        amplitude = np.where(unused, 0, amplitude)

        # rotation
        angle = rotation_angle(est.theta0, wrap(est.slope, params.SLOPE_W), k)
        xr, xi = rotate(np.asarray(x_re[:TONES]), np.asarray(x_im[:TONES]), angle)

        # equalizer output
        wr = self.tap_re >> TAP_DROP
        wi = self.tap_im >> TAP_DROP
        half = 1 << (Y_SHIFT - 1)
        yr = saturate((wr * xr - wi * xi + half) >> Y_SHIFT, params.SL_W)
        yi = saturate((wr * xi + wi * xr + half) >> Y_SHIFT, params.SL_W)

        # decision
        bits_i = (bits + 1) >> 1
        bits_q = bits >> 1
        li, dr = slice_axis(yr, amplitude, bits_i)
        lq, di = slice_axis(yi, amplitude, bits_q)
        training = bits == 0
        dr = np.where(training, 2 * amplitude * params.REF_RE[:TONES], dr)
        di = np.where(training, 2 * amplitude * params.REF_IM[:TONES], di)

        # error
        er = saturate(dr - yr, params.SL_W)
        ei = saturate(di - yi, params.SL_W)

        # update
        # Columns read after a withdrawal of the pair are held as well.
        adapt = ~IDLE & ((bits > 0) | (amplitude > 0)) & (k // params.LANES < adapted)
        if hold:
            adapt = np.zeros(TONES, dtype=bool)
        pr = er * xr + ei * xi
        pi = ei * xr - er * xi
        if mu_shift > 0:
            pr = (pr + (1 << (mu_shift - 1))) >> mu_shift
            pi = (pi + (1 << (mu_shift - 1))) >> mu_shift
        new_re = np.where(adapt, saturate(self.tap_re + pr, TAP_W), self.tap_re)
        new_im = np.where(adapt, saturate(self.tap_im + pi, TAP_W), self.tap_im)

        served = self._serve(new_re, new_im, tag.number, written)
        self._write_back(new_re, new_im, written)
        self.last_number = tag.number

        valid = ~IDLE & (bits > 0)
        return SymbolDecisions(
            tag=tag, table=table, table_ready=int(ready and est.fit_ok),
            bits=np.where(valid, bits, 0), li=np.where(valid, li, 0),
            lq=np.where(valid, lq, 0), err_re=np.where(adapt, er, 0),
            err_im=np.where(adapt, ei, 0), valid=valid, adapt=adapt, served=served)
