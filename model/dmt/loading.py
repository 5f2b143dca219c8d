# ==========================================================================
# loading.py  Loading tables and gap-approximation bit loading
# ==========================================================================

import numpy as np

from .params import PILOT_AMP, data_tones, is_pilot

TABLE_SIZE = 512
MAX_BITS   = 6
AMP_MAX    = 4095
TRAIN_AMP  = 1024

# Uncoded QAM gap at a symbol error rate of about 1e-7, plus margin
GAP_DB    = 9.8
MARGIN_DB = 4.0


# --------------------------------------------------------------------------
# Entry format
# --------------------------------------------------------------------------
def entry(bits, amp):
    return ((int(bits) & 7) << 12) | (int(amp) & 0xFFF)


def unpack(table):
    table = np.asarray(table, dtype=np.int64)
    bits = (table >> 12) & 7
    amp = table & 0xFFF
    amp = np.where(bits == 7, 0, amp)
    bits = np.where(bits == 7, 0, bits)
    return bits, amp


def axis_bits(bits):
    bits = np.asarray(bits)
    return (bits + 1) // 2, bits // 2


def level_power(bits):
    """Mean of the squared constellation value per unit amplitude."""
    bits_i, bits_q = axis_bits(bits)
    return ((4.0 ** bits_i - 1) + (4.0 ** bits_q - 1)) / 3.0


def equal_power_amp(bits):
    """Slicer amplitude that gives a tone the power of a pilot, 2 A_p^2."""
    bits = np.asarray(bits)
    power = np.where(bits == 0, 2.0, level_power(bits))
    amp = np.rint(TRAIN_AMP * np.sqrt(2.0 / power))
    return np.minimum(amp, AMP_MAX).astype(np.int64)


def build(bits, amp):
    bits = np.asarray(bits, dtype=np.int64)
    amp = np.asarray(amp, dtype=np.int64)
    table = np.zeros(TABLE_SIZE, dtype=np.int64)
    for k in range(1, TABLE_SIZE):
        if not is_pilot(k):
            table[k] = entry(bits[k], amp[k])
    return table


# --------------------------------------------------------------------------
# Fixed tables
# --------------------------------------------------------------------------
def training_table():
    """Bring-up table: every tone trains on its reference value at a = 1024."""
    return build(np.zeros(TABLE_SIZE), np.full(TABLE_SIZE, TRAIN_AMP))


def full_table(bits=MAX_BITS):
    load = np.full(TABLE_SIZE, bits)
    return build(load, equal_power_amp(load))


# --------------------------------------------------------------------------
# Gap-approximation loading
# --------------------------------------------------------------------------
def gap_bits(snr_db, gap_db=GAP_DB, margin_db=MARGIN_DB):
    snr = 10.0 ** ((np.asarray(snr_db) - gap_db - margin_db) / 10.0)
    bits = np.floor(np.log2(1.0 + snr))
    return np.clip(bits, 0, MAX_BITS).astype(np.int64)


def gap_table(snr_db, gap_db=GAP_DB, margin_db=MARGIN_DB):
    """Table from the per-tone SNR in dB, indexed by tone 0 to 511.

    A tone whose SNR gives no bit keeps training at the pilot power, so its
    tap stays converged and it can be loaded later without a new bring-up.
    """
    bits = np.zeros(TABLE_SIZE, dtype=np.int64)
    bits[:len(snr_db)] = gap_bits(snr_db, gap_db, margin_db)
    return build(bits, equal_power_amp(bits))


def payload_bits(table):
    bits, _ = unpack(table)
    return int(bits[data_tones()].sum())


def tone_power(table):
    """Mean |V(k)|^2 in table units for tones 0 to 511, pilots included."""
    bits, amp = unpack(table)
    power = np.where(bits == 0, 2.0, level_power(bits)) * amp.astype(float) ** 2
    power[0] = 0.0
    for k in range(1, TABLE_SIZE):
        if is_pilot(k):
            power[k] = 2.0 * PILOT_AMP ** 2
    return power
