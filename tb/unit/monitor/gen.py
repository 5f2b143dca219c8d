#!/usr/bin/env python3
# ==========================================================================
# gen.py  Monitor testbench vectors from a lane model run
# ==========================================================================

import argparse
import json
from pathlib import Path
from types import SimpleNamespace

import numpy as np

from dmt import cases, channel, loading, monitor
from dmt.lane import Lane
from dmt.params import N_FFT, TAG_W, WORD_SAMPLES, Prbs31, Tag, is_pilot

COLUMNS     = 86
SNR_LOG2    = (2, 3)       # before and after the idle gap
SNAP_FIRST  = 2            # first-of-pair window that starts the snapshot
WIN_DELAY   = 2            # win_start lines after the word past the first sample
PAIR_DELAY  = 30           # pair output lines after the last word of window b


# --------------------------------------------------------------------------
# Lane run with the sync windows and pairs recorded
# --------------------------------------------------------------------------
def lane_run(symbols, seed):
    design = cases.design_table()
    scenario = cases.Scenario(
        "monitor", symbols, link=channel.Link(tx_bandwidth=2e9, rx_bandwidth=2e9),
        tx_tables=(loading.training_table(), design), tx_steps=[(24, 1, None)],
        host=cases.bring_up(design, start=2, fast=3), seed=seed)
    stream = cases.build(scenario)
    lane = Lane()
    windows = []
    pairs = []

    sync = lane.sync
    decide = sync._decide

    def record_decide(found):
        symbol = sync.current
        if symbol is not None and symbol.captured and sync._available(symbol.tail):
            start = symbol.tail - (N_FFT - 1) - sync.backoff
            windows.append((symbol.tag.number, start + sync.trigger_sample, symbol.tag.second))
        return decide(found)

    sync._decide = record_decide

    push = sync.push_words

    def record_push(words):
        if sync.state == 0:
            active = np.flatnonzero(np.any(np.asarray(words).reshape(-1, 8) != 0, axis=1))
            if len(active):
                sync.trigger_sample = (record_push.position + int(active[0])) * WORD_SAMPLES
        record_push.position += len(np.asarray(words).reshape(-1, 8))
        return push(words)

    record_push.position = 0
    sync.trigger_sample = 0
    sync.push_words = record_push

    lane.pair_hook = lambda _lane, tag_a, tag_b, a, b: pairs.append((tag_a, tag_b, a, b))
    lane.run(stream.words, stream.sample_events, scenario.host)
    return stream, windows, pairs


# --------------------------------------------------------------------------
# Tone stimulus
# --------------------------------------------------------------------------
def pack_lanes(values, width):
    total = 0
    for i, value in enumerate(values):
        total |= (int(value) & ((1 << width) - 1)) << (width * i)
    return total


def tone_line(start, tag, ready, column, end, decisions):
    valid, bits, li, lq, err_valid, err_re, err_im = [], [], [], [], [], [], []
    for lane in range(6):
        k = 6 * column + lane
        inside = k < 512
        valid.append(int(inside and decisions.valid[k]))
        bits.append(int(decisions.bits[k]) if inside and decisions.valid[k] else 0)
        li.append(int(decisions.li[k]) if inside else 0)
        lq.append(int(decisions.lq[k]) if inside else 0)
        err_valid.append(int(inside and decisions.adapt[k]))
        err_re.append(int(decisions.err_re[k]) if inside else 0)
        err_im.append(int(decisions.err_im[k]) if inside else 0)
    fields = [(start, 1), (tag, TAG_W), (ready, 1), (column, 7), (pack_lanes(valid, 1), 6),
              (pack_lanes(bits, 3), 18), (pack_lanes(li, 3), 18), (pack_lanes(lq, 3), 18),
              (end, 1), (pack_lanes(err_valid, 1), 6), (pack_lanes(err_re, 18), 108),
              (pack_lanes(err_im, 18), 108)]
    value = 0
    for field, width in fields:
        value = (value << width) | (int(field) & ((1 << width) - 1))
    return value


TONE_W = 1 + TAG_W + 1 + 7 + 6 + 18 + 18 + 18 + 1 + 6 + 108 + 108


def gray_index(gray):
    index = gray
    shift = 1
    while shift < 4:
        index ^= index >> shift
        shift <<= 1
    return index


def loading_bits(rng):
    bits = rng.choice(np.arange(7), 512, p=[0.1, 0.05, 0.25, 0.1, 0.2, 0.1, 0.2])
    bits[0] = 0
    bits[[k for k in range(512) if is_pilot(k)]] = 0
    return bits


def synthetic_passes(count, rng):
    """Passes with PRBS-31 payload on two loadings, swapped halfway.

    The decisions are made here rather than taken from a lane run, so the
    checker sees a known stream whatever the state of the other models.
    """
    tables = [loading_bits(rng), loading_bits(rng)]
    payload = Prbs31()
    passes = []
    for number in range(count):
        bits = tables[int(number >= count // 2)]
        stream = payload.bits(int(bits.sum()))
        li = np.zeros(512, dtype=np.int64)
        lq = np.zeros(512, dtype=np.int64)
        position = 0
        for k in range(512):
            width_i, width_q = (bits[k] + 1) // 2, bits[k] // 2
            for width, levels in ((width_i, li), (width_q, lq)):
                value = 0
                for _ in range(width):
                    value = value << 1 | int(stream[position])
                    position += 1
                levels[k] = gray_index(value)
        pilot = np.array([is_pilot(k) or k == 0 for k in range(512)])
        adapt = ~pilot & (rng.random(512) < 0.9)
        err_re = np.rint(rng.normal(0, 60, 512)).astype(np.int64)
        err_im = np.rint(rng.normal(0, 60, 512)).astype(np.int64)
        wild = rng.random(512) < 0.02
        err_re[wild] = rng.integers(-(1 << 17), 1 << 17, int(wild.sum()))
        decisions = SimpleNamespace(bits=bits.copy(), li=li, lq=lq, valid=bits > 0,
                                    adapt=adapt, err_re=np.where(adapt, err_re, 0),
                                    err_im=np.where(adapt, err_im, 0), table_ready=1)
        tag = Tag(number=number + 100, window=0, epoch=1, slip=0, second=number & 1, lock=1)
        passes.append((tag, decisions))
    return passes


def plant(passes, rng):
    """Drop a pass, clear lock on one, garble one and flip a few decisions."""
    kept = list(passes)
    middle = len(kept) // 2
    del kept[middle]
    tag, decisions = kept[middle + 6]
    kept[middle + 6] = (Tag(tag.number, tag.window, tag.epoch, tag.slip, tag.second, 0),
                        decisions)
    garbled = kept[middle + 12][1]
    garbled.li = rng.integers(0, 8, 512) & ((1 << (garbled.bits + 1) // 2) - 1)
    garbled.lq = rng.integers(0, 8, 512) & ((1 << garbled.bits // 2) - 1)
    for index in rng.choice(np.arange(middle + 16, len(kept)), 4, replace=False):
        decisions = kept[index][1]
        data = np.flatnonzero(decisions.valid[:512] & (decisions.bits[:512] >= 2))
        for k in rng.choice(data, 3, replace=False):
            decisions.li[k] ^= 1
    return kept, middle


def tone_stimulus(passes, rng, gap_after):
    lines = [0] * 200
    gap_line = None
    snr = monitor.SnrMonitor()
    prbs = monitor.PrbsChecker()
    expected = {}
    for index, (tag, decisions) in enumerate(passes):
        log2 = SNR_LOG2[0] if gap_line is None else SNR_LOG2[1]
        snr.process(decisions, log2)
        prbs.process(tag, decisions.table_ready, decisions)
        if snr.periods not in expected and snr.periods > 0:
            expected[snr.periods] = snr.banks[(snr.periods - 1) & 1].copy()
        packed = tag.pack()
        for column in range(COLUMNS):
            lines.append(tone_line(int(column == 0), packed, decisions.table_ready, column,
                                   int(column == COLUMNS - 1), decisions))
        gap = 0 if (tag.second == 0 and rng.random() < 0.5) else int(rng.integers(4, 40))
        lines += [0] * gap
        if index == gap_after:
            gap_line = len(lines)
            lines += [0] * 600
    lines += [0] * 200
    return lines, gap_line, snr, prbs, expected


# --------------------------------------------------------------------------
# Sample stimulus
# --------------------------------------------------------------------------
SAMPLE_W = 1 + 64 + 1 + 3 + 1 + 32 + 1 + 2 * TAG_W


def sample_stimulus(stream, windows, pairs, rng):
    words = np.asarray(stream.words, dtype=np.int64).reshape(-1, WORD_SAMPLES)
    line_of = []
    line = 0
    gaps = set()
    for index in range(len(words)):
        if rng.random() < 0.02:
            gaps.add(line)
            line += 1
        line_of.append(line)
        line += 1
    total = line + 400
    word_at = [None] * total
    for index, at in enumerate(line_of):
        word_at[at] = index

    events = {}
    window_lines = []
    for number, start, second in windows:
        word_next = (start + WORD_SAMPLES) // WORD_SAMPLES
        at = line_of[word_next] + WIN_DELAY
        events.setdefault(at, {})["win"] = (start & 7, second, number)
        window_lines.append((at, number, start, second))
    pair_lines = []
    position = {number: start for number, start, _ in windows}
    for tag_a, tag_b, _, _ in pairs:
        last_word = (position[tag_b.number] + N_FFT - 1) // WORD_SAMPLES
        at = line_of[last_word] + PAIR_DELAY + int(rng.integers(0, 8))
        events.setdefault(at, {})["pair"] = (tag_a.pack(), tag_b.pack())
        pair_lines.append((at, tag_a, tag_b))

    lines = []
    for at in range(total):
        index = word_at[at]
        word = 0
        valid = 0
        if index is not None:
            valid = 1
            for s in range(WORD_SAMPLES):
                word |= (int(words[index, s]) & 0xFF) << (8 * s)
        event = events.get(at, {})
        lane, second, number = event.get("win", (0, 0, 0))
        win = int("win" in event)
        tag_a, tag_b = event.get("pair", (0, 0))
        pair = int("pair" in event)
        value = 0
        for field, width in [(valid, 1), (word, 64), (win, 1), (lane, 3), (second, 1),
                             (number, 32), (pair, 1), (tag_a, TAG_W), (tag_b, TAG_W)]:
            value = (value << width) | (int(field) & ((1 << width) - 1))
        lines.append(value)
    return lines, words, line_of, window_lines, pair_lines


def snapshot_expect(words, line_of, window_lines, pair_lines, pairs):
    firsts = [entry for entry in window_lines if entry[3] == 0]
    first_line, first_number, first_start, _ = firsts[SNAP_FIRST]
    before = [entry for entry in firsts if entry[0] < first_line][-1]
    start_line = before[0] + 10
    first_word = first_start // WORD_SAMPLES
    end_line = line_of[first_word + 4095] + 1
    store = words[first_word:first_word + 4096]

    records = []
    for at, number, start, _ in window_lines:
        if first_line <= at <= end_line and len(records) < 32:
            records.append((number, start - WORD_SAMPLES * first_word))
    tags = []
    for at, tag_a, tag_b in pair_lines:
        offset = (tag_a.number - first_number) & 0xFFFFFFFF
        if first_line < at <= end_line and offset < 1 << 31 and len(tags) < 16:
            tags.append((tag_a, tag_b))

    expect = {}
    for i in range(4096):
        raw = [int(v) & 0xFF for v in store[i]]
        expect[0x8000 + 2 * i] = raw[0] | raw[1] << 8 | raw[2] << 16 | raw[3] << 24
        expect[0x8000 + 2 * i + 1] = raw[4] | raw[5] << 8 | raw[6] << 16 | raw[7] << 24
    for j in range(32):
        number, position = records[j] if j < len(records) else (0, None)
        expect[0xA000 + 2 * j] = number
        expect[0xA001 + 2 * j] = 0 if position is None else (1 << 31) | position
    for t in range(32):
        pair = t // 2
        tag = None if pair >= len(tags) else tags[pair][t % 2]
        expect[0xA080 + 2 * t] = 0 if tag is None else tag.number
        expect[0xA081 + 2 * t] = 0 if tag is None else (1 << 31) | (tag.backoff << 18) | (tag.pack() & 0x3FFFF)
    expect[0xA0C0] = len(tags) << 16 | len(records)
    return start_line, expect, records, tags


# --------------------------------------------------------------------------
# Output
# --------------------------------------------------------------------------
def write_hex(path, lines, width):
    digits = (width + 3) // 4
    path.write_text("".join(f"{value:0{digits}x}\n" for value in lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    case = json.loads(args.case.read_text())
    rng = np.random.default_rng(case["seed"])
    args.out.mkdir(parents=True, exist_ok=True)

    stream, windows, pairs = lane_run(case["symbols"], case["seed"])
    kept, middle = plant(synthetic_passes(case["passes"], rng), rng)
    tone_lines, gap_line, snr, prbs, expected = tone_stimulus(kept, rng, middle - 4)
    write_hex(args.out / "tone.hex", tone_lines, TONE_W)

    periods = max(expected)
    table = []
    for period in range(1, periods + 1):
        table += [int(v) for v in expected[period]]
    write_hex(args.out / "snr.hex", table, 36)

    sample_lines, words, line_of, window_lines, pair_lines = sample_stimulus(
        stream, windows, pairs, rng)
    write_hex(args.out / "sample.hex", sample_lines, SAMPLE_W)
    start_line, expect, records, tags = snapshot_expect(words, line_of, window_lines,
                                                        pair_lines, pairs)
    addresses = sorted(expect)
    (args.out / "snap.txt").write_text("".join(f"{a:04x} {expect[a]:08x}\n" for a in addresses))

    settings = [len(tone_lines), gap_line, periods, len(sample_lines), start_line,
                len(addresses), prbs.bit_count & 0xFFFFFFFF, prbs.bit_count >> 32,
                prbs.error_count, prbs.sync_count, int(prbs.locked)]
    (args.out / "settings.txt").write_text("".join(f"{v}\n" for v in settings))

    # the sync model's own pairs, for the replay check
    recorded = {tag_a.number for tag_a, _ in tags}
    own = [(t_a, t_b, a, b) for t_a, t_b, a, b in pairs if t_a.number in recorded]
    np.savez(args.out / "replay.npz",
             tags=np.array([[t_a.pack(), t_b.pack()] for t_a, t_b, _, _ in own], dtype=np.uint64),
             samples=np.array([[a, b] for _, _, a, b in own], dtype=np.int64))
    print(f"{len(kept)} passes, {periods} SNR periods, PRBS {prbs.bit_count} bits "
          f"{prbs.error_count} errors {prbs.sync_count} syncs, snapshot "
          f"{len(records)} windows {len(tags)} pairs")


if __name__ == "__main__":
    main()
