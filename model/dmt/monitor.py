# ==========================================================================
# monitor.py  SNR accumulation, PRBS checker and snapshot replay
# ==========================================================================

import numpy as np

from .demap import tone_bits
from .params import LANES, N_FFT, Tag

# --------------------------------------------------------------------------
# Constants shared with rtl/monitor
# --------------------------------------------------------------------------
MAG_MAX       = 2047          # error component clip before squaring
ACC_BITS      = 36
LOG2_MAX      = 13
TONES         = 512
HISTORY       = 31
ENTRY_BITS    = 64            # checker word
BLOCK_ENTRIES = 16            # loss test block, 1,024 bits
BLOCK_ERRORS  = 128           # errors above which a block unlocks
SNAP_WORDS    = 4096
SNAP_SAMPLES  = 8 * SNAP_WORDS
RECORDS       = 32


# --------------------------------------------------------------------------
# Per-tone error power
# --------------------------------------------------------------------------
def error_power(err_re, err_im, adapt):
    """Clipped |e|^2 of every tone, zero where no error is presented."""
    mag_re = np.minimum(np.abs(np.asarray(err_re, dtype=np.int64)), MAG_MAX)
    mag_im = np.minimum(np.abs(np.asarray(err_im, dtype=np.int64)), MAG_MAX)
    power = mag_re * mag_re + mag_im * mag_im
    return np.where(np.asarray(adapt, dtype=bool), power, 0)


class SnrMonitor:
    """Accumulates error power over 2^m data passes into two banks."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.banks = np.zeros((2, TONES), dtype=np.int64)
        self.pass_count = 0
        self.log2_active = 0
        self.periods = 0

    def process(self, decisions, period_log2):
        # Period j fills bank j mod 2 while j periods are complete.
        if self.pass_count == 0:
            self.log2_active = min(period_log2, LOG2_MAX)
        bank = self.periods & 1
        power = error_power(decisions.err_re[:TONES], decisions.err_im[:TONES],
                            decisions.adapt[:TONES])
        if self.pass_count == 0:
            self.banks[bank] = power
        else:
            self.banks[bank] = (self.banks[bank] + power) & ((1 << ACC_BITS) - 1)
        if self.pass_count == (1 << self.log2_active) - 1:
            self.pass_count = 0
            self.periods = (self.periods + 1) & 0xFFFF
        else:
            self.pass_count += 1

    def read(self, address):
        """48-bit word of tone address 0x0800 + address between passes."""
        if address >= TONES:
            return 0
        value = int(self.banks[(self.periods - 1) & 1][address])
        return ((self.periods & 0xFFF) << ACC_BITS) | value


# --------------------------------------------------------------------------
# PRBS-31 checker
# --------------------------------------------------------------------------
def column_chunks(decisions):
    """Payload bits of each column, tones 6c to 6c + 5 in order."""
    chunks = []
    for column in range(86):
        chunk = []
        for lane in range(LANES):
            k = LANES * column + lane
            if k >= TONES or not decisions.valid[k]:
                continue
            chunk += tone_bits(int(decisions.bits[k]), int(decisions.li[k]),
                               int(decisions.lq[k]))
        chunks.append(chunk)
    return chunks


class PrbsChecker:
    """Gathers the payload into 64-bit entries and checks them as the RTL."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.held = []
        self.history = [0] * HISTORY
        self.primed = False
        self.locked = False
        self.block_entries = 0
        self.block_errors = 0
        self.previous_errors = 0
        self.have_previous = False
        self.bit_count = 0
        self.error_count = 0
        self.sync_count = 0
        self.seen = False
        self.last_number = 0

    def clear(self):
        self.bit_count = 0
        self.error_count = 0
        self.sync_count = 0

    def process(self, tag, table_ready, decisions):
        ok = bool(tag.lock) and bool(table_ready) and (
            not self.seen or tag.number == (self.last_number + 1) & 0xFFFFFFFF)
        self.seen = True
        self.last_number = tag.number
        if not ok:
            self.held = []
            self.locked = False
            self.primed = False
            return
        for chunk in column_chunks(decisions):
            self.held += chunk
            if len(self.held) >= ENTRY_BITS:
                self._entry(self.held[:ENTRY_BITS])
                self.held = self.held[ENTRY_BITS:]

    def _entry(self, entry):
        # A block's errors are tested when the fourth entry of the next
        # block arrives.
        block_fail = False
        if self.locked and self.have_previous and self.block_entries == 3:
            block_fail = self.previous_errors > BLOCK_ERRORS
            if not block_fail:
                self.have_previous = False

        if self.locked and not block_fail:
            stream = list(self.history)
            for j in range(ENTRY_BITS):
                stream.append(stream[j] ^ stream[j + 3])
            errors = sum(int(a != b) for a, b in zip(entry, stream[HISTORY:]))
            self.bit_count = (self.bit_count + ENTRY_BITS) & ((1 << 48) - 1)
            self.error_count = (self.error_count + errors) & 0xFFFFFFFF
            if self.block_entries == BLOCK_ENTRIES:
                self.previous_errors = self.block_errors
                self.have_previous = True
                self.block_entries = 0
                self.block_errors = 0
            self.block_entries += 1
            self.block_errors += errors
            self.history = stream[-HISTORY:]
            return

        stream = list(self.history) + list(entry)
        if self.locked:
            self.locked = False
        elif self.primed and not any(stream[HISTORY + j] ^ stream[j] ^ stream[j + 3]
                                     for j in range(ENTRY_BITS)):
            self.locked = True
            self.block_entries = 0
            self.block_errors = 0
            self.have_previous = False
            self.sync_count = (self.sync_count + 1) & 0xFFFF
        self.history = stream[-HISTORY:]
        self.primed = True


# --------------------------------------------------------------------------
# Snapshot replay
# --------------------------------------------------------------------------
def snapshot_samples(halves):
    """Samples from the 8,192 window words read at 0x8000 onwards."""
    halves = np.asarray(halves, dtype=np.int64) & 0xFFFFFFFF
    raw = (halves[:, None] >> (8 * np.arange(4))) & 0xFF
    return np.where(raw >= 128, raw - 256, raw).reshape(-1)


def window_records(words, count):
    """(number, position) of each recorded window, from 0xA000 onwards."""
    return [(int(words[2 * j]), int(words[2 * j + 1]) & 0x7FFF) for j in range(count)]


def tag_records(words, pairs):
    """(tag_a, tag_b) of each recorded pair, from 0xA080 onwards."""
    tags = []
    for t in range(2 * pairs):
        number = int(words[2 * t]) & 0xFFFFFFFF
        low = int(words[2 * t + 1])
        backoff = (low >> 18) & 0x1F
        tags.append(Tag.unpack(backoff << 50 | number << 18 | (low & 0x3FFFF)))
    return list(zip(tags[0::2], tags[1::2]))


def replay(samples, windows, tags):
    """Pairs (tag_a, tag_b, a, b) that the sync produced from the snapshot.

    A pair is rebuilt only when both of its windows were recorded and lie
    wholly inside the snapshot.
    """
    samples = np.asarray(samples, dtype=np.int64)
    position = {number: start for number, start in windows}
    pairs = []
    for tag_a, tag_b in tags:
        start_a = position.get(tag_a.number)
        start_b = position.get(tag_b.number)
        if start_a is None or start_b is None:
            continue
        if max(start_a, start_b) + N_FFT > len(samples):
            continue
        pairs.append((tag_a, tag_b, samples[start_a:start_a + N_FFT].copy(),
                      samples[start_b:start_b + N_FFT].copy()))
    return pairs
