#!/usr/bin/env python3
# ==========================================================================
# lock_tests.py  Lock tests over low-pass channels, dropouts and switches
# ==========================================================================

import argparse
import sys
import time
from dataclasses import dataclass
from pathlib import Path

import numpy as np

# Appended, so that PYTHONPATH can point the runs at another model
sys.path.append(str(Path(__file__).resolve().parents[1]))

import dmt                                      # noqa: E402
from dmt import cases, channel, framer, lane, loading, sync   # noqa: E402
from dmt.params import N_SYM, WORD_SAMPLES     # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))
import model_runs                               # noqa: E402

# --------------------------------------------------------------------------
# Low-pass channels
# --------------------------------------------------------------------------
CHANNELS = {
    "one pole 0.5, 8 taps":  tuple(0.5 ** np.arange(8)),
    "one pole 0.7, 12 taps": tuple(0.7 ** np.arange(12)),
}
OFFSETS = (-50.0, 50.0)

# White noise 20 dB below a signal of 15.4 steps RMS at the converter, one
# bit on the tones that the bring-up loads
LOWPASS_SNR = 20.0
LOWPASS_RMS = 15.4
TRAIN_UNTIL = 30

# Symbols tracked after each lock, and the words held in each reset. A
# round ends with a sample-domain reset, so the learned frequency starts
# from zero every round.
ROUND_SYMBOLS = (260, 320)
ACQUIRE       = 12
RESET_WORDS   = 40

# --------------------------------------------------------------------------
# Dropouts
# --------------------------------------------------------------------------
DROPOUTS      = 12
DROPOUT_FIRST = 80
DROPOUT_GAP   = (24, 32)
DROPOUT_SPAN  = (N_SYM, 2 * N_SYM)
AFTER_LAST    = 30


# --------------------------------------------------------------------------
# Acquisitions from a reset
# --------------------------------------------------------------------------
# Every data tone at one bit. A round ends with a reset once AFTER_LOCK
# symbols of its lock have been decided, and the reset is held for a
# random part of a symbol more than RESET_WORDS, so that every search
# starts at its own phase. A round without AFTER_LOCK symbols ROUND_LIMIT
# symbols after its reset fails. The stream allows ROUND_SPAN symbols a
# round, room for a few repeated searches.
ACQUIRE_ROUNDS  = 16
AFTER_LOCK      = 24
ROUND_LIMIT     = 72
ROUND_SPAN      = 48
ACQUIRE_BACKOFF = 8
PUSH_WORDS      = 16

# --------------------------------------------------------------------------
# Change from the bring-up table to data
# --------------------------------------------------------------------------
# The transmitter names table 1 from symbol SWITCH_AT on, about 40 symbols
# after the lock. No noise is added, so only the converter's rounding is
# left. TRAINED_LEAST and SWITCH_LEAST frames on either side of the switch
# show that the lane held its lock across it.
SWITCH_AT      = 50
SWITCH_LOAD    = 20
SWITCH_AFTER   = 64
TRAINED_LEAST  = 24
SWITCH_LEAST   = 40
SWITCH_RMS     = 12.0
SWITCH_BACKOFF = 8
HIGH_BACKOFFS  = (26, 27, 28, 29, 30, 31)
HIGH_OFFSETS   = (-50.0, 0.0, 50.0)

# --------------------------------------------------------------------------
# Ordered PRBS stretch over the low-pass channels
# --------------------------------------------------------------------------
# One bit on the lower 70 % of the data tones at 10.5 steps RMS and min_energy
# 16. The payload reaches the ordered stretch of the PRBS near bit
# STRETCH_BIT. Three resets each start the sync at a phase of STRETCH_PHASE
# words past a symbol start: the second STRETCH_LEAD symbols ahead of the
# stretch, the first STRETCH_GAP symbols before that and the last
# STRETCH_AFTER symbols past the stretch, and STRETCH_TAIL symbols follow
# the last.
STRETCH_CHANNELS = {
    "one pole 0.7, 12 taps": tuple(0.7 ** np.arange(12)),
    "bench, 4 taps":         (0.15, 0.5, 0.25, 0.1),
}
STRETCH_RMS    = 10.5
STRETCH_ENERGY = 16
STRETCH_BIT    = 262_000
STRETCH_LEAD   = (150, 240)
STRETCH_GAP    = (270, 300)
STRETCH_AFTER  = (40, 80)
STRETCH_PHASE  = (12, 120)
STRETCH_TAIL   = 260
STRETCH_SEEDS  = range(2000, 2008)

# Release 2.4 failed symbols 2 to 4 after the lock of the second reset of
# seed 4 at every phase from 12 to 120 words, with two lock losses.
STRETCH_KNOWN  = [("one pole 0.7, 12 taps", 50.0, 4, 226, phase) for phase in (12, 36, 60, 84, 108)]

# --------------------------------------------------------------------------
# Acquisition from short resets at 10 dB
# --------------------------------------------------------------------------
# 1 to 6 bits a tone over the ideal channel at 16 steps RMS, the sync's
# reset settings. SHORT_RESETS resets of the sample domain, SHORT_SPACING
# words apart, are each held for 10 to 60 words (0.1 to 0.6 us), and
# SHORT_LEAST of them must lock within SHORT_LIMIT words of the clear.
SHORT_SNR     = 10.0
SHORT_RMS     = 16.0
SHORT_HOLD    = (10, 60)
SHORT_LIMIT   = 12_000
SHORT_LEAST   = 7
SHORT_SEEDS   = range(2100, 2108)

# --------------------------------------------------------------------------
# Peaky symbols of the ordered stretch
# --------------------------------------------------------------------------
# The streams of cases.peaky_scenario, at a level drawn from PEAKY_LEVEL.
# RESET.sample is pulsed for 10 to 60 words, and the lane runs a fixed
# count of symbols after each lock before the next pulse. The first pulse
# comes PEAKY_LEAD symbols ahead of the stretch, so the runs after the
# later pulses pass through it. The stream allows PEAKY_SPAN symbols a
# segment beyond that count, room for the acquisition and one repeated
# search.
#
# The long form keeps the channel throughout and pulses 3 times with 260
# symbols after each lock. The short form brings the lane up over the same
# link without the channel taps, switches the taps and the noise on at its
# first pulse and pulses 16 times with 24 symbols after each lock.
PEAKY_CHANNELS = {
    "one pole 0.7, 12 taps": tuple(0.7 ** np.arange(12)),
    "one pole 0.5, 8 taps":  tuple(0.5 ** np.arange(8)),
    "bench, 4 taps":         (0.15, 0.5, 0.25, 0.1),
}
PEAKY_LEVEL = (14.4, 15.0)
PEAKY_HOLD  = (10, 60)
PEAKY_PHASE = (12, 120)
PEAKY_FORMS = {"long": (3, 260), "short": (16, 24)}
PEAKY_LEAD  = {"long": (520, 700), "short": (140, 530)}
PEAKY_SPAN  = 16

# Seeds of each channel and form in the full set, each run at both offsets
PEAKY_SEEDS = {
    ("one pole 0.7, 12 taps", "long"):  range(3000, 3100),
    ("one pole 0.7, 12 taps", "short"): range(3100, 3200),
    ("one pole 0.5, 8 taps", "long"):   range(3200, 3206),
    ("one pole 0.5, 8 taps", "short"):  range(3300, 3306),
    ("bench, 4 taps", "long"):          range(3400, 3406),
    ("bench, 4 taps", "short"):         range(3500, 3506),
}

# Release 2.5 failed the confirmation after the third reset of seed 4010 at
# a lead of 545 symbols at both offsets, at every hold of 10 to 60 words.
PEAKY_KNOWN = [("one pole 0.7, 12 taps", ppm, "long", 4010, 545) for ppm in OFFSETS]

# --------------------------------------------------------------------------
# Runs of the full set that CI repeats
# --------------------------------------------------------------------------
# Release 2.2 failed every one of these but the acquisitions of seed 1320.
CI_ACQUISITIONS = (1306, 1320, 1357, 1375)
CI_SWITCHES = (
    "one pole 0.5, 8 taps, full load, backoff 8, +50 ppm, delay 1604.13",
    "one pole 0.7, 12 taps, full load, backoff 8, -50 ppm, delay 1083.65",
    "one pole 0.7, 12 taps, full load, backoff 8, +50 ppm, delay 1106.89",
    "ideal, full load, backoff 27, -50 ppm, delay 1637.25",
    "ideal, full load, backoff 29, +50 ppm, delay 1911.75",
    "ideal, full load, backoff 31, +50 ppm, delay 1774.50",
)
# Release 2.4 failed the stretch run of seed 4 and both short-reset runs.
CI_STRETCHES = ("one pole 0.7, 12 taps +50 ppm seed 4, lead 226, phase 60",)
CI_SHORT     = (2100, 2101)
# Release 2.5 failed both top-level peaky cases and the known run at +50 ppm.
CI_PEAKY     = ("lowpass_peaky_late", "lowpass_peaky_early",
                "one pole 0.7, 12 taps +50 ppm long seed 4010, lead 545")


def wide_link(taps=None):
    return channel.Link(tx_bandwidth=2e9, rx_bandwidth=2e9, taps=taps)


def switch_tables():
    return {"full load": loading.full_table(), "sparse 1 bit": cases.sparse_table(1)}


# --------------------------------------------------------------------------
# Scenarios
# --------------------------------------------------------------------------
def lowpass(name, ppm, rounds, seed):
    """Rounds of traffic over one low-pass channel, a reset after each."""
    rng = np.random.default_rng(seed)
    table = cases.sparse_table(1)
    delay = 1000.0 + rng.uniform(0.0, N_SYM)
    word = int(delay) // WORD_SAMPLES
    resets = []
    for _ in range(rounds):
        word += (ACQUIRE + int(rng.integers(*ROUND_SYMBOLS, endpoint=True))) * N_SYM // WORD_SAMPLES
        resets.append((word, RESET_WORDS))
        word += RESET_WORDS + cases.RESTART_WORDS
    symbols = (word * WORD_SAMPLES) // N_SYM
    return cases.Scenario(
        f"{name} {ppm:+3.0f} ppm seed {seed}", symbols, snr_db=LOWPASS_SNR, sfo_ppm=ppm, delay=delay,
        adc_rms=LOWPASS_RMS, seed=seed, link=wide_link(CHANNELS[name]),
        tx_tables=(loading.training_table(), table), tx_steps=[(TRAIN_UNTIL, 1, None)],
        host=cases.bring_up(table, start=2, fast=3), resets=resets[:-1])


def dropouts(seed):
    """Dark input for one to two symbols at random phases, twelve times."""
    rng = np.random.default_rng(seed)
    table = cases.mixed_table()
    delay = 1500.0
    holes = []
    symbol = DROPOUT_FIRST
    for _ in range(DROPOUTS):
        start = int(delay) + symbol * N_SYM + int(rng.integers(0, N_SYM))
        holes.append((start, int(rng.integers(*DROPOUT_SPAN, endpoint=True)), "zeros"))
        symbol += int(rng.integers(*DROPOUT_GAP, endpoint=True))
    return cases.Scenario(
        f"dropouts seed {seed}", symbol + AFTER_LAST, link=cases.IDEAL_LINK, delay=delay,
        snr_db=cases.JUMP_SNR, adc_rms=cases.JUMP_RMS, seed=seed,
        tx_tables=(loading.training_table(), table), tx_steps=[(60, 1, None)],
        host=cases.bring_up(table, start=2, fast=3) + [lane.HostEvent(0, 50, "mu_shift", (4,))],
        dropouts=holes)


def acquisitions(name, ppm, seed):
    """Acquisitions from sample-domain resets over one low-pass channel."""
    rng = np.random.default_rng(seed)
    table = loading.full_table(1)
    symbols = ACQUIRE_ROUNDS * ROUND_SPAN + TRAIN_UNTIL
    return cases.Scenario(
        f"{name} {ppm:+3.0f} ppm seed {seed}", symbols, snr_db=LOWPASS_SNR, sfo_ppm=ppm,
        delay=1000.0 + rng.uniform(0.0, N_SYM), adc_rms=LOWPASS_RMS, seed=seed,
        link=wide_link(CHANNELS[name]), tx_tables=(loading.training_table(), table),
        tx_steps=[(TRAIN_UNTIL, 1, None)], host=cases.bring_up(table, start=2, fast=3),
        sync_writes=[(0, lane.SYNC_WINDOW, 4 << 8 | ACQUIRE_BACKOFF)])


def switch(link_name, link, table_name, backoff, ppm, delay, seed):
    """Bring-up table, then table 1 named by the pilots."""
    table = switch_tables()[table_name]
    return cases.Scenario(
        f"{link_name}, {table_name}, backoff {backoff}, {ppm:+3.0f} ppm, delay {delay:.2f}",
        SWITCH_AT + SWITCH_AFTER, snr_db=np.inf, sfo_ppm=ppm, delay=delay, adc_rms=SWITCH_RMS,
        seed=seed, link=link, tx_tables=(loading.training_table(), table),
        tx_steps=[(SWITCH_AT, 1, None)], host=cases.bring_up(table, start=SWITCH_LOAD, fast=3),
        sync_writes=[(0, lane.SYNC_WINDOW, 4 << 8 | backoff)])


def switches():
    """Backoff 8 over the low-pass channels and 26 to 31 over the ideal channel.

    Every setting runs at four delays.
    """
    runs = []
    for channel_name in CHANNELS:
        for ppm in OFFSETS:
            for table_name in switch_tables():
                for index in range(4):
                    seed = 500 + len(runs)
                    delay = 1000.0 + np.random.default_rng(seed).uniform(0.0, N_SYM)
                    runs.append(switch(channel_name, wide_link(CHANNELS[channel_name]), table_name,
                                       SWITCH_BACKOFF, ppm, delay, seed))
    for backoff in HIGH_BACKOFFS:
        for ppm in HIGH_OFFSETS:
            for table_name in switch_tables():
                for index in range(4):
                    # Whole-sample delays keep the channel free of memory at
                    # 0 ppm. With an offset each delay starts the sampling at
                    # its own quarter of a sample, so the switch finds the
                    # window at another point of the drift.
                    delay = 1500.0 + 137 * index + (0.25 * index if ppm else 0.0)
                    runs.append(switch("ideal", cases.IDEAL_LINK, table_name, backoff, ppm, delay,
                                       500 + len(runs)))
    return runs


def stretch(name, ppm, seed, lead=None, phase=None):
    """Bring-up, data and three resets over one low-pass channel."""
    rng = np.random.default_rng(seed)
    table = cases.lower_tones_table()
    bits = int(np.count_nonzero(loading.unpack(table)[0]))
    delay = 1000.0 + rng.uniform(0.0, N_SYM)
    ordered = TRAIN_UNTIL + STRETCH_BIT // bits
    lead = lead or int(rng.integers(*STRETCH_LEAD, endpoint=True))
    middle = ordered - lead
    starts = [(middle - int(rng.integers(*STRETCH_GAP, endpoint=True)), None), (middle, phase),
              (ordered + int(rng.integers(*STRETCH_AFTER, endpoint=True)), None)]
    resets = []
    for symbol, at in starts:
        at = at if at is not None else int(rng.integers(*STRETCH_PHASE, endpoint=True))
        start = int((delay + symbol * N_SYM) // WORD_SAMPLES) + at
        resets.append((start - RESET_WORDS - cases.RESTART_WORDS, RESET_WORDS))
    label = "" if phase is None else f", lead {lead}, phase {phase}"
    return cases.Scenario(
        f"{name} {ppm:+3.0f} ppm seed {seed}{label}", starts[-1][0] + STRETCH_TAIL, snr_db=LOWPASS_SNR,
        sfo_ppm=ppm, delay=delay, adc_rms=STRETCH_RMS, seed=seed, link=wide_link(STRETCH_CHANNELS[name]),
        tx_tables=(loading.training_table(), table), tx_steps=[(TRAIN_UNTIL, 1, None)],
        host=cases.bring_up(table, start=2, fast=3), resets=resets,
        sync_writes=[(0, lane.SYNC_LOCK, STRETCH_ENERGY << 16 | 4),
                     (0, lane.SYNC_WINDOW, 4 << 8 | ACQUIRE_BACKOFF)])


def stretches():
    runs = [stretch(name, ppm, seed) for name in STRETCH_CHANNELS for ppm in OFFSETS
            for seed in STRETCH_SEEDS]
    return runs + [stretch(*known) for known in STRETCH_KNOWN]


@dataclass
class PeakyRun:
    """Stream of a peaky run.

    first is the word of the first reset, after the symbols decided after
    each lock before the next, and ordered the transmitted symbol that
    carries payload bit STRETCH_BIT.
    """

    scenario: cases.Scenario
    first:    int
    resets:   int
    after:    int
    ordered:  int

    @property
    def name(self):
        return self.scenario.name


def peaky(name, ppm, form, seed, lead=None):
    """Bring-up, data and a row of short resets through the ordered stretch."""
    rng = np.random.default_rng(seed)
    bits = loading.payload_bits(cases.drawn_table(seed))
    delay = 1000.0 + round(rng.uniform(0.0, N_SYM), 2)
    level = round(rng.uniform(*PEAKY_LEVEL), 2)
    resets, after = PEAKY_FORMS[form]
    ordered = cases.PEAKY_DATA + STRETCH_BIT // bits
    drawn = int(rng.integers(*PEAKY_LEAD[form], endpoint=True))
    start = ordered - (lead or drawn)
    first = cases.symbol_word(start, delay) + int(rng.integers(*PEAKY_PHASE, endpoint=True))
    scenario = cases.peaky_scenario(
        f"{name} {ppm:+3.0f} ppm {form} seed {seed}{'' if lead is None else f', lead {lead}'}",
        start + resets * (after + PEAKY_SPAN) + PEAKY_SPAN, wide_link(PEAKY_CHANNELS[name]), ppm, seed,
        delay, level, link_from=start if form == "short" else 0)
    return PeakyRun(scenario, first, resets, after, ordered)


def peaky_case(scenario):
    """A top-level peaky case as a run with the resets of its case file."""
    bits = loading.payload_bits(scenario.tx_tables[1])
    return PeakyRun(scenario, None, len(scenario.resets), 0, cases.PEAKY_DATA + STRETCH_BIT // bits)


def peaky_runs():
    runs = [peaky(name, ppm, form, seed) for (name, form), seeds in PEAKY_SEEDS.items()
            for ppm in OFFSETS for seed in seeds]
    runs += [peaky(*known) for known in PEAKY_KNOWN]
    return runs + [peaky_case(scenario) for scenario in cases.lock_cases()
                   if scenario.name.startswith("lowpass_peaky")]


def short_resets(seed):
    """Sample-domain resets of 0.1 to 0.6 us in a row over the ideal channel."""
    rng = np.random.default_rng(seed)
    table = cases.mixed_table()
    first = cases.symbol_word(cases.SHORT_FIRST)
    resets = [(first + i * cases.SHORT_SPACING, int(rng.integers(*SHORT_HOLD, endpoint=True)))
              for i in range(cases.SHORT_RESETS)]
    symbols = (resets[-1][0] + cases.SHORT_SPACING) * WORD_SAMPLES // N_SYM
    return cases.Scenario(
        f"short resets seed {seed}", symbols, snr_db=SHORT_SNR, delay=1000.0 + rng.uniform(0.0, N_SYM),
        adc_rms=SHORT_RMS, seed=seed, link=cases.IDEAL_LINK, tx_tables=(loading.training_table(), table),
        tx_steps=[(TRAIN_UNTIL, 1, None)], host=cases.bring_up(table, start=2, fast=3), resets=resets)


def scenarios(name):
    """Rounds, dropouts, acquisitions, switches, stretches, short resets and peaky runs.

    Per channel and offset CI runs 12 rounds and full runs 40, and CI runs
    144 dropouts and full 480, on seeds of their own. The full set has 320
    acquisitions per channel and offset, 176 switches, 37 stretch runs, 8
    runs of short resets and 452 peaky runs, and CI repeats
    CI_ACQUISITIONS, CI_SWITCHES, CI_STRETCHES, CI_SHORT and CI_PEAKY.
    """
    blocks, holes, seeds = (3, 12, 100) if name == "ci" else (10, 40, 1000)
    combinations = [(c, p) for c in CHANNELS for p in OFFSETS]
    runs = [("lowpass", lowpass(channel_name, ppm, 4, seeds + 20 * i + block))
            for i, (channel_name, ppm) in enumerate(combinations) for block in range(blocks)]
    runs += [("dropouts", dropouts(seeds + seed)) for seed in range(holes)]

    chosen = [1300 + 20 * i + repeat for i in range(len(combinations)) for repeat in range(20)]
    if name == "ci":
        chosen = [seed for seed in chosen if seed in CI_ACQUISITIONS]
    runs += [("acquire", acquisitions(*combinations[(seed - 1300) // 20], seed)) for seed in chosen]
    runs += [("switch", scenario) for scenario in switches()
             if name == "full" or scenario.name in CI_SWITCHES]
    runs += [("stretch", scenario) for scenario in stretches()
             if name == "full" or scenario.name in CI_STRETCHES]
    runs += [("short", short_resets(seed)) for seed in SHORT_SEEDS
             if name == "full" or seed in CI_SHORT]
    runs += [("peaky", run) for run in peaky_runs() if name == "full" or run.name in CI_PEAKY]
    return runs


# --------------------------------------------------------------------------
# Lane with counters kept across resets
# --------------------------------------------------------------------------
class CountingLane(lane.Lane):
    """A reset clears the sync's counters, so they are summed here first."""

    def __init__(self):
        super().__init__()
        self.losses = []
        self.acquisitions = []

    def sample_reset(self):
        self._keep()
        super().sample_reset()

    def _keep(self):
        self.losses.append(self.sync.losses)
        self.acquisitions.append(self.sync.acquisitions)

    def finish(self):
        self._keep()


class TagLane(CountingLane):
    """Tags of the captured symbols, each with the word at which its pair left the sync.

    Nothing of the tone domain reaches the sync, so the lock decisions are
    those of the whole lane, and the run leaves out the FFT, the pilot and
    the equalizer, which take most of its time.
    """

    def __init__(self):
        super().__init__()
        self.tags = []
        self.position = 0

    def _pair(self, tag_a, tag_b, a, b):
        self.tags += [(self.segment, tag_a, self.position), (self.segment, tag_b, self.position)]


# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------
def tracked(frames):
    """Symbols from the first locked one of each segment on."""
    count = 0
    for segment in sorted({f.segment for f in frames}):
        tags = [f for f in frames if f.segment == segment]
        first = next((i for i, f in enumerate(tags) if f.flags & framer.FLAG_TAG_LOCK), None)
        count += 0 if first is None else len(tags) - first
    return count


def judge(kind, scenario):
    start = time.time()
    own = {"acquire": judge_acquisitions, "switch": judge_switch, "stretch": judge_stretch,
           "short": judge_short, "peaky": judge_peaky}.get(kind)
    if own:
        failures, figures = own(scenario)
        return scenario.name, failures, figures, time.time() - start
    result = CountingLane()
    stream, _ = cases.run(scenario, result)
    result.finish()
    count = lane.BitChecker(stream.payload).count(result.frames)
    valid = [f for f in result.frames if f.valid]
    figures = dict(symbols=tracked(result.frames), valid=len(valid), losses=sum(result.losses),
                   acquisitions=sum(result.acquisitions), bits=count.bits, errors=count.errors,
                   unmatched=count.unmatched)
    failures = []

    if kind == "lowpass":
        rounds = len(result.acquisitions)
        figures["rounds"] = rounds
        for number, (losses, acquisitions) in enumerate(zip(result.losses, result.acquisitions)):
            if losses:
                failures.append(f"round {number}: {losses} lock losses")
            if acquisitions != 1:
                failures.append(f"round {number}: {acquisitions} acquisitions")
    else:
        epochs = sorted({f.epoch for f in valid})
        figures["epochs"] = len(epochs)
        if len(epochs) != 1 or result.sync.acquisitions != 1:
            failures.append(f"valid frames in epochs {epochs}, {result.sync.acquisitions} acquisitions")
        if count.errors or count.unmatched or not count.bits:
            failures.append(f"{count.errors} wrong bits and {count.unmatched} valid frames without a "
                            f"transmitted match in {count.bits} bits")
        last = scenario.dropouts[-1]
        after = result.frames[-AFTER_LAST // 2:]
        if not all(f.valid for f in after):
            failures.append(f"not every one of the last {len(after)} frames after the last dropout "
                            f"at sample {last[0]} is valid")
    return scenario.name, failures, figures, time.time() - start


def unlocked(frames):
    return [frame.number for frame in frames if not frame.flags & framer.FLAG_TAG_LOCK]


def probe_offset(times, sample):
    """Samples from the end of the transmitted symbol to a probe's tail.

    The transmitted time has the link's group delay at low frequency taken
    off (cases.signal_time).
    """
    return float((times[sample] - (N_SYM - 1) + N_SYM / 2) % N_SYM - N_SYM / 2)


def judge_acquisitions(scenario):
    """Rounds of a reset, an acquisition and AFTER_LOCK symbols.

    The lane takes PUSH_WORDS words at a time, so that the reset follows
    the decision of the last symbol of each round. A confirmation is not
    captured, so one that fails shows only as an acquisition without
    frames. That is counted as unconfirmed and is no failure.
    """
    stream = cases.build(scenario)
    words = stream.words
    times = cases.signal_time(scenario)
    unit = lane.Lane()
    unit.schedule(scenario.host)
    for _, address, value in scenario.sync_writes:
        unit.sync_write(address, value)
    rng = np.random.default_rng(scenario.seed + 7)

    failures = []
    figures = dict(rounds=0, symbols=0, failing=0, losses=0, acquisitions=0, unconfirmed=0,
                   probes_moved=0, probe_offsets=[])
    position = 0
    for number in range(ACQUIRE_ROUNDS):
        start = position
        first = len(unit.frames)
        limit = min(len(words), position + ROUND_LIMIT * N_SYM // WORD_SAMPLES)
        while len(unit.frames) - first < AFTER_LOCK and position < limit:
            unit.push_words(words[position:position + PUSH_WORDS])
            position += PUSH_WORDS
        frames = unit.frames[first:first + AFTER_LOCK]
        sync = unit.sync
        failing = unlocked(frames)
        figures["rounds"] += 1
        figures["symbols"] += len(frames)
        figures["failing"] += len(failing)
        figures["losses"] += sync.losses
        figures["acquisitions"] += sync.acquisitions
        figures["unconfirmed"] += max(0, sync.acquisitions - len({f.epoch for f in frames}))
        figures["probe_offsets"] += [probe_offset(times, (start + sync.lead) * WORD_SAMPLES + tail)
                                     for tail, _ in sync.probes]
        figures["probes_moved"] += sum(move != 0 for _, move in sync.probes)
        if len(frames) < AFTER_LOCK:
            span = "the rest of the stream" if limit == len(words) else f"the {ROUND_LIMIT} symbols"
            failures.append(f"round {number}: {len(frames)} symbols after the lock in {span} "
                            f"after the reset")
        if failing:
            failures.append(f"round {number}: symbols {failing} of epoch {frames[0].epoch} failed "
                            f"the lock test")
        if sync.losses:
            failures.append(f"round {number}: {sync.losses} lock losses")

        hold = RESET_WORDS + int(rng.integers(0, N_SYM // WORD_SAMPLES))
        unit.sample_reset()
        position += hold + cases.RESTART_WORDS
    return failures, figures


def judge_switch(scenario):
    """Every symbol from the first lock on passes, through the change of table."""
    _, result = cases.run(scenario, lane.Lane())
    sync = result.sync
    frames = result.frames
    failing = unlocked(frames)
    trained = sum(frame.table == 0 for frame in frames)
    data = sum(frame.table == 1 for frame in frames)
    figures = dict(trained=trained, data=data, failing=len(failing), losses=sync.losses,
                   acquisitions=sync.acquisitions, late=sync.slips_late, early=sync.slips_early)
    failures = []
    if failing:
        failures.append(f"symbols {failing[:8]}{' ...' if len(failing) > 8 else ''} "
                        f"({len(failing)} in all) failed the lock test")
    if sync.losses:
        failures.append(f"{sync.losses} lock losses")
    if trained < TRAINED_LEAST:
        failures.append(f"{trained} symbols on table 0, fewer than {TRAINED_LEAST}")
    if data < SWITCH_LEAST:
        failures.append(f"{data} symbols on table 1, fewer than {SWITCH_LEAST}")
    return failures, figures


def judge_stretch(scenario):
    """No symbol fails and no lock is lost from the first lock of each segment on."""
    result = CountingLane()
    cases.run(scenario, result)
    result.finish()
    figures = dict(segments=0, symbols=0, failing=0, losses=sum(result.losses),
                   acquisitions=sum(result.acquisitions))
    failures = []
    for segment in range(len(scenario.resets) + 1):
        frames = [f for f in result.frames if f.segment == segment]
        first = next((i for i, f in enumerate(frames) if f.flags & framer.FLAG_TAG_LOCK), None)
        if first is None:
            failures.append(f"segment {segment}: no symbol in lock")
            continue
        failing = [i - first for i, f in enumerate(frames[first:], first)
                   if not f.flags & framer.FLAG_TAG_LOCK]
        figures["segments"] += 1
        figures["symbols"] += len(frames) - first
        figures["failing"] += len(failing)
        if failing:
            failures.append(f"segment {segment}: symbols {failing[:8]} after the lock failed the lock "
                            f"test ({len(failing)} in all)")
    for segment, losses in enumerate(result.losses):
        if losses:
            failures.append(f"segment {segment}: {losses} lock losses")
    return failures, figures


def judge_peaky(run):
    """One acquisition per segment, no lock loss and no symbol failing after each lock.

    A run of a top-level case takes its resets from the case. Otherwise
    the first segment runs to the first reset word, every later reset
    follows the decision of the run's count of symbols after the lock of
    its segment, and a segment stops ROUND_LIMIT symbols past that count.
    The stretch figure gives the segment and the symbol after its lock at
    which the stretch was decided.
    """
    scenario = run.scenario
    stream = cases.build(scenario)
    words = stream.words
    times = cases.signal_time(scenario)
    starts = np.concatenate(([0], np.cumsum([len(bits) for bits in stream.payload])))
    unit = TagLane()
    rng = np.random.default_rng(scenario.seed + 7)

    def locked(segment):
        tags = [tag for number, tag, _ in unit.tags if number == segment]
        first = next((i for i, tag in enumerate(tags) if tag.lock), None)
        return 0 if first is None else len(tags) - first

    def push(stop, segment=None):
        while unit.position < stop and (segment is None or locked(segment) < run.after):
            start = unit.position
            unit.position = min(stop, start + PUSH_WORDS)
            unit.push_words(words[start:unit.position])

    if scenario.resets:
        for word, hold in scenario.resets:
            push(word)
            unit.sample_reset()
            unit.position = word + hold + cases.RESTART_WORDS
        push(len(words))
    else:
        push(run.first)
        for segment in range(1, run.resets + 1):
            hold = int(rng.integers(*PEAKY_HOLD, endpoint=True))
            unit.sample_reset()
            unit.position += hold + cases.RESTART_WORDS
            push(min(len(words), unit.position + (ROUND_LIMIT + run.after) * N_SYM // WORD_SAMPLES), segment)
    unit.finish()

    def sent(position):
        """Transmitted symbol of the b symbol of a pair that left at position."""
        sample = (position - sync.PROBE_WORDS - 1) * WORD_SAMPLES - N_SYM // 2
        return int(times[max(0, min(sample, len(times) - 1))] // N_SYM)

    failures = []
    figures = dict(segments=0, symbols=0, failing=0, losses=sum(unit.losses),
                   acquisitions=sum(unit.acquisitions), stretch="-")
    for segment in range(run.resets + 1):
        tags = [(tag, position) for number, tag, position in unit.tags if number == segment]
        first = next((i for i, (tag, _) in enumerate(tags) if tag.lock), None)
        acquisitions, losses = unit.acquisitions[segment], unit.losses[segment]
        if acquisitions != 1:
            failures.append(f"segment {segment}: {acquisitions} acquisitions")
        if losses:
            failures.append(f"segment {segment}: {losses} lock losses")
        if first is None:
            failures.append(f"segment {segment}: no symbol in lock")
            continue
        figures["segments"] += 1
        figures["symbols"] += len(tags) - first
        if segment and not scenario.resets and len(tags) - first < run.after:
            failures.append(f"segment {segment}: {len(tags) - first} symbols after the lock, "
                            f"{run.after} expected")
        symbols = [sent(position) - 1 + tag.second for tag, position in tags]
        if run.ordered in symbols[first:]:
            figures["stretch"] = f"{segment}/{symbols.index(run.ordered) - first}"
        failing = [i - first for i, (tag, _) in enumerate(tags[first:], first) if not tag.lock]
        figures["failing"] += len(failing)
        if failing:
            bit = starts[min(symbols[first + failing[0]], len(starts) - 1)]
            failures.append(f"segment {segment}: symbols {failing[:8]} after the lock failed the lock "
                            f"test ({len(failing)} in all), the first near payload bit {bit:,}")
    return failures, figures


def judge_short(scenario):
    """Words from the clear of each reset to the first word with sym_lock set.

    The lane takes PUSH_WORDS words at a time, and the capture leaves out
    RESTART_WORDS after every clear, which count towards the delay.
    """
    words = cases.build(scenario).words
    unit = lane.Lane()
    unit.schedule(scenario.host)
    for _, address, value in scenario.sync_writes:
        unit.sync_write(address, value)
    delays = []
    position = 0
    resets = sorted(scenario.resets) + [(len(words), 0)]
    clear = None
    for word, hold in resets:
        locked = None
        while position < word:
            step = min(PUSH_WORDS, word - position)
            unit.push_words(words[position:position + step])
            position += step
            if clear is not None and locked is None and unit.sync.sym_lock:
                locked = position - clear
        if clear is not None:
            delays.append(locked)
        if word < len(words):
            unit.sample_reset()
            clear = word + hold
            position = clear + cases.RESTART_WORDS
    within = [d for d in delays if d is not None and d <= SHORT_LIMIT]
    figures = dict(resets=len(delays), within=len(within),
                   lock_us=[np.inf if d is None else d / 100.0 for d in delays])
    failures = []
    if len(delays) != len(scenario.resets):
        failures.append(f"{len(delays)} resets timed of {len(scenario.resets)}")
    if len(within) < SHORT_LEAST:
        shown = " ".join("none" if d is None else f"{d / 100:.0f}" for d in delays)
        failures.append(f"{len(within)} of {len(delays)} resets locked within {SHORT_LIMIT / 100:.0f} us, "
                        f"fewer than {SHORT_LEAST} (us after each clear: {shown})")
    return failures, figures


def main(argv=None):
    parser = argparse.ArgumentParser(prog="lock_tests.py")
    parser.add_argument("set", choices=("ci", "full"))
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args(argv)

    print(f"model {Path(dmt.__file__).resolve().parent}")
    totals = {}

    def report(call, result):
        name, failures, figures, seconds = result
        total = totals.setdefault(call[0], {key: [] if isinstance(value, list) else 0
                                            for key, value in figures.items() if not isinstance(value, str)})
        for key, value in figures.items():
            if not isinstance(value, str):
                total[key] = total.get(key, 0) + value
        text = "  ".join(f"{key} {value}" for key, value in figures.items() if not isinstance(value, list))
        print(f"{'FAIL' if failures else 'pass'}  {call[0]:8s} {name:36s} {text}  {seconds:4.1f} s",
              flush=True)
        model_runs.show_failures(failures)
        return failures

    runs = scenarios(args.set)
    failed = model_runs.run_all(args.jobs, [(judge, run) for run in runs], report)
    for kind, total in totals.items():
        print(f"{kind:8s} in all: " + "  ".join(f"{key} {value}" for key, value in total.items()
                                               if not isinstance(value, list)))
        if kind == "acquire" and total.get("rounds"):
            print(f"acquire  acquisitions per round {total['acquisitions'] / total['rounds']:.3f}")
            offsets = np.array(total["probe_offsets"])
            print(f"acquire  passing probes {len(offsets)}, tail from the symbol end: mean {offsets.mean():.2f}, "
                  f"standard deviation {offsets.std():.2f}, {offsets.min():.2f} to {offsets.max():.2f} samples")
        if kind == "short" and total.get("resets"):
            times = np.array(total["lock_us"])
            print(f"short    locked within {SHORT_LIMIT / 100:.0f} us {np.mean(times <= SHORT_LIMIT / 100):.2f}, "
                  f"median {np.median(times):.0f} us, none before the next reset {np.mean(np.isinf(times)):.2f}")
    print(f"lock tests: {len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
