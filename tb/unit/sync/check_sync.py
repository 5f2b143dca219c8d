#!/usr/bin/env python3
# ==========================================================================
# check_sync.py  Symbol sync bench against the model
# ==========================================================================

import argparse
import os
import subprocess
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stimulus  # noqa: E402
from dmt.params import N_FFT, Tag  # noqa: E402
from dmt.sync import PROBE_WORDS, SymbolSync  # noqa: E402

N_SYM = stimulus.N_SYM

# A dropout fails the first symbol whose tail lock window lies wholly in it,
# at most 1,083 samples on, and the decision follows 21 cycles after that.
DARK_WORDS      = (N_SYM + 27 + 7) // 8
DECISION_CYCLES = 21
DROPOUTS        = 6           # five dropouts and the end of the third case

# A spike 26 samples before the tail lies in the lock window at guard 4 and
# ahead of the near window, which ends 2 samples before the tail, so only
# the lock window's copy test fails on it
SPIKE_BEFORE    = 26
SPIKE_HEIGHT    = 72


# --------------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------------
def case_words(seed, ppm, symbols, dropouts, lead_words, fades=()):
    rng = np.random.default_rng(seed)
    tx = stimulus.qpsk_symbols(rng, symbols)
    rx = stimulus.channel(rng, tx, ppm=ppm, start=rng.uniform(0, 8))
    for first, count, gain, noise in fades:
        span = slice(first * N_SYM, (first + count) * N_SYM)
        rx[span] = rx[span] * gain + noise * rng.standard_normal(count * N_SYM)
    samples = stimulus.adc(rx)
    for first, count in dropouts:
        samples[first * N_SYM:(first + count) * N_SYM] = 0
    tail = np.zeros(30 * N_SYM, dtype=np.int64)
    lead = np.zeros(lead_words * 8, dtype=np.int64)
    return stimulus.words(np.concatenate([lead, samples, tail]))


def pack_word(word):
    value = 0
    for lane, sample in enumerate(word):
        value |= (int(sample) & 0xFF) << (8 * lane)
    return value


def write_cycles(handle, rng, words, gap_rate):
    for word in words:
        while rng.random() < gap_rate:
            handle.write(f"0 {int(rng.integers(0, 1 << 63)):016x}\n")
        handle.write(f"1 {pack_word(word):016x}\n")


# --------------------------------------------------------------------------
# Model side
# --------------------------------------------------------------------------
def model_frames(pairs):
    frames = []
    for tag_a, tag_b, a, b in pairs:
        lines = []
        for m in range(256):
            re = im = 0
            for p in range(4):
                re |= (int(a[4 * m + p]) & 0xFF) << (8 * p)
                im |= (int(b[4 * m + p]) & 0xFF) << (8 * p)
            lines.append((re, im))
        frames.append((tag_a.pack(), tag_b.pack(), lines))
    return frames


def record_windows(sync, windows):
    """Log every scheduled capture as (word after the first sample, lane, second, number)."""
    def logged(tail, slip):
        symbol = SymbolSync._schedule(sync, tail, slip)
        start = symbol.tail - (N_FFT - 1) - sync.backoff
        windows.append(((start >> 3) + 1, start & 7, symbol.tag.second, symbol.tag.number))
        return symbol

    sync._schedule = logged


def trigger_word(words):
    active = np.flatnonzero(np.any(np.asarray(words) != 0, axis=1))
    return int(active[0])


def spiked(words, decisions, height):
    """Words with one sample of each chosen decision moved by height.

    The sample lies in the first samples of the lock window, ahead of the
    near window, so only the lock window mismatches. Each spike moves the
    loop, so the model is run again for the next one.
    """
    words = np.array(words)
    offset = trigger_word(words) * 8
    for decision in sorted(decisions):
        tails = []
        measure = SymbolSync._measure

        def logged(self, tail, backoff, probe=False):
            if not probe and not self.confirm:
                tails.append(tail)
            return measure(self, tail, backoff, probe)

        SymbolSync._measure = logged
        try:
            SymbolSync().push_words(words)
        finally:
            SymbolSync._measure = measure
        at = offset + tails[decision] - SPIKE_BEFORE
        sample = words.reshape(-1)[at]
        words.reshape(-1)[at] = np.clip(sample - np.sign(sample + 0.5) * height, -128, 127)
    return words


def counters(sync):
    return (sync.slips_late & 0xFFFF, sync.slips_early & 0xFFFF,
            sync.losses & 0xFFFF, sync.acquisitions & 0xFFFF)


# --------------------------------------------------------------------------
# Simulator output
# --------------------------------------------------------------------------
def read_output(path):
    frames, status, peaks, totals, unknown, dark, current = [], [], [], [], [], [], None
    windows, decisions, lock = [], [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "F":
                current = (int(fields[1], 16), int(fields[2], 16), [])
                frames.append(current)
            elif fields[0] == "S":
                status.append(tuple(int(value) for value in fields[1:]))
            elif fields[0] == "P":
                peaks.append(int(fields[1]))
            elif fields[0] == "T":
                totals.extend(int(value) for value in fields[1:])
            elif fields[0] == "L":
                pass
            elif fields[0] == "X":
                unknown.append(int(fields[1]))
            elif fields[0] == "D":
                dark.append(int(fields[1]))
            elif fields[0] == "E":
                decisions.append(int(fields[1]))
            elif fields[0] == "W":
                windows.append(tuple(int(value) for value in fields[1:]))
            elif fields[0] == "K":
                lock.append(tuple(int(value) for value in fields[1:]))
            elif current is not None:
                current[2].append((int(fields[0], 16), int(fields[1], 16)))
            else:
                raise ValueError(f"unparsed line: {line.strip()}")
    return frames, status, peaks, totals, unknown, dark, windows, decisions, lock


def describe(tag_value):
    tag = Tag.unpack(tag_value)
    return f"number {tag.number} window {tag.window} epoch {tag.epoch} slip {tag.slip} lock {tag.lock}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--symbols", type=int, default=700)
    parser.add_argument("--timeout", type=int, default=200)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # stimulus: positive offset with dropouts, reset in traffic, negative offset
    # events at sevenths of the case, symbols 200 to 500 of the full run
    def at(sevenths):
        return args.symbols * sevenths // 7

    first = case_words(11, +50.0, args.symbols, [(at(3), 2), (at(5), 8)], lead_words=1500)
    spikes = [at(1) + (at(2) - at(1)) * i // 5 for i in range(5)]
    first = spiked(first, spikes + [spikes[-1] + 1], SPIKE_HEIGHT)
    second = case_words(12, -50.0, args.symbols, [(at(4), 1)], lead_words=0,
                        fades=[(at(2), 3, 0.2, 0.25), (at(3), 2, 0.1, 0.0)])

    # A reset cuts the first probe of a third case short, once in the word
    # before the one that completes its lock test and once right after it.
    # Only the second cut advances the epoch, which the third case then shows.
    third = case_words(13, 0.0, 40, [], lead_words=0)
    third = third[:len(third) - 30 * N_SYM // 8 + 16]
    probe = SymbolSync()
    probe.push_words(third)
    complete = trigger_word(third) + probe.probe_word + PROBE_WORDS
    segments = [first, second, third[:complete - 1], third[:complete], third]

    rng = np.random.default_rng(5)
    stim_path = os.path.join(args.work, "stim.txt")
    with open(stim_path, "w") as handle:
        write_cycles(handle, rng, first, 0.02)
        handle.write("4 0000000000000000\n")
        for words in segments[1:]:
            for _ in range(4):
                handle.write("2 0000000000000000\n")
            write_cycles(handle, rng, words, 0.02)

    # model
    sync = SymbolSync()
    scheduled = [[] for _ in segments]
    expected, expected_status, expected_peaks, expected_totals, epochs = [], [], [], [], []
    for index, words in enumerate(segments):
        if index:
            sync.reset()
        record_windows(sync, scheduled[index])
        pairs = sync.push_words(words)
        expected += model_frames(pairs)
        epochs.append(sorted({tag.epoch for pair in pairs for tag in pair[:2]}))
        expected_peaks += sync.peaks
        expected_totals += sync.search_totals
        if index == 0:
            expected_status.append(counters(sync))
    expected_status.append(counters(sync))
    expected_peaks = [peak & 0x7FFFF for peak in expected_peaks]
    expected_totals = np.concatenate(expected_totals)

    # simulation
    out_path = os.path.join(args.work, "frames.txt")
    if os.path.exists(out_path):
        os.remove(out_path)
    run = subprocess.run(args.sim.split() + [f"+stim={stim_path}", f"+out={out_path}"],
                         capture_output=True, text=True, timeout=args.timeout)
    sys.stdout.write(run.stdout)
    passed = failed = 0
    if run.returncode != 0 or not os.path.exists(out_path):
        print(f"simulator failed with code {run.returncode}")
        print(run.stderr)
        print("0 passed, 1 failed")
        sys.exit(1)
    frames, status, peaks, totals, unknown, dark, windows, decisions, _ = read_output(out_path)

    # loss marking after each dropout, bound with the gaps of the stimulus
    limit = int((DARK_WORDS + DECISION_CYCLES) * 1.05)
    if len(dark) == DROPOUTS and max(dark) <= limit:
        passed += 1
    else:
        print(f"{len(dark)} falls of sym_lock in dropouts, {DROPOUTS} expected")
        failed += 1
    print(f"sym_lock fell {dark} cycles after the starts of the dropouts, limit {limit}")

    # unknown control outputs out of reset, and data in frames
    if unknown == [0]:
        passed += 1
    else:
        print(f"unknown outputs: {unknown} cycles")
        failed += 1

    # registered decision enables against the decision cycle and its state
    if decisions == [0]:
        passed += 1
    else:
        print(f"decision enables differ from the decision cycle and its state: {decisions} cycles")
        failed += 1

    # window starts, each two cycles after the word that follows its first
    # sample, for every scheduled capture whose start word arrived
    expected_windows = []
    for segment, (words, entries) in enumerate(zip(segments, scheduled)):
        offset = trigger_word(words)
        expected_windows += [(segment, offset + word, lane, second_flag, number)
                             for word, lane, second_flag, number in entries
                             if offset + word < len(words)]
    if windows == expected_windows:
        passed += 1
    else:
        bad = next(i for i in range(max(len(windows), len(expected_windows)))
                   if i >= len(windows) or i >= len(expected_windows)
                   or windows[i] != expected_windows[i])
        print(f"window start {bad}: {windows[bad] if bad < len(windows) else None},"
              f" model {expected_windows[bad] if bad < len(expected_windows) else None}"
              f" ({len(windows)} starts, model {len(expected_windows)})")
        failed += 1
    print(f"{len(windows)} window starts")

    # every search total of the final symbol
    totals = np.array(totals[:len(expected_totals)])
    if len(totals) == len(expected_totals) and np.array_equal(totals, expected_totals):
        passed += 1
    else:
        print(f"search totals: {len(totals)} read, model {len(expected_totals)},"
              f" {np.count_nonzero(totals != expected_totals[:len(totals)])} differ")
        failed += 1

    # search peaks, 19-bit sample positions
    if peaks[:len(expected_peaks)] == expected_peaks:
        passed += 1
    else:
        bad = next(i for i in range(len(expected_peaks))
                   if i >= len(peaks) or peaks[i] != expected_peaks[i])
        print(f"search {bad}: peak {peaks[bad] if bad < len(peaks) else None},"
              f" model {expected_peaks[bad]} ({len(peaks)} searches, model {len(expected_peaks)})")
        failed += 1

    # frames
    for index, want in enumerate(expected):
        if index >= len(frames):
            print(f"frame {index}: missing ({describe(want[0])})")
            failed += 1
            continue
        got = frames[index]
        if got[0] != want[0] or got[1] != want[1]:
            print(f"frame {index}: tags {describe(got[0])} / {describe(got[1])},"
                  f" model {describe(want[0])} / {describe(want[1])}")
            failed += 1
        elif got[2] != want[2]:
            bad = next(i for i in range(256) if i >= len(got[2]) or got[2][i] != want[2][i])
            print(f"frame {index}: samples differ from cycle {bad}")
            failed += 1
        else:
            passed += 1
    if len(frames) > len(expected):
        print(f"{len(frames) - len(expected)} frames more than the model")
        failed += 1

    # epoch kept through the resets, counting the second cut probe only. A
    # moved window ends a lock at once, so the second case may reacquire
    # while its loop learns the offset.
    if epochs[2:4] == [[], []] and epochs[1] and epochs[4] == [(epochs[1][-1] + 2) & 15]:
        passed += 1
    else:
        print(f"model epochs per case: {epochs}")
        failed += 1
    print(f"epochs per case: {epochs}")

    # status counters before the reset and at the end
    names = ["after the first case", "at the end"]
    for name, want, got in zip(names, expected_status, status + [None] * 2):
        if got != want:
            print(f"counters {name}: {got}, model {want}")
            failed += 1
        else:
            passed += 1

    locked = sum(Tag.unpack(f[0]).lock + Tag.unpack(f[1]).lock for f in expected)
    print(f"model: {len(expected)} pairs, {locked} symbols in lock, counters {expected_status}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
