# ==========================================================================
# reconverge.py  Reconvergence criterion of the lane runs
# ==========================================================================

import numpy as np

from dmt import lane

AVERAGE_SYMBOLS = 32
CLEAN_SYMBOLS   = 100
WITHIN_DB       = 1.0
LIMIT_SYMBOLS   = 2000


def mean_db(snr):
    """Decision power over the mean error power of the symbols, nan when one was held."""
    snr = np.asarray(snr, dtype=float)
    if len(snr) == 0 or np.isnan(snr).any():
        return float("nan")
    return float(-10.0 * np.log10(np.mean(10.0 ** (-snr / 10.0))))


def first_reconverged(result, count, start, reference_db):
    """First record from start whose next 32 symbols lie within 1 dB of the
    reference and whose next 100 symbols all leave valid frames without a
    bit error (section 10.2), or None."""
    snr = lane.snr_db(result.records)
    valid = np.array([frame.valid for frame in result.frames])
    loaded = np.array([len(frame.bits) > 0 for frame in result.frames])
    errors = np.array([-1 if item is None else item[1] for item in count.per_frame])
    for s in range(start, len(snr) - CLEAN_SYMBOLS + 1):
        mean = mean_db(snr[s:s + AVERAGE_SYMBOLS])
        if np.isnan(mean) or mean < reference_db - WITHIN_DB:
            continue
        span = slice(s, s + CLEAN_SYMBOLS)
        if valid[span].all() and (errors[span][loaded[span]] == 0).all():
            return s
    return None
