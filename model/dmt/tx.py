# ==========================================================================
# tx.py  Test transmitter, loading tables to real DMT symbols
# ==========================================================================

from dataclasses import dataclass, field

import numpy as np

from . import loading
from .params import (N_CP, N_FFT, PILOT_TONES, REF_IM, REF_RE, data_tones,
                     pilot_values)


# --------------------------------------------------------------------------
# PRBS-31 payload
# --------------------------------------------------------------------------
class PayloadPrbs:
    """PRBS-31 x^31 + x^28 + 1, the sequence of params.Prbs31, in blocks.

    The output obeys o(n + 31) = o(n) XOR o(n + 3), so 28 bits can be formed
    at once from the last 31.
    """

    def __init__(self):
        self.ahead = np.ones(31, dtype=np.uint8)

    def bits(self, count):
        out = np.empty(count + 31, dtype=np.uint8)
        out[:31] = self.ahead
        n = 31
        while n < count + 31:
            step = min(28, count + 31 - n)
            out[n:n + step] = out[n - 31:n - 31 + step] ^ out[n - 28:n - 28 + step]
            n += step
        self.ahead = out[count:].copy()
        return out[:count]


# --------------------------------------------------------------------------
# Tone mapping
# --------------------------------------------------------------------------
def gray_to_index(gray, width):
    index = gray.copy()
    shift = 1
    while shift < width:
        index ^= index >> shift
        shift <<= 1
    return index


class TableMap:
    """Bit offsets and levels of one loading table."""

    def __init__(self, table):
        self.bits, self.amp = loading.unpack(table)
        tones = data_tones()
        self.tones = tones[self.bits[tones] > 0]
        self.train = tones[(self.bits[tones] == 0) & (self.amp[tones] > 0)]
        b = self.bits[self.tones]
        self.bits_i, self.bits_q = loading.axis_bits(b)
        self.offset = np.concatenate(([0], np.cumsum(b)[:-1])).astype(np.int64)
        self.count = int(b.sum())

    def axis(self, payload, start, width):
        levels = np.zeros(len(self.tones), dtype=np.int64)
        for j in range(int(width.max(initial=0))):
            used = width > j
            bit = payload[self.offset[used] + start[used] + j].astype(np.int64)
            levels[used] = (levels[used] << 1) | bit
        index = gray_to_index(levels, 3)
        return np.where(width > 0, 2 * index - (1 << width) + 1, 0)

    def spectrum(self, payload, table_number):
        value = np.zeros(N_FFT // 2, dtype=complex)
        zero = np.zeros(len(self.tones), dtype=np.int64)
        level_i = self.axis(payload, zero, self.bits_i)
        level_q = self.axis(payload, self.bits_i, self.bits_q)
        value[self.tones] = (level_i + 1j * level_q) * self.amp[self.tones]
        value[self.train] = (REF_RE[self.train] + 1j * REF_IM[self.train]) * self.amp[self.train]
        pilot_re, pilot_im = pilot_values(table_number)
        value[PILOT_TONES] = pilot_re + 1j * pilot_im
        return value


# --------------------------------------------------------------------------
# Transmitter
# --------------------------------------------------------------------------
@dataclass
class TxStream:
    samples: np.ndarray
    tables: np.ndarray
    payload: list = field(default_factory=list)
    gain: float = 1.0


def table_rms(table):
    return float(np.sqrt(2.0 * loading.tone_power(table).sum()))


class Transmitter:
    """Sends symbols from two loading tables with one fixed common gain.

    The gain is set once from a reference table and never follows a swap,
    because a change of gain would move every converged tap.
    """

    def __init__(self, tables, rms=32.0, gain_table=None):
        self.tables = [np.asarray(t, dtype=np.int64) for t in tables]
        self.maps = [TableMap(t) for t in self.tables]
        reference = self.tables[0] if gain_table is None else gain_table
        self.gain = rms / table_rms(reference)
        self.prbs = PayloadPrbs()

    def load(self, number, table):
        self.tables[number] = np.asarray(table, dtype=np.int64)
        self.maps[number] = TableMap(self.tables[number])

    def tone_power(self, number):
        """Mean power of each tone in the output, in ADC LSB^2."""
        return 2.0 * self.gain ** 2 * loading.tone_power(self.tables[number])

    def symbol(self, number):
        table_map = self.maps[number]
        payload = self.prbs.bits(table_map.count)
        value = table_map.spectrum(payload, number)

        spectrum = np.zeros(N_FFT, dtype=complex)
        spectrum[:N_FFT // 2] = value
        spectrum[N_FFT // 2 + 1:] = np.conj(value[1:N_FFT // 2][::-1])
        body = self.gain * N_FFT * np.fft.ifft(spectrum).real
        return np.concatenate((body[-N_CP:], body)), payload, value

    def run(self, table_numbers):
        table_numbers = np.asarray(table_numbers, dtype=np.int64)
        samples = np.empty(len(table_numbers) * (N_FFT + N_CP))
        payload = []
        for i, number in enumerate(table_numbers):
            symbol, bits, _ = self.symbol(int(number))
            samples[i * (N_FFT + N_CP):(i + 1) * (N_FFT + N_CP)] = symbol
            payload.append(bits)
        return TxStream(samples, table_numbers, payload, self.gain)
