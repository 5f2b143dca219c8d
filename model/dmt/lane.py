# ==========================================================================
# lane.py  Receive lane chain and bit-error counting
# ==========================================================================

from dataclasses import dataclass, field

import numpy as np

from . import demap, framer
from .equalizer import EqualizerEngine
from .fft import fft1024
from .params import N_SYM as N_SYM_SAMPLES, PILOT_TONES, WORD_SAMPLES, Tag
from .pilot import PilotEstimator
from .split import split
from .sync import Controls, SymbolSync

# Decision power of an equal-power tone in half table units, 2 (2 A_p)^2
DECISION_POWER = 2.0 * (2 * 1024) ** 2

# Sync control registers of the host port
SYNC_LOCK   = 0x0020
SYNC_WINDOW = 0x0021
SYNC_TRACK  = 0x0022


# --------------------------------------------------------------------------
# Events
# --------------------------------------------------------------------------
@dataclass
class HostEvent:
    """Host action that takes effect before the pass of one symbol.

    The symbol is named by its tag number and by the count of sample-domain
    resets before it (segment), because tag numbers restart at every reset.
    """

    segment: int
    symbol:  int
    kind:    str
    args:    tuple = ()

    def key(self):
        return (self.segment, self.symbol)


@dataclass
class SampleEvent:
    """Sample-domain reset. Words from word to resume - 1 never reach the sync.

    length is the words held in reset, or for a clock loss the sample times
    that the clock was stopped before word. An event of kind write is a
    host write of a sync control register, (address, value), that the sync
    sees from word on, and resume equals word.
    """

    word:   int
    resume: int
    kind:   str = "reset"
    length: int = 0
    write:  tuple = ()


@dataclass
class Frame:
    segment: int
    number:  int
    epoch:   int
    table:   int
    flags:   int
    payload: list
    link:    list
    bits:    np.ndarray = None

    @property
    def valid(self):
        return bool(self.flags & framer.FLAG_VALID)


@dataclass
class SymbolRecord:
    segment:     int
    tag:         Tag
    table:       int
    table_ready: int
    fit_ok:      int
    adapted:     int
    error_power: float
    estimate:    object = None
    tone_error:  np.ndarray = None


# --------------------------------------------------------------------------
# Lane
# --------------------------------------------------------------------------
class Lane:
    def __init__(self, controls=None, keep_tone_error=False):
        self.controls = controls or Controls()
        self.sync = SymbolSync(self.controls)
        self.pilot = PilotEstimator()
        self.engine = EqualizerEngine()
        self.table_ready = 1
        self.mu_shift = 8
        self.freeze = 0
        self.segment = 0
        self.events = []
        self.frames = []
        self.records = []
        self.served = []
        self.keep_tone_error = keep_tone_error
        self.pair_hook = None

    # ----------------------------------------------------------------------
    # Host events
    # ----------------------------------------------------------------------
    def schedule(self, events):
        self.events = sorted(list(self.events) + list(events), key=HostEvent.key)

    def _apply(self, event):
        kind, args = event.kind, event.args
        if kind == "mu_shift":
            self.mu_shift = int(args[0])
        elif kind == "freeze":
            self.freeze = int(args[0])
        elif kind == "table_ready":
            table, ready = int(args[0]), int(args[1])
            self.table_ready = (self.table_ready & ~(1 << table)) | (ready << table)
        elif kind == "table_write":
            table, entries = int(args[0]), args[1]
            for k, value in enumerate(entries):
                self.engine.host_table_write(table, k, int(value))
        elif kind == "tap_write":
            self.engine.host_tap_write(int(args[0]), int(args[1]), int(args[2]))
        elif kind == "tap_read":
            self.engine.host_tap_read(int(args[0]))
        else:
            raise ValueError(f"unknown host event {kind}")

    def _due(self, tag):
        key = (self.segment, tag.number)
        while self.events and self.events[0].key() <= key:
            self._apply(self.events.pop(0))

    # ----------------------------------------------------------------------
    # Sample domain
    # ----------------------------------------------------------------------
    def push_words(self, words):
        for pair in self.sync.push_words(words):
            self._pair(*pair)

    def sample_reset(self):
        self.sync.reset()
        self.segment += 1

    def sync_write(self, address, value):
        """Sync control registers, taken by the sync as its controls."""
        ctl = self.controls
        if address == SYNC_LOCK:
            ctl.lock_frac, ctl.min_energy = value & 0xF, (value >> 16) & 0xFFFF
        elif address == SYNC_WINDOW:
            ctl.backoff, ctl.flywheel = value & 0x1F, (value >> 8) & 0xF
        elif address == SYNC_TRACK:
            ctl.track_kp, ctl.track_ki = value & 0xFFFF, (value >> 16) & 0xFF
        else:
            raise ValueError(f"no sync control at {address:#06x}")

    def run(self, words, sample_events=(), host_events=(), train=()):
        """Whole stream of words with its events, returns the data frames.

        train lists (first, last) spans of words, indices into words, that
        reach the sync with its train input high.
        """
        words = np.asarray(words, dtype=np.int64).reshape(-1, WORD_SAMPLES)
        self.schedule(host_events)
        position = 0
        for event in sorted(sample_events, key=lambda e: e.word):
            self._train_segment(train, position, event.word)
            self.push_words(words[position:event.word])
            if event.kind == "write":
                self.sync_write(*event.write)
            else:
                self.sample_reset()
            position = event.resume
        self._train_segment(train, position, len(words))
        self.push_words(words[position:])
        return self.frames

    def _train_segment(self, train, start, end):
        spans = [(max(first, start) - start, min(last, end - 1) - start)
                 for first, last in train if first < end and last >= start]
        if spans:
            self.sync.set_train(spans)

    # ----------------------------------------------------------------------
    # Tone domain, one pair
    # ----------------------------------------------------------------------
    def _pair(self, tag_a, tag_b, a, b):
        z_re, z_im = fft1024(np.asarray(a, dtype=np.int64), np.asarray(b, dtype=np.int64))
        xa_re, xa_im, xb_re, xb_im = split(z_re, z_im)
        if self.pair_hook is not None:
            self.pair_hook(self, tag_a, tag_b, a, b)

        est_a = self.pilot.estimate(tag_a, xa_re[PILOT_TONES], xa_im[PILOT_TONES])
        est_b = self.pilot.estimate(tag_b, xb_re[PILOT_TONES], xb_im[PILOT_TONES])

        self._symbol(tag_a, est_a, xa_re, xa_im)
        self._symbol(tag_b, est_b, xb_re, xb_im)

    def _symbol(self, tag, est, x_re, x_im):
        self._due(tag)
        decisions = self.engine.process_symbol(
            tag, est, x_re, x_im, None, self.table_ready, self.mu_shift, self.freeze)
        self.served += decisions.served

        bits = demap.demap(decisions)
        words = demap.pack(bits)
        link = framer.data_frame(tag.number, tag.epoch, decisions.table,
                                 decisions.table_ready, tag.lock, words)
        flags = (link[-2][1] >> 16) & 0xFF
        self.frames.append(Frame(self.segment, tag.number, tag.epoch, decisions.table,
                                 flags, words, link, bits))

        adapt = np.asarray(decisions.adapt) != 0
        adapted = int(np.count_nonzero(adapt))
        power = np.asarray(decisions.err_re, dtype=float) ** 2 + np.asarray(decisions.err_im, dtype=float) ** 2
        mean = float(power[adapt].mean()) if adapted else float("nan")
        self.records.append(SymbolRecord(
            self.segment, tag, decisions.table, decisions.table_ready, est.fit_ok,
            adapted, mean, est, power if self.keep_tone_error else None))


# --------------------------------------------------------------------------
# Bit-error counting
# --------------------------------------------------------------------------
@dataclass
class ErrorCount:
    symbols:   int = 0
    bits:      int = 0
    errors:    int = 0
    unmatched: int = 0
    per_frame: list = field(default_factory=list)


class BitChecker:
    """Counts payload errors of the valid frames against the transmitted bits.

    The lane numbers symbols from its own lock, so the transmitter symbol of
    a frame is found by search on the first frame of every acquisition and
    followed by count from there.
    """

    PROBE_BITS = 256
    MATCH_LIMIT = 0.1

    def __init__(self, payload):
        self.payload = payload
        self.lengths = np.array([len(p) for p in payload])
        self.anchor = None

    def _search(self, bits):
        probe = min(self.PROBE_BITS, len(bits))
        best, best_errors = None, probe + 1
        for index in np.flatnonzero(self.lengths == len(bits)):
            errors = int(np.count_nonzero(self.payload[index][:probe] != bits[:probe]))
            if errors < best_errors:
                best, best_errors = int(index), errors
        if best is None or best_errors > self.MATCH_LIMIT * probe:
            return None
        return best

    def frame_index(self, frame):
        key = (frame.segment, frame.epoch)
        if self.anchor is not None and self.anchor[0] == key:
            index = self.anchor[2] + frame.number - self.anchor[1]
            if 0 <= index < len(self.payload) and self.lengths[index] == len(frame.bits):
                return index
        index = self._search(frame.bits)
        if index is not None:
            self.anchor = (key, frame.number, index)
        return index

    def count(self, frames):
        total = ErrorCount()
        for frame in frames:
            if not frame.valid or len(frame.bits) == 0:
                total.per_frame.append(None)
                continue
            index = self.frame_index(frame)
            if index is None:
                total.unmatched += 1
                total.per_frame.append(None)
                continue
            errors = int(np.count_nonzero(self.payload[index] != frame.bits))
            total.symbols += 1
            total.bits += len(frame.bits)
            total.errors += errors
            total.per_frame.append((index, errors))
        return total


def snr_db(records):
    """Decision power over mean error power in dB for every record, nan when held."""
    return np.array([10.0 * np.log10(DECISION_POWER / r.error_power)
                     if r.adapted and r.error_power > 0 else np.nan for r in records])


# --------------------------------------------------------------------------
# Window positions
# --------------------------------------------------------------------------
class WindowTracker:
    """Finds where each captured symbol sits in the ADC sample stream.

    Used as the pair hook of a Lane. Positions are sample indices in the
    whole stream, so a crossing of a word boundary (the alignment shifter
    wrapping) shows as a change of position // 8 that differs from 132.
    """

    PROBE = 32

    def __init__(self, samples):
        self.samples = np.asarray(samples, dtype=np.int64)
        self.positions = []
        self.last = None

    def _matches(self, start, window):
        return (0 <= start <= len(self.samples) - len(window)
                and np.array_equal(self.samples[start:start + len(window)], window))

    def _search(self, window):
        view = np.lib.stride_tricks.sliding_window_view(self.samples, self.PROBE)
        first = np.flatnonzero(np.all(view == window[:self.PROBE], axis=1))
        for start in first:
            if self._matches(int(start), window):
                return int(start)
        return None

    def locate(self, window):
        window = np.asarray(window, dtype=np.int64)
        if self.last is not None:
            for step in (N_SYM_SAMPLES, N_SYM_SAMPLES + 1, N_SYM_SAMPLES - 1):
                if self._matches(self.last + step, window):
                    self.last += step
                    return self.last
        self.last = self._search(window)
        return self.last

    def __call__(self, lane, tag_a, tag_b, a, b):
        for tag, window in ((tag_a, a), (tag_b, b)):
            self.positions.append((lane.segment, tag, self.locate(window)))


def word_crossings(positions):
    """Counts of window moves that carried the start into the next or previous word."""
    later = earlier = 0
    for (seg0, tag0, p0), (seg1, tag1, p1) in zip(positions, positions[1:]):
        if None in (p0, p1) or seg0 != seg1 or tag0.epoch != tag1.epoch:
            continue
        if tag1.number != tag0.number + 1:
            continue
        words = p1 // WORD_SAMPLES - p0 // WORD_SAMPLES
        if words > N_SYM_SAMPLES // WORD_SAMPLES:
            later += 1
        elif words < N_SYM_SAMPLES // WORD_SAMPLES:
            earlier += 1
    return later, earlier
