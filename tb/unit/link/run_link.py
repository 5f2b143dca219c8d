#!/usr/bin/env python3
# ==========================================================================
# run_link.py  Link unit cases against the model
# ==========================================================================

import argparse
import shlex
import subprocess
import sys
from pathlib import Path
from types import SimpleNamespace

import numpy as np

from dmt import demap, framer
from dmt.params import COLUMNS, Tag, data_tones, is_pilot

DATA_TONES = data_tones()
LATENCY_BOUND = 1300
COVERAGE_FLOOR = 90.0


# --------------------------------------------------------------------------
# Symbols
# --------------------------------------------------------------------------
def random_load(rng):
    return rng.integers(0, 7, 512)


def full_load(rng):
    return np.full(512, 6)


def light_load(rng):
    return np.where(rng.random(512) < 0.08, rng.integers(1, 3, 512), 0)


def zero_load(rng):
    return np.zeros(512, dtype=np.int64)


def make_symbol(rng, number, load, gap):
    bits = np.zeros(512, dtype=np.int64)
    bits[DATA_TONES] = load(rng)[DATA_TONES]
    width_i = (bits + 1) // 2
    width_q = bits // 2
    li = rng.integers(0, 1 << 16, 512) % (1 << width_i)
    lq = rng.integers(0, 1 << 16, 512) % (1 << width_q)
    decisions = SimpleNamespace(bits=bits, li=li, lq=lq)
    tag = Tag(number=number, window=int(rng.integers(0, 1024)), epoch=int(rng.integers(0, 16)),
              slip=int(rng.choice([0, 1, -1])), second=number & 1,
              lock=int(rng.random() > 0.1))
    return {
        "number": number,
        "tag": tag,
        "epoch": tag.epoch,
        "lock": tag.lock,
        "table": int(rng.integers(0, 2)),
        "ready": int(rng.random() > 0.1),
        "gap": gap,
        "decisions": decisions,
        "words": demap.pack(demap.demap(decisions)),
    }


def column_words(rng, decisions):
    """60-bit decision words per column, lane i in bits 10i+9 to 10i."""
    columns = []
    for c in range(COLUMNS):
        value = 0
        for lane in range(6):
            k = 6 * c + lane
            b = int(decisions.bits[k]) if k < 512 else 0
            if 1 <= k <= 511 and not is_pilot(k) and b > 0:
                field = 1 << 9 | b << 6 | int(decisions.li[k]) << 3 | int(decisions.lq[k])
            else:
                field = int(rng.integers(0, 512))
            value |= field << (10 * lane)
        columns.append(value)
    return columns


def write_stimulus(path, rng, symbols):
    with open(path, "w") as handle:
        for symbol in symbols:
            handle.write(f"P {symbol['gap']} {symbol['tag'].pack():x} "
                         f"{symbol['table']} {symbol['ready']}\n")
            for value in column_words(rng, symbol["decisions"]):
                handle.write(f"{value:015x}\n")
        handle.write("E\n")


def pair_gaps(count, first=10):
    """Passes 86 and 112 tone cycles apart, as the lanes deliver them."""
    return [first if i == 0 else (0 if i % 2 else 26) for i in range(count)]


# --------------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------------
CASES = {
    "random":     dict(load=random_load, count=24, scenario="plain"),
    "full_burst": dict(load=full_load, count=16, scenario="plain", burst=True),
    "full_pairs": dict(load=full_load, count=12, scenario="plain"),
    "light":      dict(load=light_load, count=16, scenario="plain"),
    "zero":       dict(load=zero_load, count=8, scenario="plain"),
    "lock_frame": dict(load=full_load, count=16, scenario="lock_frame"),
    "lock_gap":   dict(load=light_load, count=16, scenario="lock_gap"),
    "clock_stop": dict(load=random_load, count=24, scenario="clock_stop"),
    "clock_slow": dict(load=random_load, count=24, scenario="clock_slow"),
    "clock_near": dict(load=random_load, count=24, scenario="clock_near"),
    "quiet":      dict(load=random_load, count=10, scenario="plain", quiet_at=5),
    "lock_sweep": dict(load=full_load, count=40, scenario="lock_sweep"),
    "tone_reset": dict(load=full_load, count=14, scenario="tone_reset"),
    "link_reset": dict(load=random_load, count=30, scenario="link_reset"),
    "pause":      dict(load=random_load, count=16, scenario="pause"),
}


def build_case(name, seed):
    setup = CASES[name]
    rng = np.random.default_rng(seed)
    count = setup["count"]
    gaps = [0] * count if setup.get("burst") else pair_gaps(count)
    if "quiet_at" in setup:
        gaps[setup["quiet_at"]] = 1000
    first = int(rng.integers(0, 1 << 32))
    symbols = [make_symbol(rng, (first + i) & 0xFFFFFFFF, setup["load"], gaps[i])
               for i in range(count)]
    return setup, rng, symbols


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
def read_capture(path):
    """Link words as segments of (codes, words, times), split at link resets."""
    segments = [([], [], [])]
    for line in Path(path).read_text().split("\n"):
        fields = line.split()
        if not fields:
            continue
        if len(fields) == 2 and fields[1] == "R":
            segments.append(([], [], []))
        elif len(fields) == 3:
            segments[-1][0].append(int(fields[1], 16))
            segments[-1][1].append(int(fields[2], 16))
            segments[-1][2].append(int(fields[0]))
        else:
            raise ValueError(f"{path}: unparsed line {line!r}")
    return segments


def read_events(path):
    events = []
    for line in Path(path).read_text().split("\n"):
        if line.strip():
            fields = line.split()
            events.append((int(fields[0]), fields[1], [int(f) for f in fields[2:]]))
    return events


def check_case(name, setup, symbols, capture, events):
    errors = []
    events = read_events(events)
    scenario = setup["scenario"]
    segments = read_capture(capture)
    if len(segments) != 1 + sum(e[1] == "link_reset" for e in events):
        return [f"{len(segments)} link segments"], {}
    frames = []
    offset = 0
    for index, (codes, words, times) in enumerate(segments):
        try:
            found = framer.parse_link(codes, words)
        except ValueError as error:
            return [f"link stream: {error}"], {}
        # A link reset may cut the frame in flight, and only that one.
        if index < len(segments) - 1 and found and found[-1]["errors"] == ["frame cut at end"]:
            found.pop()
        for frame in found:
            frame["end_time"] = times[frame["start"] + len(frame["items"]) - 1]
            frame["start"] += offset
            frame["segment"] = index
        offset += len(codes) + 100000
        frames += found
    for frame in frames:
        if frame["errors"]:
            errors.append(f"frame at word {frame['start']}: {', '.join(frame['errors'])}")
    if errors:
        return errors, {}

    data = [f for f in frames if f["type"] == framer.TYPE_DATA]
    empty = [f for f in frames if f["type"] == framer.TYPE_EMPTY]
    numbers = [s["number"] for s in symbols]
    seen = [f["number"] for f in data]
    lost = set(range(len(numbers)))
    position = 0
    for number in seen:
        if number not in numbers[position:]:
            return [f"data frame for symbol {number} out of order or unknown"], {}
        position = numbers.index(number, position) + 1
        lost.discard(position - 1)
    allowed = set()
    for name, reach in (("tone_reset", (-2, 0)), ("link_reset", (-3, 1))):
        for event in events:
            if event[1] == name:
                allowed |= set(range(event[2][0] + reach[0], event[2][0] + reach[1] + 1))
    if not lost <= allowed:
        errors.append(f"symbols {sorted(lost - allowed)} never framed")
    if scenario == "tone_reset" and not lost:
        errors.append("the pass cut by the reset was framed")

    # bit-exact against the model
    last_number, last_epoch, segment = 0, 0, 0
    by_number = {s["number"]: s for s in symbols}
    for frame in frames:
        if frame["segment"] != segment:
            last_number, last_epoch, segment = 0, 0, frame["segment"]
        if frame["type"] == framer.TYPE_DATA:
            symbol = by_number[frame["number"]]
            cut = len(frame["payload"]) if frame["truncated"] else None
            model = framer.data_frame(symbol["number"], symbol["epoch"], symbol["table"],
                                      symbol["ready"], symbol["lock"], symbol["words"],
                                      sym_lock=frame["sym_lock"],
                                      adc_clock=frame["adc_clock"], truncate_at=cut)
            last_number, last_epoch = symbol["number"], symbol["epoch"]
        else:
            model = framer.empty_frame(last_number, last_epoch, sym_lock=frame["sym_lock"],
                                       adc_clock=frame["adc_clock"])
        if frame["items"] != model:
            errors.append(f"frame at word {frame['start']} differs from the model")

    # traffic after the first data frame
    first, last = data[0]["start"], data[-1]["start"]
    later = [f for f in frames if first < f["start"] < last]
    truncated = [f for f in frames if f.get("truncated")]
    live_low = [f for f in later if not (f["sym_lock"] and f["adc_clock"])]
    empty_later = [f for f in empty if first < f["start"] < last]
    marks = [e for e in events if e[1].startswith("mark_")]

    if scenario == "pause" and sum(e[1] == "pause" for e in events) != 3:
        errors.append("the three start-up pauses did not all run")
    if scenario in ("plain", "pause"):
        if live_low:
            errors.append(f"{len(live_low)} frames with a live flag low")
        if truncated:
            errors.append(f"{len(truncated)} truncated frames")
        if "quiet_at" in setup:
            errors += check_quiet(frames, empty_later)
        elif empty_later:
            errors.append(f"{len(empty_later)} empty frames in steady traffic")
    elif scenario == "lock_sweep":
        if len(truncated) < 8:
            errors.append(f"only {len(truncated)} truncated frames in the sweep")
        if len(marks) < 16:
            errors.append(f"only {len(marks)} falls timed at the pins")
    elif scenario == "lock_frame":
        if len(truncated) != 1:
            errors.append(f"{len(truncated)} truncated frames, expected 1")
        elif truncated[0]["sym_lock"]:
            errors.append("truncated frame shows symbol lock")
    elif scenario == "lock_gap":
        if truncated:
            errors.append(f"{len(truncated)} truncated frames, expected none")
        if not any(not f["sym_lock"] for f in empty_later):
            errors.append("no empty frame marked the loss")
    elif scenario.startswith("clock"):
        if not any(not f["adc_clock"] for f in later):
            errors.append("no frame shows the ADC clock lost")
        if len(truncated) > 1:
            errors.append(f"{len(truncated)} truncated frames")
        if not data[-1]["valid"] and data[-1]["tag_lock"] and data[-1]["table_ready"]:
            errors.append("last frame still invalid after the clock returned")
        names = [e[1] for e in events]
        if "clock_lost" not in names or "clock_good" not in names:
            errors.append("monitor did not report loss and return")
    elif scenario == "tone_reset":
        if live_low:
            errors.append(f"{len(live_low)} frames with a live flag low")
        if len(truncated) > 1 or (truncated and truncated[0]["valid"]):
            errors.append("more than one truncated frame, or a valid one")
        if "tone_reset_end" not in [e[1] for e in events]:
            errors.append("tone reset did not end")
    elif scenario == "link_reset":
        if truncated:
            errors.append(f"{len(truncated)} truncated frames")
        if not data[-1]["adc_clock"]:
            errors.append("ADC clock flag not back after the link reset")
    if scenario in ("lock_frame", "lock_gap") or scenario.startswith("clock"):
        if not marks:
            errors.append("no invalid mark was timed at the pins")

    # pass end to the last word of its frame at the pins
    pass_end = {e[2][0]: e[0] for e in events if e[1] == "pass_end"}
    latency = [f["end_time"] - pass_end[numbers.index(f["number"])] for f in data]
    if max(latency) > LATENCY_BOUND:
        errors.append(f"frame left the pins {max(latency)} ns after dec_end")

    figures = {
        "latency": max(latency),
        "frames": len(frames), "data": len(data), "empty": len(empty),
        "truncated": len(truncated), "lost": sorted(lost),
        "marks": [e[2][0] for e in marks],
        "clock_lost": [e[2][0] for e in events if e[1] == "clock_lost"],
        "good": [e[2][0] for e in events if e[1] == "clock_good"],
    }
    return errors, figures


def check_quiet(frames, empty_later):
    errors = []
    if len(empty_later) < 3:
        return [f"{len(empty_later)} empty frames in the quiet period, expected at least 3"]
    before = [f for f in frames if f["type"] == framer.TYPE_DATA
              and f["start"] < empty_later[0]["start"]][-1]
    first_gap = empty_later[0]["start"] - before["start"]
    if not 264 <= first_gap <= 272:
        errors.append(f"first empty frame {first_gap} cycles after the last symbol")
    steps = {b["start"] - a["start"] for a, b in zip(empty_later, empty_later[1:])}
    if steps != {132}:
        errors.append(f"empty frames spaced {sorted(steps)} cycles, expected 132")
    return errors


# --------------------------------------------------------------------------
# Line coverage of the RTL
# --------------------------------------------------------------------------
def line_coverage(directory):
    info = Path(directory) / "all.info"
    subprocess.run(["verilator_coverage", "--write-info", str(info)]
                   + sorted(str(path) for path in Path(directory).glob("*.dat")),
                   check=True, capture_output=True)
    counts = {}
    source = None
    for line in info.read_text().split("\n"):
        if line.startswith("SF:"):
            source = line[3:]
        elif line.startswith("DA:") and source.startswith("rtl/"):
            number, hits = line[3:].split(",")[:2]
            key = (source, int(number))
            counts[key] = max(counts.get(key, 0), int(hits))
    if not counts:
        raise ValueError(f"{info}: no RTL lines")
    for source in sorted({key[0] for key in counts}):
        lines = [hits for key, hits in counts.items() if key[0] == source]
        covered = sum(hits > 0 for hits in lines)
        print(f"     {source:32s} {covered:4d} / {len(lines):4d}")
    covered = sum(hits > 0 for hits in counts.values())
    return 100.0 * covered / len(counts), covered, len(counts)


# --------------------------------------------------------------------------
# Runner
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--coverage", help="directory for per-case line coverage")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    names = args.cases or list(CASES)
    passed = failed = 0
    for index, name in enumerate(names):
        setup, rng, symbols = build_case(name, args.seed * 1000 + index)
        stim = work / f"{name}.stim"
        capture = work / f"{name}.capture"
        events = work / f"{name}.events"
        write_stimulus(stim, rng, symbols)
        summary = ""
        try:
            extra = []
            if args.coverage:
                extra = [f"+verilator+coverage+file+{Path(args.coverage) / name}.dat"]
            run = subprocess.run(shlex.split(args.sim) + extra + [f"+stim={stim}", f"+capture={capture}",
                                  f"+events={events}", f"+scenario={setup['scenario']}"],
                                 capture_output=True, text=True, timeout=120)
            (work / f"{name}.log").write_text(run.stdout + run.stderr)
            errors = [line for line in run.stdout.split("\n") if line.startswith("ERROR")]
            if run.returncode != 0 and not errors:
                errors.append(f"simulator exit {run.returncode}")
            if "PASS" not in run.stdout.split("\n"):
                errors.append("simulator did not report PASS")
            figures = {}
            if not errors:
                errors, figures = check_case(name, setup, symbols, capture, events)
            summary = " ".join(line for line in run.stdout.split("\n")
                               if line.startswith(("passes", "frames")))
        except (subprocess.TimeoutExpired, OSError, ValueError) as error:
            errors, figures = [f"run failed: {error}"], {}
        if errors:
            failed += 1
            print(f"FAIL {name}")
            for error in errors[:10]:
                print(f"     {error}")
        else:
            passed += 1
            print(f"PASS {name}  {figures}  {summary}")
    if args.coverage:
        try:
            percent, covered, total = line_coverage(args.coverage)
            print(f"RTL line coverage {covered} / {total} ({percent:.1f} %)")
            ok = percent >= COVERAGE_FLOOR
        except (subprocess.CalledProcessError, OSError, ValueError) as error:
            print(f"coverage failed: {error}")
            ok = False
        if ok:
            passed += 1
        else:
            failed += 1
            print(f"FAIL coverage below {COVERAGE_FLOOR} %")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
