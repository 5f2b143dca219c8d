# ==========================================================================
# window_check.py  Frames against where their FFT windows lie
# ==========================================================================

from dataclasses import dataclass, field

import numpy as np

from dmt import cases
from dmt.params import N_CP, N_FFT, N_SYM

# Samples at the start of the prefix that the channel's memory spoils. The
# cases judged here run over a channel without memory.
MEMORY = 0

# Largest difference from N_FFT - 1 between the transmitted times of the
# first and last window samples, for a window read in one piece. 100 ppm
# moves the last sample 0.1 sample.
PIECE_TOLERANCE = 0.5

# Frames after the last event among which at least one must leave valid
# with the transmitted bits. This only guards against a lane that marks
# everything invalid, since the requirement allows 2,000 symbols to
# reconverge.
RETURN_FRAMES = 20


@dataclass
class Window:
    key:    tuple
    start:  int
    end:    int
    symbol: int = None
    offset: float = None
    holds:  bool = False


@dataclass
class Verdict:
    failures: list = field(default_factory=list)
    notes:    list = field(default_factory=list)
    figures:  dict = field(default_factory=dict)


def place(key, start, end, times):
    """Window from its first and last sample in the stream of the case.

    start and end are stream sample indices, or None where the window could
    not be found in the stream. A window holds symbol i when it was read in
    one piece and lies within the symbol and its prefix, less MEMORY, so
    that it starts at offset MEMORY to N_CP from the start of the prefix.
    The offset is taken from the nearest symbol start and is negative for
    a window that starts in the tail of the symbol before.
    """
    window = Window(key, start, end)
    if start is None or end is None or not 0 <= start < end < len(times):
        return window
    first, last = times[start], times[end]
    window.symbol = int(np.floor(first / N_SYM + 0.5))
    window.offset = float(first - window.symbol * N_SYM)
    whole = abs(last - first - (N_FFT - 1)) <= PIECE_TOLERANCE and end - start == N_FFT - 1
    window.holds = whole and MEMORY <= window.offset <= N_CP
    return window


def event_samples(scenario):
    """Stream samples at which the timing of the case changes."""
    removals = sorted(scenario.clock_losses + scenario.clock_skips)

    def in_stream(sample):
        return sample - sum(length for start, length in removals if start < sample)

    samples = []
    if scenario.level_steps:
        for at, (_, _, jump) in zip(cases.level_step_samples(scenario), scenario.level_steps):
            if jump:
                samples.append(in_stream(at))
    for start, length in scenario.clock_skips:
        samples.append(in_stream(start))
    return sorted(samples)


def judge(windows, frames, events, grace_span=None):
    """Checks the frames of a case against their windows.

    windows lists every captured symbol in stream order. frames maps a
    window key to (valid, errors), where errors is the count of payload
    bits that differ from the transmitted ones, None for a valid frame that
    matched no transmitted symbol and 0 for a frame without payload. The
    first window that reaches past an event is allowed a valid frame with
    wrong bits, since the lock test may pass one symbol at the new timing.
    With grace_span given, that window is allowed it only when it starts
    fewer than grace_span samples after the event. From the next window
    on, a frame whose window does not hold its symbol must be invalid and a
    valid frame must carry exactly the transmitted bits.
    """
    verdict = Verdict()
    ordered = sorted((w for w in windows if w.start is not None), key=lambda w: w.start)
    grace = {}
    for sample in events:
        first = next((w for w in ordered if w.end >= sample), None)
        if first is not None and (grace_span is None or first.start < sample + grace_span):
            grace[first.key] = sample

    outside = wrong = allowed = 0
    for window in windows:
        if window.key not in frames:
            continue
        valid, errors = frames[window.key]
        if not valid:
            continue
        if window.key in grace:
            if not window.holds or errors != 0:
                allowed += 1
                verdict.notes.append(f"frame {window.key} valid on the first window after the event "
                                     f"at sample {grace[window.key]}, "
                                     f"{'unmatched' if errors is None else f'{errors} wrong bits'}")
            continue
        if not window.holds:
            outside += 1
            where = "not found in the stream" if window.offset is None else \
                f"starts at {window.offset:+.1f} in symbol {window.symbol}"
            bits = "" if errors == 0 else \
                f", {'no transmitted match' if errors is None else f'{errors} wrong bits'}"
            verdict.failures.append(f"frame {window.key} valid, its window {where}{bits}")
        elif errors != 0:
            wrong += 1
            verdict.failures.append(f"frame {window.key} valid with "
                                    f"{'no transmitted match' if errors is None else f'{errors} wrong bits'}")

    # the lane comes back after the last event
    if events:
        later = [w for w in windows if w.start is not None and w.start > events[-1] and w.key in frames]
        good = [w.holds and frames[w.key][0] and frames[w.key][1] == 0 for w in later]
        if not any(good[-RETURN_FRAMES:]):
            verdict.failures.append(f"none of the last {min(len(good), RETURN_FRAMES)} frames after the "
                                    f"last event valid with the transmitted bits")
        run = next((i for i in range(len(good)) if all(good[i:i + RETURN_FRAMES])
                    and len(good[i:i + RETURN_FRAMES]) == RETURN_FRAMES), None)
        verdict.figures["back_after"] = "none" if run is None else run

    verdict.figures.update(outside_valid=outside, wrong_valid=wrong, first_window_valid=allowed,
                           windows_out=sum(not w.holds for w in windows))
    return verdict
