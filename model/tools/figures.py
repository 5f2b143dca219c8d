#!/usr/bin/env python3
# ==========================================================================
# figures.py  Long lane-model runs and their figures
# ==========================================================================

import argparse
import copy
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from dmt import cases, channel, lane, loading                  # noqa: E402
from dmt.params import N_FFT, N_SYM, WORD_SAMPLES, Tag, data_tones  # noqa: E402
from dmt.tx import Transmitter                                  # noqa: E402

# Reconvergence criterion
REFERENCE_SYMBOLS = 200
AVERAGE_SYMBOLS   = 32
CLEAN_SYMBOLS     = 100
WITHIN_DB         = 1.0
LIMIT_SYMBOLS     = 2000

SNAPSHOT_SAMPLES  = 32768
SNAPSHOT_PAIRS    = 15


# --------------------------------------------------------------------------
# Common measures
# --------------------------------------------------------------------------
class Result:
    def __init__(self, name):
        self.name = name
        self.rows = []
        self.failures = []

    def add(self, label, value):
        self.rows.append((label, value))

    def check(self, passed, what):
        if not passed:
            self.failures.append(what)

    def text(self):
        width = max(len(label) for label, _ in self.rows)
        lines = [f"{label:{width}s}  {value}" for label, value in self.rows]
        lines += [f"FAIL {what}" for what in self.failures] or ["all checks passed"]
        return "\n".join(lines)


class Analysis:
    """Per-symbol SNR, validity, bit errors and ADC clipping of a run."""

    def __init__(self, stream, run_lane):
        self.count = lane.BitChecker(stream.payload).count(run_lane.frames)
        self.snr = lane.snr_db(run_lane.records)
        self.valid = np.array([frame.valid for frame in run_lane.frames])
        self.index = np.array([-1 if item is None else item[0] for item in self.count.per_frame])
        self.errors = np.array([-1 if item is None else item[1] for item in self.count.per_frame])
        self.loaded = np.array([len(frame.bits) > 0 for frame in run_lane.frames])
        self.bits = np.array([len(frame.bits) for frame in run_lane.frames])
        positions = run_lane.pair_hook.positions
        self.clipped = np.array([p is not None and bool(stream.clipped[p:p + N_FFT].any())
                                 for _, _, p in positions])
        self.clipped_samples = int(np.count_nonzero(stream.clipped))

    def add_errors(self, result, indent=""):
        result.add(f"{indent}bits compared, errors", f"{self.count.bits}, {self.count.errors}")
        result.add(f"{indent}symbols with errors", int((self.errors > 0).sum()))
        result.add(f"{indent}ADC samples clipped, symbols", f"{self.clipped_samples}, {int(self.clipped.sum())}")
        result.add(f"{indent}frames not matched", self.count.unmatched)
        result.check(self.count.errors == 0 and self.count.bits > 0, "bit errors")
        result.check(self.count.unmatched == 0, "frames without a transmitted match")
        result.check(self.clipped_samples == 0, "ADC clipped")


def tx_offset(index, numbers):
    matched = index >= 0
    return int(np.median(index[matched] - numbers[matched])) if matched.any() else 0


def settle_symbol(snr, start, stop, within=WITHIN_DB):
    """First symbol from start whose 32-symbol mean SNR is within 1 dB of the final mean."""
    final = linear_mean_db(snr[max(start, stop - REFERENCE_SYMBOLS):stop])
    for s in range(start, stop - AVERAGE_SYMBOLS):
        if linear_mean_db(snr[s:s + AVERAGE_SYMBOLS]) >= final - within:
            return s, final
    return None, final


def linear_mean_db(snr):
    snr = np.asarray(snr, dtype=float)
    if len(snr) == 0 or np.isnan(snr).any():
        return float("nan")
    return float(-10.0 * np.log10(np.mean(10.0 ** (-snr / 10.0))))


def reconverged(run, start, reference_db):
    """First record from start that meets the reconvergence criterion."""
    for s in range(start, len(run.snr) - CLEAN_SYMBOLS):
        mean = linear_mean_db(run.snr[s:s + AVERAGE_SYMBOLS])
        if np.isnan(mean) or mean < reference_db - WITHIN_DB:
            continue
        window = slice(s, s + CLEAN_SYMBOLS)
        counted = run.loaded[window]
        if run.valid[window].all() and (run.errors[window][counted] == 0).all():
            return s
    return None


def commit():
    try:
        return subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def run_case(name, keep_tone_error=False):
    scenario = cases.long_runs()[name]
    start = time.time()
    run_lane = lane.Lane(keep_tone_error=keep_tone_error)
    stream, run_lane = cases.run(scenario, run_lane, track=True)
    return scenario, stream, run_lane, time.time() - start


def window_offset(scenario, run_lane, run, record):
    """Window start less the start of the transmitted symbol body, in samples."""
    position = run_lane.pair_hook.positions[record][2]
    removed = sum(length for start, length in scenario.clock_losses if start <= position)
    body = scenario.delay + N_SYM - N_FFT + N_SYM * run.index[record]
    return round(float(position + removed - body), 1)


# --------------------------------------------------------------------------
# Convergence from reset
# --------------------------------------------------------------------------
def converge():
    result = Result("converge")
    scenario, stream, run_lane, seconds = run_case("converge", keep_tone_error=True)
    run = Analysis(stream, run_lane)
    numbers = np.array([frame.number for frame in run_lane.frames])
    swap = int(np.argmax(run.loaded))

    # measured training SNR per tone against the link figure
    trained = [r.tone_error for r in run_lane.records[swap - 200:swap]]
    measured = 10.0 * np.log10(lane.DECISION_POWER / np.mean(trained, axis=0)[data_tones()])
    link = channel.Channel(link=scenario.link, snr_db=scenario.snr_db, adc_rms=scenario.adc_rms)
    tx = Transmitter([loading.training_table()] * 2, gain_table=loading.training_table())
    figure = link.tone_snr_db(tx.tone_power(0))[data_tones()]
    shortfall = figure - measured

    settled, final = settle_symbol(run.snr, 0, swap)
    result.add("symbols sent, lane records", f"{scenario.symbols}, {len(run_lane.records)}")
    result.add("lane symbol 0 is transmitted symbol", tx_offset(run.index, numbers))
    for at in (0, 50, 100, 200, 300, 400, 500):
        result.add(f"training SNR at lane symbol {at}", f"{run.snr[at]:.2f} dB")
    result.add("training SNR before the swap", f"{final:.2f} dB")
    result.add("within 1 dB of it from lane symbol", settled)
    result.add("link figure less measured SNR, tones below 480",
               f"median {np.median(shortfall[data_tones() < 480]):.2f} dB, "
               f"largest {shortfall[data_tones() < 480].max():.2f} dB")
    result.add("link figure less measured SNR, tones from 480",
               f"median {np.median(shortfall[data_tones() >= 480]):.2f} dB")
    result.add("first loaded symbol (lane)", swap)
    result.add("data SNR after the swap", f"{linear_mean_db(run.snr[swap + 200:]):.2f} dB")
    result.add("payload bits per symbol", int(run.bits.max()))
    result.add("valid frames with payload", int((run.valid & run.loaded).sum()))
    run.add_errors(result)
    result.add("run time", f"{seconds:.1f} s")
    result.check(settled is not None and settled <= LIMIT_SYMBOLS, "training did not settle")
    return result


# --------------------------------------------------------------------------
# Loading from the lane's own SNR
# --------------------------------------------------------------------------
def measured():
    """Bring-up as a host would do it, with the loading taken from the training errors.

    The stream is the same as in converge up to the swap, so the errors of
    the first run stand for what the host reads before it writes table 1.
    """
    result = Result("measured")
    scenario, stream, run_lane, seconds = run_case("converge", keep_tone_error=True)
    swap = int(np.argmax(Analysis(stream, run_lane).loaded))
    trained = np.mean([r.tone_error for r in run_lane.records[swap - 200:swap]], axis=0)
    with np.errstate(divide="ignore"):
        snr = 10.0 * np.log10(lane.DECISION_POWER / trained)
    table = loading.gap_table(snr)

    rerun = copy.deepcopy(scenario)
    rerun.tx_tables = (loading.training_table(), table)
    rerun.host = [event for event in rerun.host if event.kind == "mu_shift"]
    rerun.host += cases.load_events(0, 10, 1, table)
    start = time.time()
    stream, run_lane = cases.run(rerun, track=True)
    run = Analysis(stream, run_lane)
    swap = int(np.argmax(run.loaded))
    result.add("payload bits, link figure less 1 dB", loading.payload_bits(cases.design_table()))
    result.add("payload bits, measured SNR", loading.payload_bits(table))
    result.add("data SNR after the swap", f"{linear_mean_db(run.snr[swap + 200:]):.2f} dB")
    result.add("valid frames with payload", int((run.valid & run.loaded).sum()))
    run.add_errors(result)
    result.add("run time", f"{seconds + time.time() - start:.1f} s")
    return result


# --------------------------------------------------------------------------
# Full load
# --------------------------------------------------------------------------
def full_load():
    result = Result("full_load")
    scenario, stream, run_lane, seconds = run_case("full_load")
    run = Analysis(stream, run_lane)
    full = run.valid & run.loaded
    checked = int((full & (run.errors >= 0)).sum())
    result.add("payload bits per symbol", int(run.bits.max()))
    result.add("full-load symbols checked", checked)
    result.add("data SNR", f"{linear_mean_db(run.snr[full][200:]):.2f} dB")
    run.add_errors(result)
    result.add("run time", f"{seconds:.1f} s")
    result.check(checked >= 2000, "fewer than 2,000 full-load symbols")
    return result


# --------------------------------------------------------------------------
# Table swaps
# --------------------------------------------------------------------------
def swap():
    result = Result("swap")
    scenario, stream, run_lane, seconds = run_case("swap")
    run = Analysis(stream, run_lane)
    tables = np.array([frame.table for frame in run_lane.frames])
    ready = np.array([bool(frame.flags & 0x08) for frame in run_lane.frames])
    changes = [(int(i), int(tables[i - 1]), int(tables[i])) for i in np.flatnonzero(np.diff(tables)) + 1]
    not_ready = int((~ready).sum())
    sent = np.asarray(stream.tx_tables)
    wrong = int(sum(1 for i, frame in zip(run.index, run_lane.frames)
                    if i >= 0 and frame.table != sent[i]))
    result.add("table changes (lane symbol, from, to)", changes)
    result.add("symbols naming a table not ready", not_ready)
    result.add("valid frames with payload", int((run.valid & run.loaded).sum()))
    result.add("frames decoded with another table than sent", wrong)
    run.add_errors(result)
    result.add("run time", f"{seconds:.1f} s")
    directions = {(a, b) for _, a, b in changes}
    result.check({(0, 1), (1, 0)} <= directions, "swaps not seen both ways")
    result.check(not_ready > 0 and not run.valid[~ready].any(), "not-ready symbols missing or valid")
    result.check(wrong == 0, "frames decoded with another table than sent")
    return result


# --------------------------------------------------------------------------
# Reconvergence after clock loss and dropout
# --------------------------------------------------------------------------
def reconverge():
    result = Result("reconverge")
    scenario, stream, run_lane, seconds = run_case("reconverge")
    run = Analysis(stream, run_lane)

    events = [("ADC clock loss", start, start + length) for start, length in scenario.clock_losses]
    events += [(f"signal dropout ({kind})", start, start + length)
               for start, length, kind in scenario.dropouts]
    events.sort(key=lambda e: e[1])

    for label, start, stop in events:
        begin_symbol = (start - scenario.delay) / N_SYM
        end_symbol = (stop - scenario.delay) / N_SYM
        before = np.flatnonzero((run.index >= 0) & (run.index < begin_symbol - 10))
        reference = linear_mean_db(run.snr[before[-REFERENCE_SYMBOLS:]])
        after = np.flatnonzero(run.index > end_symbol)
        first = int(after[0]) if len(after) else None
        found = None if first is None else reconverged(run, first, reference)
        taken = None if found is None else int(run.index[found] - np.ceil(end_symbol))
        result.add(label, f"{stop - start} sample times from sample {start}")
        result.add("  SNR before", f"{reference:.2f} dB")
        result.add("  first valid symbol after, transmitted", None if first is None else int(run.index[first]))
        if first is not None:
            result.add("  SNR over the 32 symbols from it", f"{linear_mean_db(run.snr[first:first + 32]):.2f} dB")
            result.add("  window against the symbol, before and after",
                       (window_offset(scenario, run_lane, run, before[-1]),
                        window_offset(scenario, run_lane, run, first)))
        result.add("  reconverged at transmitted symbol", None if found is None else int(run.index[found]))
        result.add("  symbols from the end of the event", taken)
        result.check(taken is not None and taken <= LIMIT_SYMBOLS,
                     f"{label}: not reconverged within {LIMIT_SYMBOLS} symbols")

    held = [r for r in run_lane.records if not r.tag.lock and r.adapted]
    result.add("out-of-lock symbols that adapted a tap", len(held))
    result.add("acquisitions (segment, epoch)", sorted({(f.segment, f.epoch) for f in run_lane.frames}))
    run.add_errors(result)
    result.add("run time", f"{seconds:.1f} s")
    result.check(not held, "a tap adapted on an out-of-lock symbol")
    return result


# --------------------------------------------------------------------------
# Sampling-frequency offset
# --------------------------------------------------------------------------
def sfo():
    result = Result("sfo")
    for name in ("sfo_plus", "sfo_minus"):
        scenario, stream, run_lane, seconds = run_case(name)
        run = Analysis(stream, run_lane)
        positions = run_lane.pair_hook.positions
        locked_from = next(i for i, r in enumerate(run_lane.records) if r.tag.lock)
        lost = sum(1 for r in run_lane.records[locked_from:] if not r.tag.lock)
        epochs = sorted({(f.segment, f.epoch) for f in run_lane.frames})
        later, earlier = lane.word_crossings(positions)
        held = [r.fit_ok == 0 for r in run_lane.records[locked_from:]]
        loaded = run.valid & run.loaded & ~np.isnan(run.snr)
        result.add(f"{scenario.sfo_ppm:+.0f} ppm, lane symbols", len(run_lane.records))
        result.add("  word crossings (later, earlier)", (later, earlier))
        result.add("  window field first, last", (positions[0][1].window, positions[-1][1].window))
        result.add("  symbols out of lock after first lock", lost)
        result.add("  symbols with the pilot fit refused", int(sum(held)))
        result.add("  acquisitions", len(epochs))
        result.add("  data SNR", f"{linear_mean_db(run.snr[loaded][200:]):.2f} dB")
        run.add_errors(result, "  ")
        result.add("  run time", f"{seconds:.1f} s")
        wrapped = later if scenario.sfo_ppm > 0 else earlier
        result.check(wrapped > 0, f"{name}: alignment shifter did not wrap")
        result.check(lost == 0 and len(epochs) == 1, f"{name}: lock lost")
    return result


# --------------------------------------------------------------------------
# Snapshot replay
# --------------------------------------------------------------------------
class Snapshot:
    """Raw samples and tone-domain state at the first pair after a lane symbol."""

    def __init__(self, samples, after):
        self.samples = samples
        self.after = after
        self.state = None
        self.start = None
        self.locate = lane.WindowTracker(samples)
        self.positions = []

    def __call__(self, run_lane, tag_a, tag_b, a, b):
        self.locate(run_lane, tag_a, tag_b, a, b)
        if self.state is None and tag_a.number >= self.after and tag_a.lock and tag_b.lock:
            self.state = copy.deepcopy((run_lane.pilot, run_lane.engine, run_lane.table_ready,
                                        run_lane.mu_shift, run_lane.freeze, run_lane.events))
            self.start = self.locate.positions[-2][2]
            self.first_record = len(run_lane.records)


def replay(snapshot, tags):
    """Runs the tone domain again from the snapshot and the recorded tags alone."""
    raw = snapshot.samples[snapshot.start:snapshot.start + SNAPSHOT_SAMPLES]
    replay_lane = lane.Lane()
    (replay_lane.pilot, replay_lane.engine, replay_lane.table_ready,
     replay_lane.mu_shift, replay_lane.freeze, replay_lane.events) = copy.deepcopy(snapshot.state)
    starts = [0]
    for tag in tags[1:]:
        starts.append(starts[-1] + N_SYM + tag.slip)
    for pair in range(SNAPSHOT_PAIRS):
        tag_a, tag_b = tags[2 * pair], tags[2 * pair + 1]
        a = raw[starts[2 * pair]:starts[2 * pair] + N_FFT]
        b = raw[starts[2 * pair + 1]:starts[2 * pair + 1] + N_FFT]
        replay_lane._pair(Tag.unpack(tag_a.pack()), Tag.unpack(tag_b.pack()), a, b)
    return replay_lane, starts


def snapshot():
    result = Result("snapshot")
    scenario = cases.long_runs()["snapshot"]
    stream = cases.build(scenario)
    run_lane = lane.Lane()
    taker = Snapshot(stream.samples, cases.SAMPLE_RUN)
    run_lane.pair_hook = taker
    run_lane.run(stream.words, stream.sample_events, scenario.host)

    first = taker.first_record
    tags = [r.tag for r in run_lane.records[first:first + 2 * SNAPSHOT_PAIRS + 1]]
    replay_lane, starts = replay(taker, tags)
    live = run_lane.frames[first:first + 2 * SNAPSHOT_PAIRS]
    same = [a.link == b.link for a, b in zip(live, replay_lane.frames)]
    slips = [t.slip for t in tags if t.slip]
    result.add("snapshot start, sample", taker.start)
    result.add("snapshot start, word and lane", (taker.start // WORD_SAMPLES, taker.start % WORD_SAMPLES))
    result.add("first symbol (tag number)", tags[0].number)
    result.add("slips inside the snapshot", slips)
    result.add("last window ends at snapshot sample", starts[-1] + N_FFT)
    result.add("pairs replayed", SNAPSHOT_PAIRS)
    result.add("frames identical to the live lane", f"{sum(same)} of {len(same)}")
    result.add("samples taken from", "the capture of the lane model, not the snapshot unit")
    result.check(len(same) == 2 * SNAPSHOT_PAIRS and all(same), "replayed frames differ")
    result.check(starts[-1] + N_FFT <= SNAPSHOT_SAMPLES, "31 windows do not fit the snapshot")
    result.check(bool(slips), "no slip inside the snapshot")
    return result


# --------------------------------------------------------------------------
# Received level against the ADC range
# --------------------------------------------------------------------------
ADC_LIMIT = 127.5


def level():
    """Largest symbol peak over the RMS in every long run, and the level it allows."""
    result = Result("level")
    worst = 0.0
    for name, scenario in cases.long_runs().items():
        stream = cases.build(scenario)
        start = int(scenario.delay)
        count = (len(stream.analog) - start) // N_SYM
        blocks = np.abs(stream.analog[start:start + count * N_SYM]).reshape(count, N_SYM)
        crest = blocks.max(axis=1) / scenario.adc_rms
        worst = max(worst, float(crest.max()))
        result.add(f"{name}, symbols, peak over RMS median, 99.9 %, largest",
                   f"{count}, {np.median(crest):.2f}, {np.percentile(crest, 99.9):.2f}, "
                   f"{crest.max():.2f} at symbol {int(crest.argmax())}")

    allowed = ADC_LIMIT / worst
    result.add("largest peak over RMS, every run", f"{worst:.2f}")
    result.add("largest level without clipping", f"{allowed:.2f} ADC steps RMS")
    result.add("level set", f"{cases.ADC_RMS:.2f} ADC steps RMS")
    result.check(cases.ADC_RMS <= allowed, "level set would clip")

    # quantization SNR against six bits on the full-load link
    full = cases.long_runs()["full_load"]
    tx = Transmitter([loading.training_table(), loading.full_table()], gain_table=loading.training_table())
    quantization = 10.0 * np.log10(12.0 * cases.ADC_RMS ** 2)
    needed = loading.GAP_DB + 10.0 * np.log10(2 ** loading.MAX_BITS - 1)
    link = channel.Channel(link=full.link, snr_db=full.snr_db, adc_rms=cases.ADC_RMS)
    tone = link.tone_snr_db(tx.tone_power(1))[data_tones()]
    result.add("quantization SNR at the level set", f"{quantization:.2f} dB")
    result.add("full-load link figure, data tones", f"{tone.min():.2f} to {tone.max():.2f} dB")
    result.add("six bits need at the gap", f"{needed:.2f} dB, {tone.min() - needed:.2f} dB in hand")
    result.check(tone.min() >= needed, "full-load link figure below six bits")
    return result


FIGURES = {
    "level":      level,
    "converge":   converge,
    "measured":   measured,
    "full_load":  full_load,
    "swap":       swap,
    "reconverge": reconverge,
    "sfo":        sfo,
    "snapshot":   snapshot,
}


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", nargs="*", help=f"any of {', '.join(FIGURES)}, all by default")
    args = parser.parse_args(argv)
    unknown = [name for name in args.figures if name not in FIGURES]
    if unknown:
        parser.error(f"unknown figure {', '.join(unknown)}")
    failed = 0
    for name in args.figures or list(FIGURES):
        result = FIGURES[name]()
        print(f"== {name}  commit {commit()}")
        print(result.text())
        print()
        failed += bool(result.failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
