# ==========================================================================
# pilot.py  Pilot phase estimate, bit-exact with rtl/pilot
# ==========================================================================

import math
from dataclasses import dataclass

from dmt import params
from dmt.params import Tag

# --------------------------------------------------------------------------
# Word widths and constants
# --------------------------------------------------------------------------
PHASE_W        = 16      # pilot phase and residual, 2^-16 turn
CORDIC_STAGES  = 14
CORDIC_GUARD   = 4
CORDIC_W       = 23
ANGLE_W        = 20      # CORDIC angle accumulator, 2^-20 turn
UNWRAP_W       = 20
SUM0_W         = 24
SUM1_W         = 28
FIT_W          = 29
SLOPE_FIT_W    = 20
LINE_W         = 30
PREDICTION_W   = 17      # prediction, 2^-20 turn per tone
REF_W          = 22      # pilot reference, 2^-22 turn
REF_SHIFT      = REF_W - PHASE_W
RECIP_85       = 197379  # round(2^24 / 85)
ERROR_SAT      = 255     # fit residual limit, 2^-8 turn
FIT_MAX        = 8192    # largest residual of the chosen table, (2^-8 turn)^2
GAP_MIN        = 16384   # least residual gap between the tables
SAMPLE_SLOPE   = 1024    # one sample of timing, 2^-20 turn per tone
FOLLOW_BOUND   = 8 * SAMPLE_SLOPE
CLEAR_LIMIT    = 4       # estimates with fit_ok clear before a restart

ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_W))
        for i in range(CORDIC_STAGES)]

PILOT_REF_RE = [int(v) for v in params.REF_RE[params.PILOT_TONES]]
PILOT_REF_IM = [int(v) for v in params.REF_IM[params.PILOT_TONES]]
MARK = [int(b) for b in params.MARK_BITS]


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) % (1 << bits)) - half


def in_word(value, bits, name):
    """Fail when a value leaves the signed word that the RTL gives it."""
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{name} = {value} does not fit {bits} bits")
    return value


@dataclass
class PhaseEst:
    theta0: int = 0
    slope: int = 0
    table_sel: int = 0
    fit_ok: int = 0


# --------------------------------------------------------------------------
# Pilot phase, vectoring CORDIC
# --------------------------------------------------------------------------
def pilot_phase(index, re, im):
    """Phase of X(k_i) conj(R(k_i)) in 2^-16 turn, 0 to 65535."""
    half = 1 << (ANGLE_W - 1)
    same = PILOT_REF_RE[index] * PILOT_REF_IM[index]
    x = (re + same * im) << CORDIC_GUARD
    y = (im - same * re) << CORDIC_GUARD
    z = half if PILOT_REF_RE[index] < 0 else 0
    if x < 0:
        x, y, z = -x, -y, z + half
    for stage in range(CORDIC_STAGES):
        if y >= 0:
            x, y, z = x + (y >> stage), y - (x >> stage), z + ATAN[stage]
        else:
            x, y, z = x - (y >> stage), y + (x >> stage), z - ATAN[stage]
        in_word(x, CORDIC_W, "CORDIC x")
        in_word(y, CORDIC_W, "CORDIC y")
    z %= 1 << ANGLE_W
    shift = ANGLE_W - PHASE_W
    return ((z + (1 << (shift - 1))) >> shift) % (1 << PHASE_W)


# --------------------------------------------------------------------------
# Estimator
# --------------------------------------------------------------------------
def backoff_slope(backoff):
    """Slope of a window that starts backoff samples ahead, 2^-20 turn per tone."""
    return -SAMPLE_SLOPE * backoff


class PilotEstimator:
    def __init__(self):
        self.followed = 0
        self.epoch = 0
        self.backoff = 0
        self.residual_sums = [0, 0]
        self.reset()

    def reset(self):
        # The followed slope and the last tag are kept, as in the RTL, and
        # the clear count forces a restart at the next symbol.
        self.ref = [0] * params.PILOTS
        self.clear_run = CLEAR_LIMIT

    def prediction(self, tag):
        """Prediction of a symbol, restarted at the backoff slope of its tag where needed."""
        restart = (self.clear_run >= CLEAR_LIMIT or not tag.lock
                   or tag.epoch != self.epoch or tag.backoff != self.backoff)
        self.epoch, self.backoff = tag.epoch, tag.backoff
        if restart:
            self.followed = backoff_slope(tag.backoff)
            self.clear_run = 0
        return in_word(self.followed, PREDICTION_W, "prediction")

    def follow(self, tag, est):
        if est.fit_ok and tag.lock:
            base = backoff_slope(tag.backoff)
            rounded = (est.slope + 8) >> 4
            self.followed = min(max(rounded, base - FOLLOW_BOUND), base + FOLLOW_BOUND)
            self.clear_run = 0
        elif not est.fit_ok:
            self.clear_run += 1

    def unwrapped(self, phases, table, prediction=0):
        """Residual phases against the predicted line, unwrapped across the pilots."""
        result = []
        previous = 0
        total = 0
        for index in range(params.PILOTS):
            line = prediction * (1 + 2 * index)
            residual = (phases[index] - (self.ref[index] >> REF_SHIFT) - line) % (1 << PHASE_W)
            residual ^= (table & MARK[index]) << (PHASE_W - 1)
            if index == 0:
                total = wrap(residual, PHASE_W)
            else:
                total += wrap(residual - previous, PHASE_W)
            previous = residual
            result.append(in_word(total, UNWRAP_W, "unwrapped residual"))
        return result

    @staticmethod
    def fit(unwrapped):
        """Intercept at the pilot centre and slope per tone of the least-squares line."""
        sum0 = 0
        running = 0
        sum1 = 0
        for value in unwrapped:
            sum0 += value
            running += value
            sum1 += running
        in_word(sum0, SUM0_W, "sum0")
        in_word(sum1, SUM1_W, "sum1")
        weighted = in_word(17 * sum0 - 2 * sum1, FIT_W, "weighted sum")
        slope = in_word((weighted * RECIP_85 + (1 << 23)) >> 24, SLOPE_FIT_W, "fitted slope")
        theta0 = (((sum0 + 8) >> 4) - slope) % (1 << params.THETA_W)
        return sum0, slope, theta0

    @staticmethod
    def errors(unwrapped, sum0, slope):
        """Fit residual of each pilot in 2^-24 turn."""
        line = (sum0 << 4) - 240 * slope
        result = []
        for value in unwrapped:
            result.append(in_word((value << 8) - line, LINE_W, "fit error"))
            line += slope << 5
        return result

    @staticmethod
    def residual_sum(errors):
        total = 0
        for error in errors:
            coarse = (error + (1 << 15)) >> 16
            magnitude = min(abs(coarse), ERROR_SAT)
            total += magnitude * magnitude
        return total

    def estimate(self, tag, p_re, p_im):
        if isinstance(tag, int):
            tag = Tag.unpack(tag)
        phases = [pilot_phase(i, int(p_re[i]), int(p_im[i])) for i in range(params.PILOTS)]
        prediction = self.prediction(tag)

        # both table hypotheses
        hypotheses = []
        for table in (0, 1):
            unwrapped = self.unwrapped(phases, table, prediction)
            sum0, slope, theta0 = self.fit(unwrapped)
            errors = self.errors(unwrapped, sum0, slope)
            hypotheses.append((self.residual_sum(errors), slope, theta0, errors))

        # decision
        table_sel = 1 if hypotheses[1][0] < hypotheses[0][0] else 0
        chosen, other = hypotheses[table_sel][0], hypotheses[1 - table_sel][0]
        fit_ok = int(chosen <= FIT_MAX and other - chosen >= GAP_MIN)
        self.residual_sums = [hypotheses[0][0], hypotheses[1][0]]

        # reference update
        if tag.lock and fit_ok:
            for index, error in enumerate(hypotheses[table_sel][3]):
                step = wrap((error + 128) >> 8, PHASE_W)
                self.ref[index] = (self.ref[index] + step) % (1 << REF_W)

        # The predicted line is zero at tone 0, so only the slope takes it.
        slope = in_word(hypotheses[table_sel][1] + 16 * prediction, params.SLOPE_W,
                        "estimate slope")
        est = PhaseEst(theta0=hypotheses[table_sel][2], slope=slope, table_sel=table_sel,
                       fit_ok=fit_ok)
        self.follow(tag, est)
        return est
