# ==========================================================================
# top_monitor.py  Monitor read-outs of a top-level log against the model
# ==========================================================================

import copy

import numpy as np

from dmt import monitor

A_SNR_CONTROL = 0x0060
SNR_LOG2_RESET = 8
SNR_RANGE = 0x0200
SNAP_ITEMS = 2 * monitor.SNAP_WORDS
SNAP_WINDOWS, SNAP_TAGS, SNAP_COUNTS = 0x2000, 0x2080, 0x20C0
SNAP_PAIRS = 15
KINDS = ("snap", "snapdone", "snr", "snrperiods", "prbs", "spi")


# ==========================================================================
# Log items
# ==========================================================================
def parse(item):
    """One monitor line of the log as (kind, values)."""
    kind, rest = item[0], item[1:]
    if kind == "snap":
        return kind, (int(rest[0], 16), int(rest[1], 16))
    if kind == "snr":
        return kind, (int(rest[0]), int(rest[1]), int(rest[2], 16))
    if kind == "prbs":
        time, command, last, toggle, bits, errors, locks, live = rest
        return kind, (int(time), int(command), int(last), int(toggle), int(bits, 16),
                      int(errors), int(locks), int(live))
    if kind == "spi":
        return kind, tuple(rest)
    return kind, tuple(int(v) for v in rest)


# ==========================================================================
# Observer
# ==========================================================================
class Observer:
    """Runs the monitor models along the passes of the top-level model lane.

    It sees the decisions of every pass that the lane runs, in pass order,
    and keeps the state of the lane in front of each pair that the
    snapshot recorded, so that the replayed pairs can be run from there.
    """

    def __init__(self, log, lane, result, prbs_errors=True):
        self.items = log.monitor
        self.result = result
        self.prbs_errors = prbs_errors
        self.snaps = {}
        self.snr_reads = []
        self.snr_periods = None
        self.copies = []
        for kind, values in self.items:
            if kind == "snap":
                self.snaps[values[0]] = values[1]
            elif kind == "snr":
                self.snr_reads.append(values)
            elif kind == "snrperiods":
                self.snr_periods = values[1]
            elif kind == "prbs":
                self.copies.append(values)
        self.active = bool(self.snaps or self.snr_reads or self.copies)
        if not self.active:
            return
        if any(level for _, level in log.trst[1:]) or any(level for _, level in log.srst[1:]):
            result.fail("monitor read-outs around a domain reset are not modelled")

        # SNR period, written before the first pass
        first_pass = min((time for time, tag, *_ in log.passes if tag is not None), default=None)
        self.log2 = SNR_LOG2_RESET
        for time, address, data in log.writes:
            if address != A_SNR_CONTROL:
                continue
            if first_pass is not None and time > first_pass:
                result.fail(f"SNR_CONTROL written at {time // 1000} ns, after the first pass")
            self.log2 = data & 0xF
        self.snr = monitor.SnrMonitor()
        self.completed = {}

        # PRBS copies after the pass they follow, clears after the copy
        self.prbs = monitor.PrbsChecker()
        self.counts = {}
        self.clear_after = {last for _, command, last, *_ in self.copies if command & 2}

        # snapshot pairs, by the tag number of their first symbol
        self.snap_numbers = set()
        self.model_pairs = {}
        self.saved = {}
        if SNAP_COUNTS in self.snaps:
            pairs = self.snaps[SNAP_COUNTS] >> 16
            words = [self.snaps.get(SNAP_TAGS + i, 0) for i in range(64)]
            self.snap_numbers = {tag_a.number for tag_a, _ in monitor.tag_records(words, pairs)}

        self.lane = lane
        self.chained = lane.pair_hook
        lane.pair_hook = self
        self.original = lane.engine.process_symbol
        lane.engine.process_symbol = self._process

    # ----------------------------------------------------------------------
    # Lane hooks
    # ----------------------------------------------------------------------
    def __call__(self, lane, tag_a, tag_b, a, b):
        if self.chained is not None:
            self.chained(lane, tag_a, tag_b, a, b)
        if tag_a.number not in self.snap_numbers or tag_a.number in self.model_pairs:
            return
        self.model_pairs[tag_a.number] = (tag_a, tag_b, np.array(a, dtype=np.int64),
                                          np.array(b, dtype=np.int64))

        # lane state in front of the pair, without the sync and the hooks
        hook, sync = lane.pair_hook, lane.sync
        lane.pair_hook, lane.sync = None, None
        saved = copy.deepcopy(lane)
        lane.pair_hook, lane.sync = hook, sync
        del saved.engine.process_symbol
        self.saved[tag_a.number] = saved

    def _process(self, *args, **kwargs):
        decisions = self.original(*args, **kwargs)
        periods = self.snr.periods
        self.snr.process(decisions, self.log2)
        if self.snr.periods != periods:
            self.completed[self.snr.periods] = self.snr.banks[(self.snr.periods - 1) & 1].copy()
        self.prbs.process(decisions.tag, decisions.table_ready, decisions)
        number = decisions.tag.number
        self.counts[number] = (self.prbs.bit_count, self.prbs.error_count, self.prbs.sync_count)
        if number in self.clear_after:
            self.prbs.clear()
        return decisions

    # ----------------------------------------------------------------------
    # Checks
    # ----------------------------------------------------------------------
    def judge(self, rtl, problems):
        """Compares every read-out. problems(expected, frame) lists frame faults."""
        if not self.active:
            return
        if self.snr_reads:
            self._snr()
        if self.copies:
            self._prbs()
        if self.snaps:
            self._snapshot(rtl, problems)

    def _snr(self):
        result = self.result
        checked = 0
        for time, tone, value in self.snr_reads:
            tag, total = value >> 36, value & ((1 << 36) - 1)
            if tone >= monitor.TONES:
                if value != 0:
                    result.fail(f"SNR read of tone address {tone:#x} gave {value:012x}, not zero")
                continue
            bank = self.completed.get(tag)
            if tag == 0 or bank is None:
                result.fail(f"SNR read of tone {tone} at {time // 1000} ns tagged period {tag}, "
                            f"model completed {self.snr.periods}")
                continue
            if int(bank[tone]) != total:
                result.fail(f"SNR tone {tone} period {tag}: {total}, model {int(bank[tone])}")
            checked += 1
        if self.snr_periods is not None and self.snr_periods != self.snr.periods:
            result.fail(f"SNR_STATUS {self.snr_periods} periods, model {self.snr.periods}")
        tones = {tone for _, tone, _ in self.snr_reads if tone < monitor.TONES}
        if len(tones) < monitor.TONES:
            result.fail(f"SNR memory read for {len(tones)} of {monitor.TONES} tones")
        result.figures.update(snr_reads=checked, snr_periods=self.snr.periods)

    def _prbs(self):
        result = self.result
        for time, command, last, toggle, bits, errors, locks, _ in self.copies:
            model = self.counts.get(last)
            if model is None:
                result.fail(f"PRBS copy after pass {last}, which the model never ran")
                continue
            if (bits, errors, locks) != model:
                result.fail(f"PRBS copy after pass {last}: bits {bits} errors {errors} locks {locks}, "
                            f"model {model[0]} {model[1]} {model[2]}")
        last = self.copies[-1]
        result.figures.update(prbs_copies=len(self.copies), prbs_bits=last[4], prbs_errors=last[5])
        if self.prbs_errors and not any(values[5] for values in self.copies):
            result.fail("no PRBS copy shows a bit error")
        if not self.prbs_errors:
            errors = max(values[5] for values in self.copies)
            if errors or not last[4]:
                result.fail(f"PRBS copy shows {errors} bit errors in {last[4]} bits, "
                            "where the case needs bits and no error")

    def _snapshot(self, rtl, problems):
        result = self.result
        missing = [i for i in list(range(SNAP_ITEMS)) + [SNAP_COUNTS] if i not in self.snaps]
        if missing:
            result.fail(f"{len(missing)} snapshot items not read, first {missing[0]:#x}")
            return
        counts = self.snaps[SNAP_COUNTS]
        windows = monitor.window_records([self.snaps.get(SNAP_WINDOWS + i, 0) for i in range(64)],
                                         counts & 0xFFFF)
        tags = monitor.tag_records([self.snaps.get(SNAP_TAGS + i, 0) for i in range(64)], counts >> 16)
        samples = monitor.snapshot_samples([self.snaps[i] for i in range(SNAP_ITEMS)])
        pairs = monitor.replay(samples, windows, tags)
        if len(pairs) < SNAP_PAIRS:
            result.fail(f"snapshot replays {len(pairs)} pairs, fewer than {SNAP_PAIRS}")

        frames = matched = 0
        for tag_a, tag_b, a, b in pairs:
            model = self.model_pairs.get(tag_a.number)
            if model is None:
                result.fail(f"replayed pair {tag_a.number} never formed by the model's sync")
                continue
            if (tag_a, tag_b) != model[:2]:
                result.fail(f"replayed pair {tag_a.number}: tags differ from the model's sync")
            if not (np.array_equal(a, model[2]) and np.array_equal(b, model[3])):
                result.fail(f"replayed pair {tag_a.number}: samples differ from the model's sync")

            # the lane chain from its state in front of the pair
            lane = copy.deepcopy(self.saved[tag_a.number])
            before = len(lane.frames)
            lane._pair(tag_a, tag_b, a, b)
            for expected in lane.frames[before:]:
                frames += 1
                frame = rtl.get((expected.segment, expected.number))
                if frame is None:
                    result.fail(f"replayed frame {expected.number} was not sent by the lane")
                    continue
                faults = problems(expected, frame)
                for text in faults:
                    result.fail(f"replayed frame {expected.number}: {text}")
                matched += not faults
        if frames == 0:
            result.fail("no frame replayed from the snapshot")
        result.figures.update(snapshot_pairs=len(pairs), replay_frames=frames, replay_matched=matched)
