# ==========================================================================
# top_compare.py  Top-level testbench log against the lane model
# ==========================================================================

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from dmt import cases, channel, demap, framer, params
from dmt.equalizer import power_up_tables
from dmt.fft import fft1024
from dmt.lane import BitChecker, Frame, HostEvent, Lane, SampleEvent
from dmt.params import N_SYM, PILOT_TONES, WORD_SAMPLES, Tag
from dmt.split import split

import probe_jumps
import top_monitor
import window_check

SYMBOL_PS    = 1_320_000
WORD_PS      = 10_000
LATENCY_PS   = 32 * SYMBOL_PS
MARK_PS      = 2 * SYMBOL_PS
TONE_PS      = 40_000 / 3
# first decision of a pass, in tone cycles from its start (section 3.6.8)
DECISION_CYCLES = 24
# A loss window stays open this long after both live flags are back, for
# the frame that was in flight when they rose.
AFTERMATH_PS = 2 * SYMBOL_PS


# ==========================================================================
# Log
# ==========================================================================
@dataclass
class Log:
    case:       str = ""
    seen:       list = field(default_factory=list)
    drive:      dict = field(default_factory=dict)
    end:        int = None
    stops:      list = field(default_factory=list)
    skips:      list = field(default_factory=list)
    starts:     list = field(default_factory=list)
    srst:       list = field(default_factory=list)
    trst:       list = field(default_factory=list)
    lrst:       list = field(default_factory=list)
    hrst:       list = field(default_factory=list)
    lock:       list = field(default_factory=list)
    clock:      list = field(default_factory=list)
    passes:     list = field(default_factory=list)
    estimates:  list = field(default_factory=list)
    produced:   list = field(default_factory=list)
    withdrawn:  list = field(default_factory=list)
    hreq:       list = field(default_factory=list)
    hrsp:       list = field(default_factory=list)
    hpush:      list = field(default_factory=list)
    hdone:      list = field(default_factory=list)
    rxlost:     list = field(default_factory=list)
    rates:      list = field(default_factory=list)
    taps:       list = field(default_factory=list)
    link:       list = field(default_factory=list)
    resets:     list = field(default_factory=list)
    checks:     list = field(default_factory=list)
    writes:     list = field(default_factory=list)
    regs:       dict = field(default_factory=dict)
    counts:     list = field(default_factory=list)
    read_at:    dict = field(default_factory=dict)
    high:       dict = field(default_factory=dict)
    dump:       int = None
    done:       tuple = None
    monitor:    list = field(default_factory=list)
    converter:  list = field(default_factory=list)
    training:   list = field(default_factory=list)
    train:      list = field(default_factory=list)
    sweeps:     list = field(default_factory=list)
    centres:    list = field(default_factory=list)


def signed_word(value):
    raw = np.array([(value >> (8 * s)) & 0xFF for s in range(WORD_SAMPLES)], dtype=np.int64)
    return np.where(raw >= 128, raw - 256, raw)


def read_log(path):
    log = Log()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        item = line.split()
        if not item:
            continue
        kind, rest = item[0], item[1:]
        try:
            if kind == "case":
                log.case = rest[0]
            elif kind == "seen":
                log.seen.append((int(rest[0]), int(rest[1], 16)))
            elif kind == "drive":
                log.drive[int(rest[0])] = int(rest[1])
            elif kind == "end":
                log.end = int(rest[0])
            elif kind == "stop":
                log.stops.append((int(rest[0]), int(rest[1])))
            elif kind == "skip":
                log.skips.append((int(rest[0]), int(rest[1])))
            elif kind == "start":
                log.starts.append(int(rest[0]))
            elif kind in ("srst", "trst", "lrst", "hrst", "lock", "clock", "hpush", "hdone",
                          "rxlost", "converter", "training", "train"):
                getattr(log, kind).append((int(rest[0]), int(rest[1])))
            elif kind == "pass":
                time, tag, table, ready, mu, freeze, est = rest
                log.passes.append((int(time), Tag.unpack(int(tag, 16)), int(table), int(ready),
                                   int(mu), int(freeze)))
                log.estimates.append((int(time), Tag.unpack(int(tag, 16)), Tag.unpack(int(est, 16))))
            elif kind == "est":
                log.produced.append((int(rest[0]), Tag.unpack(int(rest[1], 16))))
            elif kind == "withdraw":
                log.withdrawn.append(tuple(int(v) for v in rest))
            elif kind == "idle":
                log.passes.append((int(rest[0]), None, 0, 0, 0, 0))
            elif kind == "hreq":
                log.hreq.append((int(rest[0]), int(rest[1]), int(rest[2], 16), int(rest[3], 16)))
            elif kind == "hrsp":
                log.hrsp.append((int(rest[0]), int(rest[1], 16), int(rest[2])))
            elif kind == "tap":
                time, write, k, symbol, re, im = rest
                log.taps.append((int(time), int(write), int(k), int(symbol),
                                 int(re, 16), int(im, 16)))
            elif kind == "link":
                log.link.append((int(rest[0]), int(rest[1], 16), int(rest[2], 16)))
            elif kind == "reset":
                log.resets.append((int(rest[0]), rest[1]))
            elif kind == "rate":
                log.rates.append((int(rest[0]), int(rest[1])))
            elif kind == "check":
                log.checks.append((int(rest[0]), rest[1], " ".join(rest[2:])))
            elif kind == "reg":
                log.regs[rest[0]] = int(rest[1], 16)
                if len(rest) > 2:
                    log.read_at[rest[0]] = int(rest[2])
            elif kind == "counts":
                log.counts.append((int(rest[0]), int(rest[1], 16), int(rest[2], 16)))
            elif kind == "high":
                log.high = {rest[i]: int(rest[i + 1]) for i in range(0, len(rest), 2)}
            elif kind == "done":
                log.done = tuple(int(v) for v in rest)
            elif kind == "sweep":
                time, group, setting, done, error, toggled, repeated = rest
                log.sweeps.append((int(time), int(group), int(setting), int(done),
                                   int(error, 16), int(toggled, 16), int(repeated)))
            elif kind == "centre":
                log.centres.append(tuple(int(v) for v in rest))
            elif kind in ("run", "width"):
                pass
            elif kind == "hwrite":
                log.writes.append((int(rest[0]), int(rest[1], 16), int(rest[2], 16)))
            elif kind == "dump":
                log.dump = int(rest[0])
            elif kind in ("table", "mark", "first", "strobe", "status"):
                pass
            elif kind in top_monitor.KINDS:
                log.monitor.append(top_monitor.parse(item))
            else:
                raise ValueError(kind)
        except (ValueError, IndexError) as error:
            raise SystemExit(f"{path}:{number}: cannot parse '{line}' ({error})")
    return log


# ==========================================================================
# Comparison
# ==========================================================================
class Result:
    def __init__(self, case):
        self.case = case
        self.failures = []
        self.notes = []
        self.figures = {}

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)


def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            words.append(int(line, 16))
    return words


def segments_of(log):
    """Seen words split at every sample-domain reset after the first word."""
    first = log.seen[0][0] if log.seen else 0
    rises = [time for time, level in log.srst if level == 1 and time > first]
    segments = [[]]
    rise = 0
    for time, word in log.seen:
        while rise < len(rises) and rises[rise] < time:
            segments.append([])
            rise += 1
        segments[-1].append((time, word))
    return segments, rises


def locate_segments(segments, file_words, result, data_from=0, holds=()):
    """File index of every seen word, checking that capture passed the pins through.

    Words seen before data_from, the time at which the first word of the
    case file was driven, are training patterns or lead-in and belong to no
    file word. Within a span of holds, (first, last) times in ps, the
    capture may hold words back while a delay line moves, and a seen word
    that follows a pause of its word stream is then found again up to
    HELD_LIMIT words further on in the file.
    """
    index_of = []
    position = 0
    for number, segment in enumerate(segments):
        indices = [None] * len(segment)
        start = next((i for i, (t, w) in enumerate(segment) if w != 0 and t > data_from), None)
        if start is None:
            index_of.append(indices)
            continue
        value = segment[start][1]
        found = None
        for candidate in range(position, len(file_words)):
            if file_words[candidate] == value:
                found = candidate
                break
        if found is None:
            result.fail(f"segment {number}: first word {value:016x} is not in the case file")
            index_of.append(indices)
            continue
        bad = 0
        held = 0
        for i in range(start, len(segment)):
            expected = found + i - start + held
            word = segment[i][1]
            if expected < len(file_words) and file_words[expected] != word and i > start \
                    and paused(segment[i - 1][0], segment[i][0], holds):
                skip = held_words(file_words, expected, [w for _, w in segment[i:i + HELD_MATCH]])
                if skip:
                    held += skip
                    expected += skip
                    result.note(f"segment {number}: {skip} words at file word {expected - skip} "
                                f"held back by the capture")
                    result.figures["held_words"] = result.figures.get("held_words", 0) + skip
            if expected < len(file_words):
                indices[i] = expected
                if file_words[expected] != word:
                    bad += 1
            elif word != 0:
                bad += 1
        if bad:
            result.fail(f"segment {number}: {bad} captured words differ from the pins")
        position = found + len(segment) - start + held
        index_of.append(indices)
    return index_of


# Words that the capture may hold back at once, and the seen words that
# must match the file from the word found again
HELD_LIMIT = 600
HELD_MATCH = 8


def paused(before, after, holds):
    """The seen word stream paused between two words within a hold span."""
    return after - before > 1.5 * WORD_PS and any(first <= after <= last for first, last in holds)


def held_words(file_words, expected, seen):
    """Words held back before the seen words, or 0 if they are not found."""
    for skip in range(1, HELD_LIMIT + 1):
        piece = file_words[expected + skip:expected + skip + len(seen)]
        if len(piece) == len(seen) and piece == seen:
            return skip
    return 0


# A DESKEW write reaches the capture at most 200 ns after the host takes
# it (section 4.3 of the interface document), and a move of 127 steps
# takes 5.08 us.
DESKEW_FIRST, DESKEW_LAST = 0x0030, 0x003F
DESKEW_SPAN_PS = 6_000_000


def deskew_holds(log):
    return [(time - 1_000_000, time + DESKEW_SPAN_PS) for time, address, _ in log.writes
            if DESKEW_FIRST <= address <= DESKEW_LAST]


class TopLane(Lane):
    """Lane that follows the RTL where timing decides.

    Every symbol that the RTL passed is estimated, and so is every symbol
    whose estimate the RTL queued without a pass. The results queue as in
    the RTL, where stale ones are discarded. An estimate queued before a
    sample-domain reset never serves a pass after it, so the reset marks
    every queued one stale. Passes run for the symbols that the RTL passed,
    a pass cut short by a withdrawal holds its later columns, and a tone
    reset clears the requests, the pilot references and the queue.
    """

    def __init__(self, passed, estimated, tone_resets, adapted):
        super().__init__()
        self.passed = passed
        self.estimated = estimated
        self.tone_resets = sorted(tone_resets)
        self.adapted = adapted
        self.queue = []
        self.discarded = []
        self.missing = []
        self.skipped = []

    def _pair(self, tag_a, tag_b, a, b):
        key = (self.segment, tag_a.number)
        while self.tone_resets and self.tone_resets[0] <= key:
            self.tone_resets.pop(0)
            self.engine.reset()
            self.pilot.reset()
            self.queue = []
            self.discarded = []
        symbols = ((tag_a, 0), (tag_b, 1))
        wanted = [(self.segment, tag.number) in self.passed for tag, _ in symbols]
        estimate = [needed or (self.segment, tag.number) in self.estimated
                    for (tag, _), needed in zip(symbols, wanted)]
        if self.pair_hook is not None:
            self.pair_hook(self, tag_a, tag_b, a, b)
        for (tag, _), needed in zip(symbols, wanted):
            if not needed:
                self.skipped.append((key, tag.number))
        if not any(wanted) and not any(estimate):
            return

        z_re, z_im = fft1024(np.asarray(a, dtype=np.int64), np.asarray(b, dtype=np.int64))
        x = split(z_re, z_im)
        for (tag, side), needed in zip(symbols, estimate):
            if needed:
                x_re, x_im = x[2 * side], x[2 * side + 1]
                self.queue.append((tag, self.pilot.estimate(tag, x_re[PILOT_TONES], x_im[PILOT_TONES]),
                                   False))
        for (tag, side), needed in zip(symbols, wanted):
            if needed:
                est = self._take(tag)
                if est is None:
                    self.missing.append((self.segment, tag.number))
                    continue
                self._symbol(tag, est, x[2 * side], x[2 * side + 1])

    def sample_reset(self):
        self.queue = [(owner, est, True) for owner, est, _ in self.queue]
        super().sample_reset()

    def _apply(self, event):
        if event.kind == "idle":
            self.served += self.engine.idle_pass()
        else:
            super()._apply(event)

    def _take(self, tag):
        while self.queue:
            owner, est, stale = self.queue.pop(0)
            if not stale and (owner.number, owner.epoch, owner.second) == \
                    (tag.number, tag.epoch, tag.second):
                return est
            self.discarded.append((self.segment, owner.number))
        return None

    def _symbol(self, tag, est, x_re, x_im):
        self._due(tag)
        decisions = self.engine.process_symbol(
            tag, est, x_re, x_im, None, self.table_ready, self.mu_shift, self.freeze,
            adapted=self.adapted.get((self.segment, tag.number), params.COLUMNS))
        self.served += decisions.served
        bits = demap.demap(decisions)
        words = demap.pack(bits)
        link = framer.data_frame(tag.number, tag.epoch, decisions.table,
                                 decisions.table_ready, tag.lock, words)
        flags = (link[-2][1] >> 16) & 0xFF
        self.frames.append(Frame(self.segment, tag.number, tag.epoch, decisions.table,
                                 flags, words, link, bits))


def train_spans(log):
    """(first, last) seen-word indices of every span with the sync's train
    input high. The probe is logged at the edge of the first word that
    takes the new level."""
    times = [time for time, _ in log.seen]
    spans = []
    first = None
    for time, level in log.train:
        word = int(np.searchsorted(times, time, side="left"))
        if level and first is None:
            first = word
        elif not level and first is not None:
            if word > first:
                spans.append((first, word - 1))
            first = None
    if first is not None and first < len(times):
        spans.append((first, len(times) - 1))
    return spans


class Locator:
    """Pair hook that records the seen-word index of each window start."""

    def __init__(self, samples):
        self.samples = np.asarray(samples, dtype=np.int64)
        self.start = {}
        self.positions = []
        self.last = None

    def _matches(self, start, window):
        return (0 <= start <= len(self.samples) - len(window)
                and np.array_equal(self.samples[start:start + len(window)], window))

    def locate(self, window, low):
        if self.last is not None:
            for step in (N_SYM, N_SYM + 1, N_SYM - 1):
                if self._matches(self.last + step, window):
                    self.last += step
                    return self.last
        view = np.lib.stride_tricks.sliding_window_view(self.samples[low:], 32)
        for start in np.flatnonzero(np.all(view == window[:32], axis=1)):
            if self._matches(low + int(start), window):
                self.last = low + int(start)
                return self.last
        self.last = None
        return None

    def __call__(self, lane, tag_a, tag_b, a, b):
        low = max(0, (self.last or 0) - 4 * N_SYM)
        position = self.locate(np.asarray(a, dtype=np.int64), low)
        self.start[(lane.segment, tag_a.number)] = position
        self.positions.append((lane.segment, tag_a, position))
        if position is not None:
            self.positions.append((lane.segment, tag_b,
                                   self.locate(np.asarray(b, dtype=np.int64), position)))


def word_crossings(positions):
    """Window moves that carried the start into the next or the previous word."""
    later = earlier = 0
    for (seg0, tag0, p0), (seg1, tag1, p1) in zip(positions, positions[1:]):
        if None in (p0, p1) or seg0 != seg1 or tag0.epoch != tag1.epoch \
                or tag1.number != tag0.number + 1:
            continue
        words = p1 // WORD_SAMPLES - p0 // WORD_SAMPLES
        later += words > N_SYM // WORD_SAMPLES
        earlier += words < N_SYM // WORD_SAMPLES
    return later, earlier


def estimate_segments(log, rises):
    """(time, (segment, number)) of every estimate, the segment counted from
    the drops of the tag number that follow each sample-domain reset. The
    number rises by one from each estimate to the next within a segment, so
    a repeat also starts a new one.

    A reset after which the sync never locked leaves a segment without an
    estimate, so a drop takes the segment of the last reset before it
    wherever that is later.
    """
    result = []
    segment = 0
    previous = None
    for time, tag in log.produced:
        if previous is not None and tag.number <= previous:
            segment = max(segment + 1, sum(1 for rise in rises if rise < time))
        previous = tag.number
        result.append((time, (segment, tag.number - tag.second)))
    return result


def stale_estimates(log, rises):
    """Passes that took an estimate of a symbol captured before a later
    sample-domain reset, and passes whose estimate was never queued.

    The estimate queue of the RTL is rebuilt from the probes. Estimates
    enter in order, a pass takes the first one with its own tag and
    discards those ahead of it, and a tone reset empties the queue. An
    estimate belongs to the segment that its number sequence gives, since
    the pilot unit may still queue one of a withdrawn pair after the reset
    has begun. A pass belongs to the segment of the resets more than a
    symbol period before it, since one that starts just after a reset may
    still be of a pair captured before it.
    """
    segments = [segment for _, (segment, _) in estimate_segments(log, rises)]
    events = sorted([(time, 0, (tag, segment)) for (time, tag), segment in zip(log.produced, segments)]
                    + [(time, 1, (est, None)) for time, _, est in log.estimates]
                    + [(time, 2, (None, None)) for time, level in log.trst if level],
                    key=lambda event: event[:2])
    queue = []
    found = []
    missing = []
    for time, kind, (tag, segment) in events:
        if kind == 0:
            queue.append((time, tag, segment))
        elif kind == 2:
            queue = []
        else:
            key = (tag.number, tag.epoch, tag.second)
            index = next((i for i, (_, owner, _) in enumerate(queue)
                          if (owner.number, owner.epoch, owner.second) == key), None)
            if index is None:
                missing.append((tag.number, time))
                continue
            pushed, _, owner_segment = queue[index]
            del queue[:index + 1]
            if owner_segment < sum(1 for rise in rises if rise < time - SYMBOL_PS):
                found.append((tag.number, pushed, time))
    return found, missing


# A sync control write reaches the sample domain at most 200 ns after the
# host takes it (section 4.3 of the interface document).
SYNC_CONTROLS = (0x0020, 0x0021, 0x0022)
SYNC_REACH_PS = 200_000


def sync_writes(log, result):
    """Sample events that give the model each sync control write from the
    first word seen after it has surely arrived. A write that lands near an
    acquisition leaves the backoff and thresholds of the probe open, so the
    case must keep them apart."""
    events = []
    rises = [time for time, level in log.lock if level]
    for time, address, data in log.writes:
        if address not in SYNC_CONTROLS:
            continue
        near = [rise for rise in rises if time - 100_000 <= rise <= time + SYNC_REACH_PS + 1_000_000]
        if near:
            result.fail(f"sync control write at {time // 1000} ns next to the acquisition at "
                        f"{near[0] // 1000} ns")
        index = next((i for i, (seen, _) in enumerate(log.seen) if seen > time + SYNC_REACH_PS),
                     len(log.seen))
        events.append(SampleEvent(index, index, "write", write=(address, data)))
    return events


def pass_segments(log, rises):
    """Segment of every data pass: sample resets before it, by start time."""
    result = []
    for time, tag, table, ready, mu, freeze in log.passes:
        if tag is None:
            continue
        segment = sum(1 for rise in rises if rise < time)
        result.append((time, segment, tag, table, ready, mu, freeze))
    return result


def request_pairs(log, result):
    """Each tone request with its response, or None where a tone reset came
    before the response and dropped the request."""
    rises = [time for time, level in log.trst if level]
    responses = list(log.hrsp)
    pairs = []
    for index, request in enumerate(log.hreq):
        following = log.hreq[index + 1][0] if index + 1 < len(log.hreq) else 1 << 62
        response = next((r for r in responses if request[0] <= r[0] < following), None)
        if response is not None:
            responses.remove(response)
        elif any(request[0] < rise < following for rise in rises):
            result.note(f"tone request at {request[0] // 1000} ns dropped by a tone reset")
        else:
            result.fail(f"tone request at {request[0] // 1000} ns never completed")
        pairs.append((request, response))
    if responses:
        result.fail(f"{len(responses)} tone responses without a request")
    return pairs


def host_events(log, passes, pairs):
    idle = [time for time, tag, *_ in log.passes if tag is None]
    events = []
    previous = None
    for time, segment, tag, table, ready, mu, freeze in passes:
        key = (segment, tag.number)
        if previous is None:
            events += [HostEvent(0, 0, "mu_shift", (mu,)), HostEvent(0, 0, "freeze", (freeze,)),
                       HostEvent(0, 0, "table_ready", (0, ready & 1)),
                       HostEvent(0, 0, "table_ready", (1, (ready >> 1) & 1))]
        else:
            if mu != previous[0]:
                events.append(HostEvent(*key, "mu_shift", (mu,)))
            if freeze != previous[1]:
                events.append(HostEvent(*key, "freeze", (freeze,)))
            for t in range(2):
                if (ready >> t) & 1 != (previous[2] >> t) & 1:
                    events.append(HostEvent(*key, "table_ready", (t, (ready >> t) & 1)))
        previous = (mu, freeze, ready)

    tables = power_up_tables()
    overlap = []
    for (time, write, address, data), response in pairs:
        if response is None:
            continue
        done, rdata, symbol = response
        if address < 0x400 and write:
            tables[address >> 9, address & 0x1FF] = data & 0xFFFF
            after = next((p for p in passes if p[0] > done), None)
            if after is not None:
                events.append(HostEvent(after[1], after[2].number, "table_write",
                                        (address >> 9, [int(v) for v in tables[address >> 9]])))
            overlap.append((time, done, address >> 9))
        elif 0x400 <= address < 0x600:
            segment = next((p[1] for p in reversed(passes) if p[0] <= done), 0)
            kind = "tap_write" if write else "tap_read"
            args = (address - 0x400, wrap24(data & 0xFFFFFF), wrap24(data >> 24)) if write \
                else (address - 0x400,)
            # A request served by an idle pass goes in before the next data
            # pass, followed by the idle pass itself.
            served_by = max((t for t in idle if t <= done), default=None)
            data_start = max((p[0] for p in passes if p[0] <= done), default=None)
            following = next((p for p in passes if p[0] > done), None)
            if served_by is not None and (data_start is None or served_by > data_start) \
                    and following is not None:
                key = (following[1], following[2].number)
                events += [HostEvent(*key, kind, args), HostEvent(*key, "idle")]
            else:
                events.append(HostEvent(segment, symbol, kind, args))
    return events, overlap


def wrap24(value):
    return value - (1 << 24) if value & (1 << 23) else value


def loss_windows(log, file_words, scenario, index_time):
    """Intervals in which the testbench had caused a loss of signal or clock."""
    starts = []
    for time, _ in log.stops:
        starts.append((time, "clock stop"))
    for time, _ in log.skips:
        starts.append((time, "clock skip"))
    for time, kind in log.resets:
        starts.append((time, f"{kind} reset"))
    for time, ppm in log.rates:
        if ppm:
            starts.append((time, "clock rate"))
    if log.end is not None:
        starts.append((log.end, "end of the case"))
    for pause, count in scenario.tx_pauses:
        word = (pause * N_SYM + int(scenario.delay)) // WORD_SAMPLES
        if word in index_time:
            starts.append((index_time[word], "signal loss"))
    for start, _, _ in scenario.dropouts:
        if start // WORD_SAMPLES in index_time:
            starts.append((index_time[start // WORD_SAMPLES], "signal loss"))
    for sample, (_, gain, jump) in zip(cases.level_step_samples(scenario), scenario.level_steps) \
            if scenario.level_steps else []:
        what = "level step" if gain <= FAINT_DB else "timing jump" if jump else None
        if what and sample // WORD_SAMPLES in index_time:
            starts.append((index_time[sample // WORD_SAMPLES], what))
    for word, *_ in scenario.deskew_moves:
        if word in index_time:
            starts.append((index_time[word], "deskew move"))
    if scenario.corrupt:
        clean = cases.build(cases.Scenario(**{**scenario.__dict__, "corrupt": 0}))
        clean_words = [channel.pack_word(w) for w in clean.words]
        for word, (a, b) in enumerate(zip(file_words, clean_words)):
            if a != b and word in index_time:
                starts.append((index_time[word], "corrupt samples"))

    # A window closes when both live flags have been high for a while.
    changes = sorted([(t, "lock", v) for t, v in log.lock] + [(t, "clock", v) for t, v in log.clock])
    windows = []
    for start, what in sorted(starts):
        level = {"lock": 1, "clock": 1}
        end = None
        low_seen = False
        for time, flag, value in changes:
            if time < start:
                level[flag] = value
                continue
            level[flag] = value
            if not value:
                low_seen = True
            elif low_seen and all(level.values()):
                end = time
                break
        if not low_seen:
            end = start + 2 * SYMBOL_PS
        # After a change of timing the lock test can fail now and then for
        # the rest of the case, and the model takes the live flags as good.
        if what in TIMING_EVENTS:
            end = None
        windows.append((start, (end if end is not None else 1 << 62) + AFTERMATH_PS, what))
    return windows


TIMING_EVENTS = ("timing jump", "clock skip", "deskew move")

# A step down to an eighth of the energy or less makes the windows after it
# faint, and the faint hold ends the lock. A smaller step without a jump
# changes only the SNR and is no loss.
FAINT_DB = 10.0 * np.log10(1.0 / 8.0)


def link_frames(log, result):
    """Frames of the link stream, parsed in pieces between link resets.

    A link reset stops the forwarded clock, and the word that the receiver
    completes at the stop may hold bits of the reset. Words logged from one
    word period before the last edge are dropped, and a frame left without
    its CRC word is discarded, as the receiver of the link must do.
    """
    rises = [time for time, level in log.lrst if level]
    pieces = []
    first = 0
    for _, last_edge in log.rxlost:
        if not any(abs(rise - last_edge) <= 2 * WORD_PS for rise in rises):
            result.fail(f"forwarded clock stopped at {last_edge // 1000} ns outside a link reset")
        last = next((i for i in range(first, len(log.link)) if log.link[i][0] > last_edge - WORD_PS),
                    len(log.link))
        pieces.append((first, last, True))
        first = next((i for i in range(last, len(log.link)) if log.link[i][0] > last_edge + WORD_PS),
                     len(log.link))
    pieces.append((first, len(log.link), False))

    frames = []
    for first, last, cut in pieces:
        piece = log.link[first:last]
        try:
            parsed = framer.parse_link([code for _, code, _ in piece], [word for _, _, word in piece])
        except ValueError as error:
            result.fail(f"link stream broken after word {first}: {error}")
            return []
        if cut and parsed and parsed[-1]["errors"] == ["frame cut at end"]:
            result.note(f"frame at link word {first + parsed[-1]['start']} cut by a link reset")
            result.figures["cut_frames"] = result.figures.get("cut_frames", 0) + 1
            parsed.pop()
        for frame in parsed:
            frame["start"] += first
        frames += parsed
    for frame in frames:
        items = len(frame["items"])
        frame["end"] = log.link[frame["start"] + items - 1][0]
        frame["status_time"] = log.link[frame["start"] + items - 2][0] if items >= 2 else None
    return frames


# Cases whose PRBS copies must show payload and no bit error
CLEAN_PRBS = ("train",)

# Cases that must hold lock and epoch from the first lock of each
# sample-domain segment to its end, and cases whose valid frames must keep
# the epoch of their segment's first lock through every dropout
LOCK_KEPT  = ("lowpass_resets", "lowpass_stretch")
EPOCH_KEPT = ("dropout_edges",)

# Cases held to one rule of the lock test each. From the second symbol after
# a timing jump no valid frame may carry a wrong bit or come from a window
# outside its symbol. Every symbol must stay in lock for ACQUIRED_SYMBOLS
# after each acquisition, and from SWITCH_BEFORE ahead of the first symbol
# on table 1 to SWITCH_AFTER from it.
JUMP_FRAMES = ("probe_jump_early",)
ACQUIRED    = ("lowpass_acquire", "lowpass_early_window")
SWITCHED    = ("bringup_switch",)
ACQUIRED_SYMBOLS = 24
SWITCH_BEFORE    = 8
SWITCH_AFTER     = 16

# Cases whose sample-domain resets are each timed from the write that
# clears RESET.sample to the first status word at the link pins with
# sym_lock set. The write that sets it comes SHORT_HOLD_PS before, and
# SHORT_LEAST of the SHORT_COUNT resets must lock within SHORT_LIMIT_PS.
SHORT_LOCKED   = ("acquire_10db",)
SHORT_COUNT    = 12
SHORT_LEAST    = 7
SHORT_LIMIT_PS = 120_000_000
SHORT_HOLD_PS  = (100_000, 600_000)
A_RESET        = 0x0003

# Cases whose SAMPLE_COUNT0 and SAMPLE_COUNT1, read through the pins ahead
# of every sample-domain reset and of the end of the case file, must show
# exactly one acquisition and no lock loss in each segment.
COUNTED = ("lowpass_peaky_late", "lowpass_peaky_early")

# Events after which the output must mark frames invalid within two symbols
MARKED = ("clock stop", "signal loss", "sample reset", "link reset", "host reset", "clock rate",
          "level step")

# Rate error beyond which the monitor's long check always fails (1.6 %)
LONG_LIMIT_PPM = 16_000


def invalid_spans(log):
    """Spans in which no frame may be valid: after a sample-domain reset
    until lock returns, in a link reset, after a board reset until the
    monitor passes the clock again, and while the ADC clock runs beyond the
    monitor's long limit."""
    spans = []
    for start, kind in log.resets:
        flag, reset = {"sample": (log.lock, log.srst), "link": (None, log.lrst),
                       "host": (log.clock, log.lrst)}.get(kind, (None, None))
        if reset is None:
            continue
        if flag is None:
            released = next((t for t, level in reset if level == 0 and t > start), 1 << 62)
            spans.append((start, released))
            continue
        released = next((t for t, level in reset if level == 0 and t > start), None)
        back = next((t for t, level in flag if level and released is not None and t > released), None)
        spans.append((start, back if back is not None else 1 << 62))
    for (start, ppm), following in zip(log.rates, log.rates[1:] + [(1 << 62, 0)]):
        if abs(ppm) > LONG_LIMIT_PPM:
            spans.append((start, following[0]))
    return spans


def near_window(time, windows):
    """A pair captured up to 12 symbols ahead of a loss can still be in flight."""
    return any(start - 12 * SYMBOL_PS <= time <= end for start, end, _ in windows)


def in_window(time, windows):
    return any(start <= time <= end for start, end, _ in windows)


def compare(case, log_path, case_dir, result):
    log = read_log(log_path)
    if log.done is None:
        result.fail("testbench log has no closing line")
    elif log.done[2] != 0:
        result.fail(f"testbench reported {log.done[2]} failed checks")
    for time, state, name in log.checks:
        if state != "pass":
            result.fail(f"testbench check at {time} ns: {name}")

    scenarios = {s.name: s for s in cases.short_cases()}
    scenario = scenarios[case] if case in scenarios else cases.long_runs()[case]
    file_words = read_hex(Path(case_dir) / f"lane_{case}.hex")

    # words the sync saw, as the model's input
    segments, rises = segments_of(log)
    index_of = locate_segments(segments, file_words, result, log.drive.get(0, 0), deskew_holds(log))
    words, seen_index, sample_events, segment_words = [], [], [], []
    for number, segment in enumerate(segments):
        segment_words.append(len(words))
        if number > 0:
            sample_events.append(SampleEvent(len(words), len(words), "reset"))
        words += [signed_word(w) for _, w in segment]
        seen_index += index_of[number]
    train = train_spans(log)
    if not words:
        result.fail("no word reached the sync unit")
        return
    index_time = {i: t for i, t in log.drive.items()}

    sample_events += sync_writes(log, result)

    # host events from the passes and requests
    passes = pass_segments(log, rises)
    pairs = request_pairs(log, result)
    events, overlap = host_events(log, passes, pairs)
    passed = {(segment, tag.number) for _, segment, tag, *_ in passes}
    produced = estimate_segments(log, rises)
    estimated = {(segment, number + second) for (_, (segment, number)), (_, tag) in
                 zip(produced, log.produced) for second in (tag.second,)}

    # A withdrawal holds the columns of the pass in flight from the one being read.
    adapted = {}
    unspecified = set()
    for time, active, _, column in log.withdrawn:
        last = [p for p in passes if p[0] < time]
        if active and last:
            key = (last[-1][1], last[-1][2].number)
            adapted[key] = column
            unspecified.add(key)

    # tone resets, applied before the first pair estimated after them
    tone_resets = []
    falls = [t for t, level in log.trst if level == 0][1:]
    rises_tone = [t for t, level in log.trst if level == 1][1:]
    for rise, fall in zip(rises_tone, falls):
        before = [p for p in passes if p[0] < rise]
        if before and before[-1][0] + (params.COLUMNS + 20) * TONE_PS > rise:
            result.note(f"tone reset at {rise // 1000} ns cut pass {before[-1][2].number}")
        after = next((key for time, key in produced if time > fall), None)
        if after is not None:
            tone_resets.append(after)

    lane = TopLane(passed, estimated, tone_resets, adapted)
    locator = Locator(np.concatenate(words))
    lane.pair_hook = locator
    observer = top_monitor.Observer(log, lane, result, prbs_errors=case not in CLEAN_PRBS)
    lane.run(np.array(words), sample_events, events, train=train)

    taken_stale, unqueued = stale_estimates(log, rises)
    for number, time in unqueued:
        result.fail(f"symbol {number} passed at {time // 1000} ns without an estimate of its own")
    if taken_stale:
        number, pushed, time = taken_stale[0]
        result.fail(f"{len(taken_stale)} passes after a sample-domain reset took the estimate of a "
                    f"symbol captured before it, first symbol {number} at {time // 1000} ns with "
                    f"the estimate queued at {pushed // 1000} ns")

    stale = [(tag.number, est.number) for _, tag, est in log.estimates if tag.number != est.number]
    if stale:
        result.fail(f"{len(stale)} passes used the estimate of another symbol, first "
                    f"symbol {stale[0][0]} with the estimate of {stale[0][1]}")

    windows = loss_windows(log, file_words, scenario, index_time)
    frames = link_frames(log, result)
    data = [f for f in frames if f.get("type") == framer.TYPE_DATA]
    empty = [f for f in frames if f.get("type") == framer.TYPE_EMPTY]
    for frame in frames:
        for error in frame["errors"]:
            result.fail(f"frame at link word {frame['start']}: {error}")

    # RTL frames take the segment of their pass
    pass_keys = [(segment, tag.number) for _, segment, tag, *_ in passes]
    cursor = 0
    for frame in data:
        found = next((i for i in range(cursor, len(pass_keys)) if pass_keys[i][1] == frame["number"]),
                     None)
        if found is None:
            frame["key"] = (None, frame["number"])
        else:
            frame["key"] = pass_keys[found]
            cursor = found + 1

    model = {(f.segment, f.number): f for f in lane.frames}
    rtl = {}
    for frame in data:
        if frame["key"] in rtl:
            result.fail(f"frame {frame['key']} sent twice")
        rtl[frame["key"]] = frame

    overlap_passes = set()
    for time, segment, tag, *_ in passes:
        for start, done, table in overlap:
            if time - 2 * SYMBOL_PS < done and start < time + SYMBOL_PS:
                overlap_passes.add((segment, tag.number, table))

    tone_cut = [(rise - 3 * SYMBOL_PS, fall) for rise, fall in zip(rises_tone, falls)]
    # A link reset empties the frame FIFO and drops every pass up to three
    # tone cycles after it ends (section 3.7.9).
    link_falls = [t for t, level in log.lrst if level == 0][1:]
    link_rises = [t for t, level in log.lrst if level == 1][1:]
    link_cut = [(rise - 3 * SYMBOL_PS, fall + 4 * TONE_PS) for rise, fall in zip(link_rises, link_falls)]
    pass_time = {(segment, tag.number): time for time, segment, tag, *_ in passes}
    failing = {key for key, expected in model.items() if not expected.flags & framer.FLAG_TAG_LOCK}
    compared = matched = 0
    for key, expected in model.items():
        frame = rtl.get(key)
        if frame is None:
            time = pass_time.get(key)
            if time is not None and any(low <= time <= high for low, high in tone_cut):
                result.note(f"data frame {key} lost in the tone reset")
            elif time is not None and any(low <= time <= high for low, high in link_cut):
                result.note(f"data frame {key} lost in the link reset")
            else:
                result.fail(f"missing data frame {key}")
            continue
        compared += 1
        problems = frame_problems(expected, frame, windows, overlap_passes, unspecified, failing)
        if problems:
            for text in problems:
                result.fail(f"frame {key}: {text}")
        else:
            matched += 1
    for key in rtl:
        if key not in model:
            result.fail(f"extra data frame {key}")
    # The packer sees a pass from its first decision, DECISION_CYCLES after
    # the pass starts, so only a pass whose decisions began in the reset
    # must be dropped.
    for key, frame in rtl.items():
        time = pass_time.get(key)
        if time is None:
            continue
        decided = time + DECISION_CYCLES * TONE_PS
        if any(rise < decided < fall for rise, fall in zip(link_rises, link_falls)):
            result.fail(f"data frame {key} sent, its decisions began in a link reset")
    order = [frame["key"] for frame in data if frame["key"] in model]
    if order != sorted(order):
        result.fail("data frames out of order")

    # skipped pairs must sit next to a reset or a loss that the testbench caused
    for key, number in lane.skipped:
        start = locator.start.get(key)
        time = index_time.get(seen_index[start // WORD_SAMPLES]) if start is not None and \
            seen_index[start // WORD_SAMPLES] is not None else None
        if time is None or not near_window(time, windows):
            result.fail(f"symbol {number} of pair {key} never passed by the RTL outside a loss")
        else:
            result.note(f"symbol {number} of pair {key} dropped by the RTL during a loss")
    for key in lane.missing:
        result.fail(f"symbol {key} passed by the RTL without an estimate of its own")

    # Host tap accesses against the model's served requests. The host reads
    # back the result of the last tap request completed before it.
    served = lane.served
    responses = [response[0] for (_, _, address, _), response in pairs
                 if response is not None and 0x400 <= address < 0x600]
    if len(served) != len(responses):
        result.fail(f"{len(responses)} tap requests completed, model served {len(served)}")
    for time, write, k, symbol, re, im in log.taps:
        last = sum(1 for done in responses if done < time) - 1
        if last < 0 or last >= len(served):
            result.fail(f"tap access {k} read back at {time // 1000} ns with no request served")
            continue
        request = served[last]
        if request.k != k or request.symbol != symbol:
            result.fail(f"tap access {k} served at {symbol}, model {request.k} at {request.symbol}")
        elif not write and (request.value[0] & 0xFFFFFF, request.value[1] & 0xFFFFFF) != (re, im):
            result.fail(f"tap read {k}: {re:06x} {im:06x}, model {request.value[0] & 0xFFFFFF:06x} "
                        f"{request.value[1] & 0xFFFFFF:06x}")

    # latency, first sample of a pair at the pins to the end of its second frame
    latencies = []
    for (segment, number), start in locator.start.items():
        frame = rtl.get((segment, number + 1))
        if start is None or frame is None:
            continue
        index = seen_index[start // WORD_SAMPLES]
        if index is None or index not in index_time:
            continue
        pin = index_time[index] + (start % WORD_SAMPLES) // 2 * 2500
        latencies.append(frame["end"] - pin)
    if latencies:
        worst = max(latencies)
        result.figures["latency_us"] = worst / 1e6
        result.figures["latency_symbols"] = worst / SYMBOL_PS
        if worst >= LATENCY_PS:
            result.fail(f"latency {worst / 1e6:.2f} us, limit {LATENCY_PS / 1e6:.2f} us")
    else:
        result.fail("no pair to measure the latency on")

    # every frame stays invalid from the mark deadline to the end of a loss
    losses = [(stop, start) for (stop, _), start in zip(log.stops, log.starts)]
    for pause, count in scenario.tx_pauses:
        first = (pause * N_SYM + int(scenario.delay)) // WORD_SAMPLES
        last = ((pause + count) * N_SYM + int(scenario.delay)) // WORD_SAMPLES
        if first in index_time and last in index_time:
            losses.append((index_time[first], index_time[last]))
    for start, length, _ in scenario.dropouts:
        first, last = start // WORD_SAMPLES, (start + length) // WORD_SAMPLES
        if first in index_time and last in index_time:
            losses.append((index_time[first], index_time[last]))
    losses += invalid_spans(log)
    for start, end in losses:
        late = [f for f in frames if f.get("valid") and start + MARK_PS < f["status_time"] < end]
        if late:
            result.fail(f"frame {late[0].get('key', late[0]['number'])} valid during the loss "
                        f"from {start // 1000} ns")

    # lock and epoch held through the case
    if case in LOCK_KEPT:
        for text in lock_losses(log, data, locator, seen_index) + epoch_changes(data):
            result.fail(text)
    elif case in EPOCH_KEPT:
        for text in epoch_changes(data):
            result.fail(text)

    # the lock test against what the FFT window holds
    if case in ACQUIRED:
        for text in acquired_failures(data, result):
            result.fail(text)
    if case in SWITCHED:
        for text in switch_failures(data, result):
            result.fail(text)
    if case in SHORT_LOCKED:
        for text in short_locks(log, frames, result):
            result.fail(text)
    if case in COUNTED:
        for text in segment_counts(log, result):
            result.fail(text)

    # first invalid mark after a loss of the clock, the signal or lock
    # The link sends nothing in a link or board reset, so the mark is timed
    # from the end of the link reset (section 3.7.9).
    marks = []
    for start, _, what in windows:
        if what not in MARKED:
            continue
        if what in ("link reset", "host reset"):
            start = next((t for t, level in log.lrst if level == 0 and t > start), 1 << 62)
        mark = next((f["status_time"] for f in frames
                     if f.get("status_time") and f["status_time"] > start and not f.get("valid")), None)
        if mark is None or mark - start > MARK_PS:
            result.fail(f"{what} at {start // 1000} ns: invalid mark "
                        f"{'missing' if mark is None else f'after {(mark - start) / 1e6:.2f} us'}")
        else:
            marks.append(mark - start)
    if marks:
        result.figures["mark_us"] = max(marks) / 1e6

    # after a level step the lock falls, returns and valid frames of a new epoch follow
    for start, _, what in windows:
        if what != "level step":
            continue
        fall = next((t for t, level in log.lock if not level and t > start), None)
        rise = next((t for t, level in log.lock if level and fall is not None and t > fall), None)
        held = [f["epoch"] for f in data if f.get("status_time") and f["status_time"] < start]
        relocked = [f for f in data if rise is not None and f["valid"] and f["status_time"] > rise
                    and held and f["epoch"] != held[-1]]
        if fall is not None:
            result.figures["step_lock_fall_symbols"] = (fall - start) / SYMBOL_PS
        if not relocked:
            result.fail(f"level step at {start // 1000} ns: lock "
                        f"{'kept' if fall is None else 'not regained' if rise is None else 'regained'}"
                        f", no valid frame of a new epoch after it")
        else:
            result.figures["step_relock_symbols"] = (relocked[0]["status_time"] - start) / SYMBOL_PS

    # frames against their windows wherever the timing of the case changes
    timed = any(jump for _, _, jump in scenario.level_steps) or scenario.clock_skips \
        or scenario.deskew_moves
    if timed:
        if scenario.resets:
            jump_placement(scenario, lane, segment_words[-1], seen_index, result)
        stream = cases.build(scenario)
        placements, placed, count = placed_frames(scenario, stream, lane, rtl, locator, seen_index)
        verdict = window_verdict(scenario, placements, placed, seen_index, count)
        if case in JUMP_FRAMES:
            for text in wrong_after_jump(scenario, stream, rtl, placements, placed, result):
                result.fail(text)
        for text in verdict.failures[:10]:
            result.fail(text)
        if len(verdict.failures) > 10:
            result.fail(f"{len(verdict.failures) - 10} more frames against their windows")
        for text in verdict.notes:
            result.note(text)
        result.figures.update(verdict.figures)

    # payload bit errors of every valid frame against the transmitter
    elif scenario.sync_writes or any(gain <= FAINT_DB for _, gain, _ in scenario.level_steps):
        stream = cases.build(scenario)
        count = BitChecker(stream.payload).count(lane.frames)
        result.figures.update(bits=count.bits, bit_errors=count.errors, unmatched=count.unmatched)
        if count.errors or count.unmatched or not count.bits:
            result.fail(f"{count.errors} bit errors and {count.unmatched} valid frames without a "
                        f"transmitted match in {count.bits} bits")

    # An empty frame between two consecutive data frames, with no loss
    # live, means the timeout fired in traffic.
    previous = None
    idle = []
    for index, frame in enumerate(frames):
        if frame.get("type") == framer.TYPE_DATA:
            previous = frame
        elif frame.get("type") == framer.TYPE_EMPTY and previous is not None \
                and not in_window(frame["status_time"], windows):
            following = next((f for f in frames[index + 1:] if f.get("type") == framer.TYPE_DATA), None)
            if following is not None and following.get("key", (None,))[0] == previous.get("key", (0,))[0] \
                    and following["number"] == previous["number"] + 1:
                idle.append(frame)
    if idle:
        result.fail(f"{len(idle)} empty frames while locked, first at {idle[0]['status_time'] // 1000} ns")

    # throughput over the frames of the largest payload
    full = [f for f in data if f["count"] == max(f["count"] for f in data)]
    if len(full) >= 100:
        ends = np.array([f["end"] for f in full], dtype=float) * 1e-12
        slope = np.polyfit(np.arange(len(ends)), ends, 1)[0]
        result.figures["symbols_per_s"] = round(1.0 / slope)
        result.figures["full_frames"] = len(full)

    # payload bit errors against the transmitter, long run only
    if case == "full_load":
        stream = cases.build(scenario)
        count = BitChecker(stream.payload).count(lane.frames)
        hit = [index for index, errors in filter(None, count.per_frame) if errors]
        start = int(scenario.delay)
        clipped = [i for i in hit if stream.clipped[start + i * N_SYM:start + (i + 1) * N_SYM].any()]
        result.figures.update(bits=count.bits, bit_errors=count.errors, unmatched=count.unmatched,
                              error_symbols=len(hit), clipped_error_symbols=len(clipped))

    # trained centres against the ones that the pair skews give, in steps
    trained = [found - truth / 1000 for _, refused, found, truth in log.centres if not refused]
    if trained:
        result.figures["centre_error_steps"] = max(trained, key=abs)

    later, earlier = word_crossings(locator.positions)
    result.figures["crossings"] = f"{later}/{earlier}"
    if case == "sfo_late" and later == 0:
        result.fail("no window crossed into the next word")
    if case == "sfo_early" and earlier == 0:
        result.fail("no window crossed into the previous word")

    # snapshot, SNR memory and PRBS counters read through the host port
    observer.judge(rtl, lambda expected, frame: frame_problems(expected, frame, windows,
                                                               overlap_passes, unspecified))

    # counters read through the host port, controls and requests as written
    registers_against_log(log, frames, passes, lane, result)
    host_against_log(log, passes, result)

    result.figures.update(frames=len(data), compared=compared, matched=matched,
                          empty=len(empty), valid=sum(f["valid"] for f in data),
                          model_valid=sum(f.valid for f in lane.frames),
                          payload_frames=sum(1 for f in data if f["valid"] and f["count"]),
                          segments=len(segments), tone_resets=len(tone_resets),
                          passes=len(passes), **{f"high_{k}": v for k, v in log.high.items()})
    if compared == 0:
        result.fail("no data frame compared")


def lock_losses(log, data, locator, seen_index):
    """Falls of sym_lock, and frames tagged out of lock, with no sample reset before them.

    The testbench drives zero words after the case file, so sym_lock falls
    from the end of the case on and the windows taken there fail. Those
    falls and frames are left out, and only there may a window lie outside
    the case file.
    """
    problems = []
    resets = [t for t, level in log.srst if level]
    end = log.end if log.end is not None else 1 << 62
    rise = None
    for time, level in log.lock:
        if time >= end:
            break
        if level:
            rise = time
        elif rise is not None:
            if not any(rise < reset <= time for reset in resets):
                problems.append(f"lock lost at {time // 1000} ns, held from {rise // 1000} ns")
            rise = None

    where = {(segment, tag.number): position for segment, tag, position in locator.positions}

    def in_file(key):
        position = where.get(key)
        if position is None:
            return False
        last = (position + params.N_FFT + params.N_CP) // WORD_SAMPLES
        return last < len(seen_index) and seen_index[last] is not None

    inside = [in_file(frame["key"]) for frame in data]
    last_inside = max((i for i, flag in enumerate(inside) if flag), default=-1)
    locked = set()
    for frame, flag in zip(data[:last_inside + 1], inside):
        segment = frame["key"][0]
        if not flag:
            problems.append(f"frame {frame['key']}: window not found in the case file")
        elif frame["tag_lock"]:
            locked.add(segment)
        elif segment in locked:
            problems.append(f"frame {frame['key']} tagged out of lock after the lock of its segment")
    if not locked:
        problems.append("no frame tagged in lock")
    return problems


def epoch_changes(data):
    """Valid frames of one sample-domain segment in more than one epoch."""
    epochs = {}
    for frame in data:
        if frame["valid"]:
            epochs.setdefault(frame["key"][0], []).append((frame["epoch"], frame["key"]))
    problems = []
    for segment, seen in epochs.items():
        first = seen[0][0]
        moved = [(epoch, key) for epoch, key in seen if epoch != first]
        if moved:
            problems.append(f"{len(moved)} valid frames of segment {segment} left epoch {first}, "
                            f"first {moved[0][1]} in epoch {moved[0][0]}")
    if not epochs:
        problems.append("no valid frame")
    return problems


def placed_frames(scenario, stream, lane, rtl, locator, seen_index):
    """Window of every captured symbol in the case file, and (valid, wrong
    bits) of every RTL frame.

    Windows are found in the seen words and placed in the file through the
    file index of each word, so a window across words that the capture
    held back is not in one piece. Wrong bits are counted on the model's
    frame, which the comparison above holds equal to the RTL's.
    """
    times = cases.signal_time(scenario)

    def in_file(position):
        if position is None or position // WORD_SAMPLES >= len(seen_index):
            return None
        index = seen_index[position // WORD_SAMPLES]
        return None if index is None else index * WORD_SAMPLES + position % WORD_SAMPLES

    windows = []
    for segment, tag, position in locator.positions:
        end = None if position is None else in_file(position + params.N_FFT - 1)
        windows.append(window_check.place((segment, tag.number), in_file(position), end, times))

    count = BitChecker(stream.payload).count(lane.frames)
    model_errors = {}
    for frame, item in zip(lane.frames, count.per_frame):
        model_errors[(frame.segment, frame.number)] = None if item is None else item[1]
    frames = {}
    for key, frame in rtl.items():
        if frame["valid"] and frame["count"]:
            frames[key] = (True, model_errors.get(key))
        else:
            frames[key] = (frame["valid"], 0)
    return windows, frames, count


def window_verdict(scenario, windows, frames, seen_index, count):
    """Every RTL frame against where its window lies in the case file."""
    # words held back by the capture within one segment
    events = window_check.event_samples(scenario)
    for previous, index in zip(seen_index, seen_index[1:]):
        if previous is not None and index is not None and index > previous + 1:
            events.append(index * WORD_SAMPLES)
    # After a reset the capture starts two symbols after the probe, so the
    # first window after a jump in the acquisition has no grace.
    span = params.N_SYM if scenario.resets else None
    verdict = window_check.judge(windows, frames, sorted(events), grace_span=span)
    verdict.figures.update(bits=count.bits, bit_errors=count.errors, unmatched=count.unmatched)
    return verdict


def wrong_after_jump(scenario, stream, rtl, windows, frames, result):
    """Valid frames from the second transmitted symbol after a timing jump.

    The payload of every valid RTL frame is matched with the transmitted
    symbols, so its wrong bits are counted without the model. A frame that
    matches a symbol from the second after the jump on, or matches none in
    the segment of the jump, must carry the transmitted bits exactly. Its
    window, placed from the model's pairs, must also hold its symbol.
    """
    first = min(symbol for symbol, _, jump in scenario.level_steps if jump) + 1
    sent = [demap.pack(bits) for bits in stream.payload]
    last_segment = max(key[0] for key in rtl if key[0] is not None)
    problems = []
    judged = wrong = 0
    for key, frame in sorted(rtl.items(), key=lambda item: (item[0][0] is None, item[0])):
        words = frame["payload"]
        if not frame["valid"] or not frame["count"] or len(words) != frame["count"]:
            continue
        symbol, errors = nearest_symbol(words, sent)
        if symbol is None and key[0] != last_segment or symbol is not None and symbol < first:
            continue
        judged += 1
        if errors != 0:
            wrong += 1
            bits = "no transmitted match" if symbol is None else f"{errors} wrong bits in symbol {symbol}"
            problems.append(f"frame {key} valid after the jump at symbol {first - 1} with {bits}")

    outside = 0
    for window in windows:
        valid, _ = frames.get(window.key, (False, 0))
        if not valid:
            continue
        if window.symbol is None:
            problems.append(f"frame {window.key} valid, its window not found in the stream")
        elif window.symbol >= first and not window.holds:
            outside += 1
            problems.append(f"frame {window.key} valid after the jump at symbol {first - 1}, its window "
                            f"{window.offset:+.1f} into symbol {window.symbol}")
    result.figures.update(valid_after_jump=judged, wrong_after_jump=wrong, outside_after_jump=outside)
    if not judged:
        problems.append(f"no valid frame with payload from symbol {first} on")
    return problems


def nearest_symbol(words, sent):
    """Transmitted symbol whose packed payload differs least from words, and
    the differing bits, or (None, None) when over a tenth of the bits differ."""
    best, fewest = None, None
    for index, expected in enumerate(sent):
        if len(expected) != len(words):
            continue
        errors = sum(bin(a ^ b).count("1") for a, b in zip(words, expected))
        if fewest is None or errors < fewest:
            best, fewest = index, errors
    if best is None or fewest > 3.2 * len(words):
        return None, None
    return best, fewest


def acquired_failures(data, result):
    """Symbols that failed the lock test within ACQUIRED_SYMBOLS of an acquisition.

    Each epoch of a sample-domain segment is one acquisition, counted from
    its first frame tagged in lock. A symbol without a frame fails when a
    later frame of its segment arrived, and a symbol sent in a later epoch
    ends the count with one failure. Without a later frame, a sample-domain
    reset cut the count short, and in the last segment the case is too
    short.
    """
    data = [frame for frame in data if frame["key"][0] is not None]
    segments = sorted({frame["key"][0] for frame in data})
    groups = {}
    for frame in data:
        groups.setdefault((frame["key"][0], frame["epoch"]), {})[frame["key"][1]] = frame
    sent = {frame["key"]: frame for frame in data}
    problems = []
    locks = judged = failing = 0
    for segment in segments:
        last = max(number for (seg, _), frames in groups.items() if seg == segment for number in frames)
        locked = False
        for (seg, epoch), frames in groups.items():
            first = min((n for n, f in frames.items() if f["tag_lock"]), default=None)
            if seg != segment or first is None:
                continue
            locked = True
            locks += 1
            for number in range(first, first + ACQUIRED_SYMBOLS):
                frame = frames.get(number)
                if frame is None and number > last:
                    if segment == segments[-1]:
                        problems.append(f"acquisition in epoch {epoch} of segment {segment}: the case "
                                        f"ends {number - first} symbols after the lock")
                    else:
                        result.note(f"acquisition in epoch {epoch} of segment {segment}: reset "
                                    f"{number - first} symbols after the lock")
                    break
                other = sent.get((segment, number))
                if frame is None and other is not None:
                    failing += 1
                    problems.append(f"acquisition in epoch {epoch} of segment {segment}: symbol {number}, "
                                    f"{number - first} after the lock, in epoch {other['epoch']}")
                    break
                judged += 1
                if frame is None or not frame["tag_lock"]:
                    failing += 1
                    problems.append(f"symbol {number} of segment {segment}, {number - first} after the "
                                    f"lock in epoch {epoch}, "
                                    f"{'never sent' if frame is None else 'tagged out of lock'}")
        if not locked:
            problems.append(f"segment {segment} never locked")
    result.figures.update(acquisitions=locks, acquired_symbols=judged, acquired_failing=failing)
    return problems


def switch_failures(data, result):
    """Symbols out of lock around the first symbol on table 1."""
    first = next((frame for frame in data if frame["table"] == 1), None)
    if first is None:
        return ["no frame on table 1"]
    segment, number = first["key"]
    frames = {frame["key"][1]: frame for frame in data if frame["key"][0] == segment}
    problems = []
    for symbol in range(number - SWITCH_BEFORE, number + SWITCH_AFTER):
        frame = frames.get(symbol)
        if frame is None or not frame["tag_lock"] or frame["epoch"] != first["epoch"]:
            state = "never sent" if frame is None else "tagged out of lock" if not frame["tag_lock"] \
                else f"in epoch {frame['epoch']}"
            problems.append(f"symbol {symbol}, {symbol - number:+d} from the first on table 1, {state}")
    result.figures.update(switch_symbol=number, switch_failing=len(problems))
    return problems


def short_locks(log, frames, result):
    """Delay from each clear of RESET.sample to the first status word with sym_lock.

    A status word formed before the reset reached the link can still show
    sym_lock after the clear, so a lock counts only after a status word
    without it. A lock that comes after the next reset does not count.
    """
    writes = [(time, data & 1) for time, address, data in log.writes if address == A_RESET]
    pairs = [(set_at, clear_at) for (set_at, high), (clear_at, low) in zip(writes, writes[1:])
             if high and not low]
    status = [(frame["status_time"], frame["sym_lock"]) for frame in frames if frame.get("status_time")]
    problems = []
    if len(pairs) != SHORT_COUNT:
        problems.append(f"{len(pairs)} resets set and cleared by RESET.sample writes, {SHORT_COUNT} expected")
    delays = []
    for number, (set_at, clear_at) in enumerate(pairs):
        if not SHORT_HOLD_PS[0] <= clear_at - set_at <= SHORT_HOLD_PS[1]:
            problems.append(f"reset {number} at {set_at // 1000} ns held {(clear_at - set_at) // 1000} ns")
        following = pairs[number + 1][0] if number + 1 < len(pairs) else (log.end or 1 << 62)
        low = next((time for time, lock in status if time > set_at and not lock), None)
        rise = next((time for time, lock in status if low is not None and time > low and lock), None)
        delays.append(rise - clear_at if rise is not None and rise < following else None)
    within = sum(delay is not None and delay <= SHORT_LIMIT_PS for delay in delays)
    times = [np.inf if delay is None else delay / 1e6 for delay in delays]
    result.figures.update(short_resets=len(delays), short_within=within,
                          short_median_us=float(np.median(times)) if times else np.inf)
    if within < SHORT_LEAST:
        shown = " ".join("none" if delay is None else f"{delay / 1e6:.1f}" for delay in delays)
        problems.append(f"{within} of {len(delays)} resets locked at the pins within "
                        f"{SHORT_LIMIT_PS / 1e6:.0f} us, fewer than {SHORT_LEAST} (us after each "
                        f"clear: {shown})")
    return problems


def segment_counts(log, result):
    """One acquisition and no lock loss in every sample-domain segment.

    The counters reset with the sample domain, so each segment is judged
    on the read that comes after its own reset and before the next.
    """
    resets = [time for time, kind in log.resets if kind == "sample"]
    bounds = [0] + resets + [log.end if log.end is not None else 1 << 62]
    problems = []
    if len(log.counts) != len(resets) + 1:
        problems.append(f"{len(log.counts)} reads of SAMPLE_COUNT0 and SAMPLE_COUNT1, {len(resets) + 1} "
                        f"expected for {len(resets)} sample resets")
    shown = []
    for number, (time, acquisitions, losses) in enumerate(log.counts):
        acquisitions &= 0xFFFF
        losses &= 0xFFFF
        shown.append(f"{acquisitions}/{losses}")
        if number + 1 < len(bounds) and not bounds[number] < time < bounds[number + 1]:
            problems.append(f"counters of segment {number} read at {time // 1000} ns, outside it")
        if acquisitions != 1 or losses != 0:
            problems.append(f"segment {number}: SAMPLE_COUNT0 {acquisitions} acquisitions and SAMPLE_COUNT1 "
                            f"{losses} lock losses at {time // 1000} ns, 1 and 0 expected")
    result.figures["acquisitions_losses"] = " ".join(shown)
    return problems


def jump_placement(scenario, lane, segment_word, seen_index, result):
    """A jump after the last reset must fall between the first search and its probe."""
    sync = lane.sync
    if not sync.peaks:
        result.fail("no search after the sample-domain reset")
        return

    def in_file(position):
        word = position // WORD_SAMPLES
        index = seen_index[word] if 0 <= word < len(seen_index) else None
        return None if index is None else index * WORD_SAMPLES + position % WORD_SAMPLES

    # The probe reads no earlier than the guard of its own backoff allows.
    at = window_check.event_samples(scenario)[0]
    origin = (segment_word + sync.lead) * WORD_SAMPLES
    where, misplaced = probe_jumps.between(at, origin, sync.peaks[0], in_file, backoff=sync.controls.backoff)
    if misplaced:
        result.fail(misplaced)
    if where:
        result.figures.update(jump_after_search=where[0], jump_before_probe=where[1])


# Host registers, reset values and the tone-domain window
A_CONTROL, A_TABLE_READY = 0x0001, 0x0002
A_MEM_ADDR, A_MEM_WDATA_LO, A_MEM_WDATA_HI, A_MEM_CMD = 0x0050, 0x0051, 0x0052, 0x0053
A_WINDOW = 0x1000
CONTROL_RESET, TABLE_READY_RESET = 0x6, 0x1
CONTROL_REACH_PS = 1_000_000


def host_against_log(log, passes, result):
    """Controls and tone requests as the host wrote them, against the probes."""
    # controls seen at each pass start
    history = {A_CONTROL: [(0, CONTROL_RESET)], A_TABLE_READY: [(0, TABLE_READY_RESET)]}
    board = [(time, None, None) for time, level in log.hrst if level]
    for time, address, data in sorted(log.writes + board, key=lambda write: write[0]):
        if address is None:
            history[A_CONTROL].append((time, CONTROL_RESET))
            history[A_TABLE_READY].append((time, TABLE_READY_RESET))
        elif address in history:
            history[address].append((time, data))

    def values(address, low, high):
        """Values that the register held at some time in [low, high]."""
        steps = history[address]
        held = {data for time, data in steps if low <= time <= high}
        before = [data for time, data in steps if time < low]
        return held | ({before[-1]} if before else set())

    for time, segment, tag, table, ready, mu, freeze in passes:
        control = values(A_CONTROL, time - CONTROL_REACH_PS, time)
        if not any(mu == c & 0xF and freeze == (c >> 4) & 1 for c in control):
            result.fail(f"pass {tag.number}: mu_shift {mu} freeze {freeze}, host wrote "
                        f"{sorted(control)}")
            break
        if ready not in {r & 3 for r in values(A_TABLE_READY, time - CONTROL_REACH_PS, time)}:
            result.fail(f"pass {tag.number}: table ready {ready}, not written by the host")
            break

    # tone requests in the order that the host queued them
    expected = []
    registers = {A_MEM_ADDR: 0, A_MEM_WDATA_LO: 0, A_MEM_WDATA_HI: 0}
    for _, address, data in log.writes:
        if address in registers:
            registers[address] = data
        elif address == A_MEM_CMD and data in (1, 2):
            wdata = (registers[A_MEM_WDATA_HI] & 0xFFFF) << 32 | registers[A_MEM_WDATA_LO]
            expected.append((data == 2, registers[A_MEM_ADDR] & 0xFFFF, wdata if data == 2 else None))
        elif address >= A_WINDOW:
            wdata = (registers[A_MEM_WDATA_HI] & 0xFFFF) << 32 | data
            expected.append((True, address - A_WINDOW, wdata))
    if len(expected) != len(log.hpush):
        result.fail(f"{len(expected)} memory requests written, {len(log.hpush)} pushed")
        return

    # A request refused at its push never enters the queue, and a tone reset
    # refuses every one still queued.
    events = sorted([(time, 0, i) for i, (time, accepted) in enumerate(log.hpush) if accepted]
                    + [(time, 1, i) for i, (time, *_) in enumerate(log.hreq)]
                    + [(time, 2, None) for time, refused in log.hdone if refused],
                    key=lambda event: event[:2])
    pending = []
    for time, kind, index in events:
        if kind == 0:
            pending.append(expected[index])
        elif kind == 2:
            pending = []
        else:
            _, write, address, data = log.hreq[index]
            taken = (bool(write), address, data if write else None)
            if not pending or pending[0] != taken:
                result.fail(f"tone request {index} differs from the host's: {taken} against "
                            f"{pending[0] if pending else None}")
                return
            pending.pop(0)
    if pending:
        result.fail(f"{len(pending)} queued memory requests never reached the tone port")


def registers_against_log(log, frames, passes, lane, result):
    if log.dump is None or "LINK_COUNT0" not in log.regs:
        result.fail("no counter dump in the log")
        return
    # The counter steps when the status word is formed, some 0.1 us before
    # it leaves the pins, and reaches the host a few cycles later.
    read = log.read_at.get("LINK_COUNT0", log.dump)
    link_end = max([t for t, level in log.lrst if level == 0] or [0])
    sent = sum(1 for f in frames if f.get("status_time") and link_end < f["status_time"] < read)
    if abs(log.regs["LINK_COUNT0"] - sent) > 1:
        result.fail(f"LINK_COUNT0 {log.regs['LINK_COUNT0']}, {sent} frames received")
    last_reset = max([t for t, level in log.trst if level == 0] or [0])
    decoded = [p for p in passes if p[0] > last_reset]
    if log.regs["TONE_COUNT0"] != len(decoded):
        result.fail(f"TONE_COUNT0 {log.regs['TONE_COUNT0']}, {len(decoded)} passes")
    if log.regs["TONE_COUNT3"] >> 16 != len(lane.discarded):
        result.fail(f"TONE_COUNT3 mismatches {log.regs['TONE_COUNT3'] >> 16}, "
                    f"{len(lane.discarded)} estimates discarded by the model")


# A symbol that fails its lock test drops the live lock at its decision,
# about 11 symbols after it entered the lane, and the frame then in flight
# leaves with the live flags low and may be cut short, which the model,
# taking the live flags as good, does not show.
FAIL_REACH = 16


def frame_problems(expected, frame, windows, overlap_passes, unspecified, failing=frozenset()):
    problems = []
    segment, number = frame["key"]
    live = in_window(frame["status_time"], windows) \
        or any((segment, number + k) in failing for k in range(1, FAIL_REACH + 1))
    flags = frame["flags"]
    model_flags = expected.flags
    header = expected.link[0][1]
    if frame["table"] != expected.table:
        problems.append(f"table {frame['table']}, model {expected.table}")
    table_overlap = (frame["key"][0], frame["number"], expected.table) in overlap_passes \
        or frame["key"] in unspecified
    if frame["count"] != header & 0xFFFF and not table_overlap:
        problems.append(f"count {frame['count']}, model {header & 0xFFFF}")
    if frame["epoch"] != expected.epoch:
        problems.append(f"epoch {frame['epoch']}, model {expected.epoch}")
    fixed = framer.FLAG_TAG_LOCK | framer.FLAG_TABLE_READY
    if flags & fixed != model_flags & fixed:
        problems.append(f"flags {flags:02x}, model {model_flags:02x}")
    if frame["valid"] and not expected.valid:
        problems.append("valid where the model says invalid")
    if not live:
        if flags != model_flags:
            problems.append(f"flags {flags:02x}, model {model_flags:02x}, no loss live")
    payload = frame["payload"]
    if not table_overlap and payload != expected.payload[:len(payload)]:
        wrong = sum(a != b for a, b in zip(payload, expected.payload))
        problems.append(f"{wrong} of {len(payload)} payload words differ")
    return problems


# ==========================================================================
# Command line
# ==========================================================================
def main(argv=None):
    parser = argparse.ArgumentParser(prog="top_compare.py")
    parser.add_argument("logs", nargs="+", help="CASE=LOG pairs")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--summary", help="file to append the figures to")
    args = parser.parse_args(argv)

    passed = failed = 0
    lines = []
    for item in args.logs:
        case, _, path = item.partition("=")
        result = Result(case)
        try:
            if not Path(path).exists():
                result.fail(f"no log {path}")
            else:
                compare(case, path, args.cases, result)
        except Exception as error:
            result.fail(f"comparison crashed: {type(error).__name__}: {error}")
        for text in result.failures[:20]:
            print(f"FAIL {case}: {text}")
        if len(result.failures) > 20:
            print(f"FAIL {case}: {len(result.failures) - 20} more failures")
        for text in result.notes:
            print(f"note {case}: {text}")
        figures = " ".join(f"{k} {v:.2f}" if isinstance(v, float) else f"{k} {v}"
                           for k, v in result.figures.items())
        verdict = "pass" if not result.failures else "FAIL"
        line = f"{case:11s} {verdict}  {figures}"
        print(line)
        lines.append(line)
        if result.failures:
            failed += 1
        else:
            passed += 1
    if args.summary:
        with open(args.summary, "a") as summary:
            summary.write("\n".join(lines) + "\n")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
