#!/usr/bin/env python3
# ==========================================================================
# check_faint.py  Faint hold bound of the symbol sync bench
# ==========================================================================

import argparse
import os
import subprocess
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_sync  # noqa: E402
import stimulus  # noqa: E402
from dmt.sync import SymbolSync  # noqa: E402

N_FFT = stimulus.N_FFT
N_SYM = stimulus.N_SYM

# Controls of tb_symbol_sync.sv
LOCK_FRAC  = 4
MIN_ENERGY = 64
BACKOFF    = 8
FLYWHEEL   = 4

# Lock test and faint hold, from the text of the specification
LOCK_WINDOW  = 24
GUARDS       = [0, 1] + [2] * 5 + [3] + [4] * 17 + [5] + [6] * 5 + [7]
LOCK_GUARD   = GUARDS[BACKOFF]
NEAR_GUARD   = 2
NEAR_TESTED  = 7 <= BACKOFF <= 22
COPY_SHIFT   = 4
STRICT_SHIFT = 6
PROBE_SHIFT  = 4
NOISE_SHIFT  = 7
FAINT_RATIO  = 8
FAINT_LIMIT  = 16

# Probe position and the move of the first captured symbol
PROBE_AHEAD  = 3 * N_SYM
EDGE_LAG     = 8
EDGE_SHIFT   = 6
EDGE_MOVE    = 2
SEARCH_SHIFT = 7
SEARCH_SPAN  = 4
EDGE_FLOOR   = 5
CONFIRM_TERM = 8

# A decision completes with the eighth word after its tail word, and
# sym_lock follows 21 cycles after the word that ends the lock window, which
# is the tail word or the one before it. Changes are logged with the count
# of words taken, so they fall 9 to 22 words after the tail word.
DECISION_WORDS = (9, 22)

# Bench level, above that of the other cases so that a window 12 dB down
# stays well above the energy floor. The step case starts 6 dB higher, so
# that the signal after its step stays above the 13 dB from which the probe
# passes at once.
RMS    = 32.0
SNR_DB = 22.0


# --------------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------------
# Every change of level falls within 4 samples of a symbol start, so the
# windows of each symbol lie wholly on one side of it. A change inside a
# symbol pairs a full window with a faint one, which fails without being
# faint and enters the flywheel before the bound is reached.
CASES = [
    dict(name="ride", seed=21, symbols=80, fade=(40, 16), lead_words=300,
         note="16 faint symbols, as many as the bound holds"),
    dict(name="bound", seed=23, symbols=110, fade=(42, 24), lead_words=0,
         note="24 faint symbols, lock ends on the 17th"),
    dict(name="step", seed=23, symbols=96, step=(41, -12.0, 300), lead_words=0, snr_db=28.0,
         note="12 dB down with the timing 300 samples later"),
]

FADE_GAIN  = 0.07
FADE_NOISE = 0.21


def case_samples(case):
    """Words of a case and the word that follows its last signal sample."""
    rng = np.random.default_rng(case["seed"])
    tx = stimulus.qpsk_symbols(rng, case["symbols"])
    start = rng.uniform(0, 8)
    clean = stimulus.channel(rng, tx, start=start, snr_db=300.0)
    noise = rng.standard_normal(len(clean)) * 10 ** (-case.get("snr_db", SNR_DB) / 20)
    lead = case["lead_words"] * 8

    # Output n holds the input at start + 20 + n, and the channel delays it
    # by about a sample.
    def symbol_start(k):
        return int(round(k * N_SYM - start - 20 + 1))

    rx = clean + noise
    if "fade" in case:
        first, count = case["fade"]
        span = slice(symbol_start(first), symbol_start(first + count))
        length = span.stop - span.start
        rx[span] = clean[span] * FADE_GAIN + FADE_NOISE * rng.standard_normal(length)
    if "step" in case:
        first, gain_db, jump = case["step"]
        at = symbol_start(first)
        later = np.concatenate([np.zeros(jump), clean])[:len(clean)]
        rx[at:] = later[at:] * 10 ** (gain_db / 20) + noise[at:]
    samples = stimulus.adc(rx, RMS)
    tail = np.zeros(30 * N_SYM, dtype=np.int64)
    words = stimulus.words(np.concatenate([np.zeros(lead, dtype=np.int64), samples, tail]))
    end_word = (lead + len(samples)) // 8
    return words, end_word


# --------------------------------------------------------------------------
# Reference judgement of each symbol
# --------------------------------------------------------------------------
def window(samples, last):
    """4C and 2E of the 24-sample window that ends at a sample position."""
    new = samples[last - LOCK_WINDOW + 1:last + 1]
    old = samples[last - LOCK_WINDOW + 1 - N_FFT:last + 1 - N_FFT]
    return 4 * int(np.sum(new * old)), 2 * int(np.sum(new * new + old * old))


def search_least(samples, probe):
    """Sum of the search at the peak of a probe: the mismatch of both edge
    windows, each over 128, over the four symbols that end at the peak."""
    peak = probe - PROBE_AHEAD
    total = 0
    for k in range(SEARCH_SPAN):
        for end in (peak - k * N_SYM, peak - EDGE_LAG - k * N_SYM):
            c4, e2 = window(samples, end)
            total += (e2 - c4) >> SEARCH_SHIFT
    return total


def lock_test(samples, tail, reference, noise=None, strict=False, least=None):
    """Pass, faint, 2E, 2 P- and the strict verdict of the lock window at a
    tail position.

    The probe is judged against its own energy, with noise None, and the
    confirmation against its own energy plus 256 times the search's least
    sum. After a symbol that did not pass, the strict limit applies. The
    window 2 samples before the tail stands in for the lock window in the
    copy test when its mismatch is smaller, and the mismatch reference
    follows the lock window.
    """
    c4, e2 = window(samples, tail - LOCK_GUARD)
    bright = e2 >= 32 * MIN_ENERGY
    mismatch = e2 - c4
    passed = bright and 8 * c4 >= LOCK_FRAC * e2
    within = False
    tested = mismatch
    if NEAR_TESTED:
        near_c4, near_e2 = window(samples, tail - NEAR_GUARD)
        tested = min(tested, near_e2 - near_c4)
    if noise is None:
        extra = 0 if least is None else least << CONFIRM_TERM
        passed = passed and tested << PROBE_SHIFT <= e2 + extra
    else:
        limit = reference + (min(noise, reference >> 5) << NOISE_SHIFT)
        within = tested << STRICT_SHIFT <= limit
        passed = passed and (within if strict else tested << COPY_SHIFT <= limit)
    faint = bright and FAINT_RATIO * e2 < reference
    return passed, faint, e2, mismatch, within


def edge_move(samples, probe):
    """Move of the confirmation and the first captured symbol that the edge
    windows of a probe give. The edges must differ by more than 1/64 of the
    probe's energy plus 32 times the search's least sum."""
    _, energy = window(samples, probe - LOCK_GUARD)
    c4, e2 = window(samples, probe - EDGE_LAG)
    early = e2 - c4
    c4, e2 = window(samples, probe)
    late = e2 - c4
    bound = (energy >> EDGE_SHIFT) + (search_least(samples, probe) << EDGE_FLOOR)
    if early - late > bound:
        return EDGE_MOVE
    if late - early > bound:
        return -EDGE_MOVE
    return 0


def probe_of(peaks, first_tail):
    """Probe tail of the last search whose probe lies a period or more ahead
    of a first captured tail."""
    probes = [peak + PROBE_AHEAD for peak in peaks]
    probes = [probe for probe in probes if probe <= first_tail - N_SYM]
    return probes[-1] if probes else None


def judge_epoch(samples, probe, tails, signal_end):
    """Lock bit and kind of every captured symbol of one epoch, how it ended,
    and sym_lock after each decision from the probe on.

    The symbol after the probe confirms it and is not captured. The probe's
    move places the confirmation and the first captured symbol by the rule,
    so a model decision anywhere else
    shows up as a missing decision. The later tails are those captured.
    Judging stops at the zero symbols that end the case. Kinds are P
    (passed), f (faint in lock), x (failed) and d (dark). Only a passing
    symbol shows lock, in its tag and in sym_lock, while a faint one keeps
    the lock state for the bound.
    """
    probed, _, probe_energy, probe_mismatch, _ = lock_test(samples, probe, 0)
    decisions = [(probe, 0)]
    if not probed:
        return [], "", "probe", decisions
    move = edge_move(samples, probe)
    confirmation = probe + N_SYM + move
    if confirmation >= signal_end:
        return [], "", None, decisions
    confirmed, _, energy, mismatch, _ = lock_test(samples, confirmation, 0,
                                                  least=search_least(samples, probe))
    decisions.append((confirmation, int(confirmed)))
    if not confirmed:
        return [], "", "confirmation", decisions

    # The confirmation sets both references and updates neither.
    reference = max(probe_energy, energy)
    noise = min(probe_mismatch, mismatch)
    first = confirmation + N_SYM
    state, run, misses, strict = "lock", 0, 0, False
    judged, kinds, end = [], [], None
    for tail in [first] + list(tails[1:]):
        if tail >= signal_end:
            break
        passed, faint, energy, mismatch, within = lock_test(samples, tail, reference, noise, strict)
        strict = not passed
        if passed:
            if within:
                noise += (mismatch - noise) // 16
            reference += (energy - reference) // 16
            state, run, misses, kind = "lock", 0, 0, "P"
        elif faint and state == "lock":
            run += 1
            kind = "f"
            end = "bound" if run > FAINT_LIMIT else None
        else:
            state, run = "flywheel", 0
            misses += 1
            kind = "x" if energy >= 32 * MIN_ENERGY else "d"
            end = "flywheel" if misses >= FLYWHEEL else None
        judged.append(int(passed))
        kinds.append(kind)
        decisions.append((tail, int(passed)))
        if end:
            break
    return judged, "".join(kinds), end, decisions


def record_decisions(sync, decisions):
    """Log sym_lock after every probe and tracking decision of the model as
    (tail, sym_lock), tails counted from the trigger."""
    def probed():
        tail = sync.probe_tail
        done = SymbolSync._probe(sync)
        if done:
            decisions.append((tail, sync.sym_lock))
        return done

    def decided(pairs):
        tail = sync.current.tail
        done = SymbolSync._decide(sync, pairs)
        if done:
            decisions.append((tail, sync.sym_lock))
        return done

    sync._probe = probed
    sync._decide = decided


def epochs_of(windows, segment):
    """Window starts of one segment split into epochs at every break in the spacing."""
    starts = [((word - 1) * 8 + lane, second, number)
              for seg, word, lane, second, number in windows if seg == segment]
    groups = []
    for item in starts:
        if groups and abs(item[0] - groups[-1][-1][0] - N_SYM) <= 1:
            groups[-1].append(item)
        else:
            groups.append([item])
    return groups


# --------------------------------------------------------------------------
# Checks of one case
# --------------------------------------------------------------------------
class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def __call__(self, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {text}")


def lock_checks(check, name, decisions, changes, model):
    """sym_lock of the model and the RTL against the rule over every epoch."""
    wrong = [(tail, model.get(tail), level) for tail, level in decisions if model.get(tail) != level]
    check(not wrong, f"{name}: model sym_lock after a decision differs from the specification's "
                     f"rule (tail, model, rule) {wrong[:4]}")

    expected, level = [], 0
    for tail, value in decisions:
        if value != level:
            expected.append((tail, value))
            level = value
    cutoff = (decisions[-1][0] + N_SYM - 1) // 8 + DECISION_WORDS[0]
    seen = [(count, value) for count, value in changes if count < cutoff]
    delays = [count - (tail >> 3) for (tail, _), (count, _) in zip(expected, seen)]
    first, last = DECISION_WORDS
    check([v for _, v in seen] == [v for _, v in expected] and all(first <= d <= last for d in delays),
          f"{name}: sym_lock changes (word, level) {seen[:6]}, rule {len(expected)} changes at "
          f"tail words {[(t >> 3, v) for t, v in expected[:6]]}, {first} to {last} words later")
    low = [(start, stop) for (start, value), (stop, _) in zip(seen, seen[1:]) if not value]
    print(f"{name}: sym_lock {len(seen)} changes {delays} words after their tail words, "
          f"low over words {low}")


def case_checks(check, case, words, signal_end, frames, windows, peaks, status, segment,
                changes, model):
    name = case["name"]
    samples = words.reshape(-1)
    tags = {}
    for tag_a, tag_b, _ in frames:
        for value in (tag_a, tag_b):
            tag = check_sync.Tag.unpack(value)
            tags[tag.number] = tag
    groups = epochs_of(windows, segment)
    peaks = [p for p in peaks if p < signal_end]
    probes = [probe_of(peaks, group[0][0] + N_FFT - 1 + BACKOFF) for group in groups]
    check(groups and None not in probes,
          f"{name}: {len(groups)} epochs captured, probes from the search peaks {probes}")
    if not groups or None in probes:
        return
    first = groups[0]
    tails = [start + N_FFT - 1 + BACKOFF for start, _, _ in first]
    judged, kinds, end, decisions = judge_epoch(samples, probes[0], tails, signal_end)
    numbers = [number for _, _, number in first]
    print(f"{name}: {case['note']}")
    print(f"{name}: first epoch judged {kinds} ({end or 'kept'}), {len(groups)} epochs captured, "
          f"first capture {tails[0] - probes[0] - 2 * N_SYM:+d} samples from 2 periods after "
          f"the probe, rule {edge_move(samples, probes[0]):+d}")

    # sym_lock over every epoch of the case
    for probe, group in zip(probes[1:], groups[1:]):
        decisions += judge_epoch(samples, probe, [start + N_FFT - 1 + BACKOFF for start, _, _ in group],
                                 signal_end)[3]
    lock_checks(check, name, decisions, changes, model)

    # every captured tag of the first epoch against the reference lock bit
    wrong = [(numbers[i], tags[numbers[i]].lock, bit) for i, bit in enumerate(judged)
             if numbers[i] in tags and tags[numbers[i]].lock != bit]
    check(not wrong, f"{name}: tag lock differs from the specification's rule "
                     f"(number, tag, rule) {wrong[:4]}")
    last = numbers[len(judged) - 1] if judged else numbers[0] - 1
    later = sorted(n for n in tags if last < n <= numbers[-1])
    if end:
        check(not later, f"{name}: symbols {later[:4]} framed after the end of the lock at {last}")

    # acquisitions and losses before the zero tail
    acquisitions, losses = status[3], status[2]
    fade_first = kinds.find("f")
    if name == "ride":
        check(kinds.count("f") == FAINT_LIMIT and "x" not in kinds and "d" not in kinds and end is None,
              f"ride: stimulus gives {kinds}, not one run of {FAINT_LIMIT} faint symbols")
        check(len(groups) == 1 and acquisitions == 1, f"ride: {acquisitions} acquisitions")
        check(losses == 0, f"ride: {losses} lock losses")
        epochs = {tag.epoch for tag in tags.values()}
        check(len(epochs) == 1, f"ride: epochs {sorted(epochs)}")
        faint = [numbers[i] for i, kind in enumerate(kinds) if kind == "f"]
        shown = [tags[n].lock for n in faint if n in tags]
        check(shown == [0] * FAINT_LIMIT,
              f"ride: faint symbols {faint[:1] + faint[-1:]} framed with lock {shown}, "
              f"{FAINT_LIMIT} of lock 0 expected")
        late = [p for p in peaks if p > tails[0]]
        check(not late, f"ride: search after the fade, peaks {late}")
        return

    # the run reaches the bound, and the symbol after the 16th held one ends it
    check(kinds[fade_first:fade_first + FAINT_LIMIT + 1] == "f" * (FAINT_LIMIT + 1)
          and kinds[:fade_first] == "P" * fade_first,
          f"{name}: stimulus gives {kinds}, not a clean run of {FAINT_LIMIT + 1} faint symbols")
    check(end == "bound", f"{name}: reference rule ends the epoch by {end}")
    bound_index = fade_first + FAINT_LIMIT
    if end != "bound" or bound_index >= len(numbers):
        return
    bound_tail = tails[bound_index]
    bound_number = numbers[bound_index]
    second = first[bound_index][1]
    if second:
        check(bound_number in tags and tags[bound_number].lock == 0
              and tags.get(bound_number - 1) is not None and tags[bound_number - 1].lock == 0,
              f"{name}: pair of symbol {bound_number} not framed with lock 0 in both tags")
    else:
        check(bound_number not in tags, f"{name}: pair of symbol {bound_number} framed")
    print(f"{name}: lock ends on symbol {bound_number} ({'b' if second else 'a'}), "
          f"tail {bound_tail}")

    # No search while the faint symbols are held, and a new one from the
    # 16th word after the tail word of the 17th, whose peak lies in the last
    # of its 4 symbols.
    held = [p for p in peaks if tails[fade_first] < p <= bound_tail]
    following = [p for p in peaks if p > bound_tail]
    search = ((bound_tail >> 3) + 16) * 8
    check(not held, f"{name}: search during the held symbols, peaks {held}")
    check(bool(following) and search + 3 * N_SYM <= following[0] < search + 4 * N_SYM,
          f"{name}: first peak after the end of the lock at "
          f"{following[0] - search if following else None} samples from the search start, "
          f"{3 * N_SYM} to {4 * N_SYM - 1} expected")
    check(losses == 1, f"{name}: {losses} lock losses, 1 expected")
    check(len(groups) == 2 and acquisitions == 2,
          f"{name}: {acquisitions} acquisitions and {len(groups)} epochs, 2 expected")
    if len(groups) < 2:
        return
    relocked = [tags[n] for _, _, n in groups[1] if n in tags]
    check(len(relocked) >= 10 and all(t.lock for t in relocked[:10]),
          f"{name}: {len(relocked)} symbols after the reacquisition, the first ten not all in lock")
    held_epoch = next((tags[n].epoch for n in numbers if n in tags), None)
    check(bool(relocked) and len({t.epoch for t in relocked}) == 1 and held_epoch is not None
          and relocked[0].epoch == (held_epoch + 1) & 15,
          f"{name}: epoch after the reacquisition not one higher")
    if "step" in case:
        # A probe that fails starts a new search, whose probe falls 6.1 to
        # 7.2 periods later, so every probe ahead of the last must fail the
        # reference test. The last one and its confirmation must pass, and
        # the rule must place the first capture of the new epoch.
        captured = groups[1][0][0] + N_FFT - 1 + BACKOFF
        attempts = [p + PROBE_AHEAD for p in following]
        attempts = [p for p in attempts if p <= captured - N_SYM]
        verdicts = [lock_test(samples, p, 0)[0] for p in attempts]
        confirmed = bool(attempts) and lock_test(
            samples, attempts[-1] + N_SYM + edge_move(samples, attempts[-1]), 0)[0]
        placed = attempts[-1] + 2 * N_SYM + edge_move(samples, attempts[-1]) if attempts else None
        steps = [(b - a) / N_SYM for a, b in zip([bound_tail] + attempts, attempts)]
        check(bool(attempts) and placed == captured and verdicts[-1] and confirmed
              and not any(verdicts[:-1]) and all(6.1 <= step <= 7.2 for step in steps),
              f"{name}: probes at {[round(step, 2) for step in steps]} periods apart, reference "
              f"verdicts {verdicts}, confirmation {confirmed}, first capture at {captured}, rule "
              f"{placed}, the last probe taking the lock")
        if attempts:
            print(f"{name}: probe {(attempts[-1] - bound_tail) / N_SYM:.2f} symbols after the tail "
                  f"of the 17th symbol, confirmed one period later, after {len(attempts) - 1} "
                  f"probes that failed")
        jump = case["step"][2]
        moved = (groups[1][0][0] - first[0][0] - jump) % N_SYM
        moved = moved - N_SYM if moved > N_SYM // 2 else moved
        check(abs(moved) <= 3, f"{name}: new window {moved} samples from the old one moved by {jump}")
        print(f"{name}: window after the reacquisition {moved:+d} samples from the jump of {jump}")


def split_at_falls(items, key):
    groups = []
    for item in items:
        if not groups or key(item) <= key(groups[-1][-1]):
            groups.append([])
        groups[-1].append(item)
    return groups


# --------------------------------------------------------------------------
# Bench
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=200)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    built = [case_samples(case) for case in CASES]

    # Each case ends its signal with a status dump, then zero symbols, then
    # a reset before the next case.
    rng = np.random.default_rng(9)
    stim_path = os.path.join(args.work, "stim.txt")
    with open(stim_path, "w") as handle:
        for index, (words, end_word) in enumerate(built):
            if index:
                for _ in range(4):
                    handle.write("2 0000000000000000\n")
            check_sync.write_cycles(handle, rng, words[:end_word], 0.02)
            handle.write("4 0000000000000000\n")
            check_sync.write_cycles(handle, rng, words[end_word:], 0.02)

    # model
    sync = SymbolSync()
    expected, scheduled, expected_status, expected_peaks, model_locks = [], [], [], [], []
    for index, (words, end_word) in enumerate(built):
        if index:
            sync.reset()
        entries, decided = [], []
        check_sync.record_windows(sync, entries)
        record_decisions(sync, decided)
        offset = check_sync.trigger_word(words)
        pairs = sync.push_words(words[:end_word])
        expected_status.append(check_sync.counters(sync))
        pairs += sync.push_words(words[end_word:])
        expected.append(check_sync.model_frames(pairs))
        scheduled += [(index, offset + word, lane, second, number)
                      for word, lane, second, number in entries if offset + word < len(words)]
        expected_peaks += [peak & 0x7FFFF for peak in sync.peaks]
        model_locks.append({offset * 8 + tail: lock for tail, lock in decided})
    expected_status.append(check_sync.counters(sync))

    # simulation
    out_path = os.path.join(args.work, "frames.txt")
    if os.path.exists(out_path):
        os.remove(out_path)
    run = subprocess.run(args.sim.split() + [f"+stim={stim_path}", f"+out={out_path}"],
                         capture_output=True, text=True, timeout=args.timeout)
    check = Checks()
    if run.returncode != 0 or not os.path.exists(out_path):
        print(f"simulator failed with code {run.returncode}")
        print(run.stderr)
        print("0 passed, 1 failed")
        sys.exit(1)
    frames, status, peaks, _, unknown, _, windows, decisions, lock = check_sync.read_output(out_path)
    check(unknown == [0], f"unknown outputs: {unknown} cycles")
    check(decisions == [0], f"decision enables differ from the decision cycle: {decisions} cycles")

    # model against the RTL, every window, peak, counter and frame
    differ = next((i for i, (a, b) in enumerate(zip(windows + [None], scheduled + [None])) if a != b),
                  None)
    check(differ is None, f"{len(windows)} window starts, model {len(scheduled)}, first "
                          f"difference at start {differ}")
    check(peaks == expected_peaks, f"search peaks {peaks}, model {expected_peaks}")
    check(status == expected_status, f"counters {status}, model {expected_status}")
    flat = [frame for case_frames in expected for frame in case_frames]
    same = sum(1 for got, want in zip(frames, flat) if got == want)
    check(len(frames) == len(flat) and same == len(flat),
          f"{same} of {len(flat)} model frames equal, {len(frames)} frames from the RTL")

    # Each case against the specification's rule. Tag numbers and peak
    # positions restart at every reset, so a fall of either starts the
    # next case.
    frame_cases = split_at_falls(frames, lambda f: check_sync.Tag.unpack(f[0]).number)
    peak_cases = split_at_falls(peaks, lambda p: p)
    for index, (case, (words, end_word)) in enumerate(zip(CASES, built)):
        if index >= len(status) or index >= len(frame_cases) or index >= len(peak_cases):
            check(False, f"{case['name']}: no status dump, frames or search")
            continue
        offset = check_sync.trigger_word(words)
        case_peaks = [p + offset * 8 for p in peak_cases[index]]
        changes = [(count, value) for segment, count, value in lock if segment == index]
        case_checks(check, case, words, end_word * 8, frame_cases[index], windows, case_peaks,
                    status[index], index, changes, model_locks[index])

    print(f"{check.passed} passed, {check.failed} failed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
