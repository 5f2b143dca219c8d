# ==========================================================================
# sync.py  Symbol timing, prefix strip and pairing
# ==========================================================================

from dataclasses import dataclass, field

import numpy as np

from dmt.params import N_FFT, N_SYM, WORD_SAMPLES, Tag

# --------------------------------------------------------------------------
# Fixed values shared with rtl/sync
# --------------------------------------------------------------------------
WINDOW          = 24          # correlation and lock test window, samples
EDGE            = 8           # early edge window ends this far before the tail
DELAY           = N_FFT       # prefix to tail distance
FILL_WORDS      = 132         # words after the trigger before the first search
SEARCH_BLOCKS   = 4           # symbols summed by the search
SEARCH_SHIFT    = 7           # search value is (2E - 4C) >> 7 of both edge windows
PROBE_AHEAD     = 3 * N_SYM   # probe tail after the search peak
RESTART_WORDS   = 16          # words from a failing decision to a new search
PROBE_WORDS     = 9           # words from the tail word until a probe counts
FAINT_LIMIT     = 16          # faint failing symbols held in lock
PHASE_ONE       = 1 << 16     # one sample of loop phase
FREQ_LIMIT      = (1 << 15) - 1
FAINT_RATIO     = 8           # faint below 1/8 of the reference energy
REFERENCE_SHIFT = 4           # reference filter, 1/16 per symbol
COPY_SHIFT      = 4           # copy test, 2 P- within 1/16 of the reference
NOISE_SHIFT     = 7           # plus 8 times the mismatch reference,
NOISE_CAP       = 5           # at most 1/32 of the reference,
STRICT_SHIFT    = 6           # a quarter of the limit, after a symbol that did not pass
PROBE_SHIFT     = 4           # probe and confirmation, 2 P- within 1/16 of own 2E
FAST_SHIFT      = 6           # probe edges apart by 1/64 of its 2E
PROBE_FLOOR     = 5           # plus 32 times the search's least sum
PROBE_MOVE      = 2           # move at once, by 2 samples
CONFIRM_SHIFT   = 8           # confirmation, own 2E plus 256 times the least sum
TRACK_SHIFT     = 3           # later edges apart by 1/8 of the reference, by 1
NEAR_GUARD      = 2           # the copy test may take the window this far before the tail
NEAR_BACKOFFS   = range(7, 23)  # in place of the lock window at these backoffs

IDLE, SEARCH, PROBE, LOCK, FLYWHEEL, HOLD = range(6)


def lock_guard(backoff):
    """Samples from the lock window end to the tail at a backoff."""
    return min(backoff, max(backoff - 24, min(6, max(2, min(backoff - 4, 4), backoff - 20))))


@dataclass
class Controls:
    lock_frac:   int = 4        # lock when C >= lock_frac / 16 of E
    min_energy:  int = 64       # E >= 16 min_energy
    backoff:     int = 8        # window start ahead of the prefix end
    track_kp:    int = 8192     # proportional step, 2^-16 sample
    track_ki:    int = 16       # frequency step, 2^-16 sample per symbol
    flywheel:    int = 4        # missed symbols before a new search


@dataclass
class Scheduled:
    tail:     int
    captured: bool
    tag:      Tag = field(default_factory=Tag)
    samples:  np.ndarray = None


class SymbolSync:
    def __init__(self, controls=None):
        self.controls = controls or Controls()
        self.epoch = 0
        self.probe_word = None
        self.reset()

    def set_train(self, spans):
        """Words first to last of each (first, last) span, counted from the reset, have train high."""
        merged = []
        for first, last in sorted((int(a), int(b)) for a, b in spans if b >= a):
            if merged and first <= merged[-1][1] + 1:
                merged[-1][1] = max(merged[-1][1], last)
            else:
                merged.append([first, last])
        self.train = merged

    # ----------------------------------------------------------------------
    # Sample domain reset
    # ----------------------------------------------------------------------
    def reset(self):
        # The epoch survives the reset. A probe that passed here counts only
        # if the RTL had taken the word that completes its lock test.
        if self.probe_word is not None and self._end() < (self.probe_word + PROBE_WORDS) * WORD_SAMPLES:
            self.epoch = (self.epoch - 1) & 15
        self.probe_word = None
        self.state = IDLE
        self.train = []
        self.presented = 0
        self.lead = 0
        self.hold_from = 0
        self.hold_word = 0
        self.x = np.zeros(0, dtype=np.int64)
        self.base = 0
        self.search_start = FILL_WORDS
        self.probe_tail = 0
        self.phase = 0
        self.freq = 0
        self.window = 0
        self.number = 0
        self.second = 0
        self.misses = 0
        self.backoff = 0
        self.reference = 0
        self.noise = 0
        self.strict = False
        self.confirm = False
        self.faint_run = 0
        self.current = None
        self.following = None
        self.pending_a = None
        self.slips_late = 0
        self.slips_early = 0
        self.losses = 0
        self.acquisitions = 0
        self.peaks = []
        self.search_totals = []
        self.probes = []
        self.least = 0
        self.slipped = False

    @property
    def sym_lock(self):
        return int(self.state == LOCK and self.faint_run == 0 and not self.confirm)

    # ----------------------------------------------------------------------
    # Sample access, positions counted from the trigger
    # ----------------------------------------------------------------------
    def _end(self):
        return self.base + len(self.x)

    def _samples(self, start, stop):
        return self.x[start - self.base:stop - self.base]

    def _trim(self, keep_from):
        cut = keep_from - self.base
        if cut > 65536:
            self.x = self.x[cut:]
            self.base = keep_from

    def _c4_e2(self, first, last, length=WINDOW):
        """4 C and 2 E for windows ending at first to last inclusive."""
        new = self._samples(first - length + 1, last + 1)
        old = self._samples(first - length + 1 - DELAY, last + 1 - DELAY)
        product = np.concatenate([[0], np.cumsum(new * old)])
        energy = np.concatenate([[0], np.cumsum(new * new + old * old)])
        c4 = 4 * (product[length:] - product[:-length])
        e2 = 2 * (energy[length:] - energy[:-length])
        return c4, e2

    # ----------------------------------------------------------------------
    # Input
    # ----------------------------------------------------------------------
    def push_words(self, words):
        words = np.asarray(words, dtype=np.int64).reshape(-1, WORD_SAMPLES)
        presented = self.presented
        self.presented += len(words)
        if self.state == IDLE:
            active = np.flatnonzero(np.any(words != 0, axis=1))
            if len(active) == 0:
                return []
            words = words[active[0]:]
            self.lead = presented + int(active[0])
            self.state = SEARCH
        self.x = np.concatenate([self.x, words.reshape(-1)])
        pairs = []
        while self._step(pairs):
            pass
        return pairs

    def _step(self, pairs):
        if self.state == HOLD:
            return self._resume()

        # A decision completes with the eighth word after its tail word. One
        # that would complete at or after the first word with train high is
        # dropped, and so is a search that reaches that word.
        rise = self._next_rise(self.hold_from)
        if rise is not None:
            if self.state == SEARCH:
                last = self.search_start + (SEARCH_BLOCKS * N_SYM - 1) // WORD_SAMPLES
            else:
                tail = self.probe_tail if self.state == PROBE else self.current.tail
                last = (tail >> 3) + PROBE_WORDS - 1
            if rise <= last:
                if self._end() <= rise * WORD_SAMPLES:
                    return False
                self._hold(rise)
                return True

        if self.state == SEARCH:
            return self._search()
        if self.state == PROBE:
            return self._probe()
        return self._decide(pairs)

    # ----------------------------------------------------------------------
    # Training hold, words counted from the trigger
    # ----------------------------------------------------------------------
    def _next_rise(self, word):
        for first, last in self.train:
            if last - self.lead >= word:
                return max(first - self.lead, word)
        return None

    def _fall(self, word):
        for first, last in self.train:
            if first - self.lead <= word <= last - self.lead:
                return last - self.lead + 1
        return word

    def _hold(self, rise):
        if self.state == LOCK:
            self.losses += 1
        self.state = HOLD
        self.hold_word = rise
        self.current = None
        self.following = None
        self.pending_a = None

    def _resume(self):
        fall = self._fall(self.hold_word)
        if self._end() <= fall * WORD_SAMPLES:
            return False
        self.state = SEARCH
        self.search_start = fall + FILL_WORDS
        self.hold_from = fall
        self._trim(fall * WORD_SAMPLES)
        return True

    # ----------------------------------------------------------------------
    # Search over four symbols of edge window mismatch
    # ----------------------------------------------------------------------
    def _search(self):
        first = self.search_start * WORD_SAMPLES
        span = SEARCH_BLOCKS * N_SYM
        if self._end() < first + span:
            return False
        c4, e2 = self._c4_e2(first - EDGE, first + span - 1)
        mismatch = (e2 - c4) >> SEARCH_SHIFT
        edges = mismatch[EDGE:] + mismatch[:-EDGE]
        total = np.sum(edges.reshape(SEARCH_BLOCKS, N_SYM), axis=0)
        self.search_totals.append(total)
        peak = first + (SEARCH_BLOCKS - 1) * N_SYM + int(np.argmin(total))
        self.least = int(total.min())
        self.peaks.append(peak)
        self.probe_tail = peak + PROBE_AHEAD
        self.state = PROBE
        self._trim(first)
        return True

    # ----------------------------------------------------------------------
    # Lock test and early-late detector at one tail position
    # ----------------------------------------------------------------------
    def _measure(self, tail, backoff, probe=False):
        end = tail - lock_guard(backoff)
        lock_c4, lock_e2 = self._c4_e2(end, end)
        ctl = self.controls
        energy = int(lock_e2[0])
        bright = energy >= ctl.min_energy << 5
        correlated = bright and 8 * int(lock_c4[0]) >= ctl.lock_frac * energy
        self.mismatch = energy - int(lock_c4[0])

        # edge windows of the prefix span
        early_c4, early_e2 = self._c4_e2(tail - EDGE, tail - EDGE)
        late_c4, late_e2 = self._c4_e2(tail, tail)
        edges = (int(early_e2[0]) - int(early_c4[0])) - (int(late_e2[0]) - int(late_c4[0]))
        early_late = int(np.sign(edges))
        if probe:
            self.fast = abs(edges) > (energy >> FAST_SHIFT) + (self.least << PROBE_FLOOR)
        else:
            self.fast = abs(edges) << TRACK_SHIFT > self.reference and not self.slipped

        tested = self.mismatch
        if backoff in NEAR_BACKOFFS:
            near_c4, near_e2 = self._c4_e2(tail - NEAR_GUARD, tail - NEAR_GUARD)
            tested = min(tested, int(near_e2[0]) - int(near_c4[0]))
        if probe:
            copy = tested << PROBE_SHIFT <= energy
        elif self.confirm:
            copy = tested << PROBE_SHIFT <= energy + (self.least << CONFIRM_SHIFT)
        else:
            noise = min(self.noise, self.reference >> NOISE_CAP)
            limit = self.reference + (noise << NOISE_SHIFT)
            self.quiet = tested << STRICT_SHIFT <= limit
            copy = self.quiet if self.strict else tested << COPY_SHIFT <= limit
        passed = correlated and copy
        faint = bright and FAINT_RATIO * energy < self.reference
        return passed, faint, energy, early_late

    def _available(self, tail):
        return self._end() >= ((tail >> 3) + 2) * WORD_SAMPLES

    def _restart(self, tail):
        self.search_start = (tail >> 3) + RESTART_WORDS
        self.state = SEARCH
        self.current = None
        self.following = None
        self.pending_a = None

    def _probe(self):
        tail = self.probe_tail
        if not self._available(tail):
            return False
        passed, _, energy, early_late = self._measure(tail, self.controls.backoff, probe=True)
        if not passed:
            self._restart(tail)
            return True
        self.reference = energy
        self.noise = self.mismatch
        self.strict = False
        self.confirm = True
        self.acquisitions += 1
        self.epoch = (self.epoch + 1) & 15
        self.probe_word = tail >> 3
        self.state = LOCK
        self.phase = 0
        self.window = 0
        self.second = 0
        self.misses = 0
        self.faint_run = 0
        self.slipped = False
        self.backoff = self.controls.backoff
        self.pending_a = None
        move = early_late * PROBE_MOVE if self.fast else 0
        self.probes.append((tail, move))
        self.current = Scheduled(tail + N_SYM + move, captured=False)
        self.following = self._schedule(tail + 2 * N_SYM + move, 0)
        return True

    def _schedule(self, tail, slip):
        self.window = (self.window + slip) & 1023
        tag = Tag(number=self.number, window=self.window, epoch=self.epoch,
                  slip=slip, second=self.second, lock=0, backoff=self.backoff)
        self.number = (self.number + 1) & 0xFFFFFFFF
        self.second ^= 1
        return Scheduled(tail, captured=True, tag=tag)

    # ----------------------------------------------------------------------
    # Tracking decision, one per symbol
    # ----------------------------------------------------------------------
    def _decide(self, pairs):
        symbol = self.current
        if not self._available(symbol.tail):
            return False
        ctl = self.controls
        passed, faint, energy, early_late = self._measure(symbol.tail, self.backoff)

        # The symbol after the probe confirms the acquisition. A failure
        # returns to search. A pass sets the energy reference to the larger
        # of the two windows' energies and the mismatch reference to the
        # smaller of their mismatches.
        confirming = self.confirm
        self.confirm = False

        # A faint window in lock proves nothing either way and keeps the lock
        # state, for FAINT_LIMIT symbols in a row at most, with its tag and
        # sym_lock showing no lock.
        faint_hold = faint and not passed and self.state == LOCK and not confirming
        bound = faint_hold and self.faint_run >= FAINT_LIMIT
        held = passed or (faint_hold and not bound)
        self.faint_run = self.faint_run + 1 if held and not passed else 0
        self.strict = not passed
        if confirming:
            self.reference = max(self.reference, energy)
            self.noise = min(self.noise, self.mismatch)
        elif passed:
            self.reference += (energy - self.reference) >> REFERENCE_SHIFT
            if self.quiet:
                self.noise += (self.mismatch - self.noise) >> REFERENCE_SHIFT

        # capture and pairing
        if symbol.captured:
            start = symbol.tail - (N_FFT - 1) - self.backoff
            symbol.samples = self._samples(start, start + N_FFT).copy()
            symbol.tag.lock = int(passed)
            if symbol.tag.second == 0:
                self.pending_a = symbol
            elif self.pending_a is not None:
                a = self.pending_a
                pairs.append((a.tag, symbol.tag, a.samples, symbol.samples))
                self.pending_a = None

        # timing loop
        step = early_late if passed else 0
        self.freq = max(-FREQ_LIMIT, min(FREQ_LIMIT, self.freq + step * ctl.track_ki))
        self.phase += step * (ctl.track_kp + (PHASE_ONE if self.fast else 0)) + self.freq
        slip = 0
        if self.phase >= PHASE_ONE:
            slip = 1
            self.phase -= PHASE_ONE
            self.slips_late += 1
        elif self.phase <= -PHASE_ONE:
            slip = -1
            self.phase += PHASE_ONE
            self.slips_early += 1
        self.slipped = slip != 0

        # lock state
        if held:
            self.state = LOCK
            self.misses = 0
        elif confirming:
            self._restart(symbol.tail)
            self._trim(symbol.tail - 2 * N_SYM)
            return True
        else:
            if self.state == LOCK:
                self.losses += 1
            self.state = FLYWHEEL
            self.misses += 1
            if self.misses >= ctl.flywheel or bound:
                self._restart(symbol.tail)
                self._trim(symbol.tail - 2 * N_SYM)
                return True

        following = self.following
        self.current = following
        self.following = self._schedule(following.tail + N_SYM + slip, slip)
        self._trim(symbol.tail - 2 * N_SYM)
        return True
