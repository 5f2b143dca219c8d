# ==========================================================================
# cases.py  Lane test cases and long-run settings
# ==========================================================================

import argparse
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

from . import channel, loading
from .lane import BitChecker, HostEvent, Lane, SampleEvent, WindowTracker, word_crossings
from .params import N_SYM, WORD_SAMPLES, is_pilot
from .tx import Transmitter

GENERATOR = "python3 -m dmt.cases"
PREFIX    = "lane_"

# Words that the capture discards after a sample-domain reset ends, while
# it finds the word alignment again. The testbench must resume the model
# comparison at the same word.
RESTART_WORDS = 64

# Received level in ADC steps RMS. The payload PRBS passes ordered stretches
# whose symbols peak near 10.5 times the RMS, so the level is set low enough
# that no sample of the long runs reaches the ADC limits (section 11.7).
ADC_RMS = 10.5


# --------------------------------------------------------------------------
# Scenario
# --------------------------------------------------------------------------
@dataclass
class Scenario:
    """One stream of ADC samples with its host events.

    Transmitter steps are (symbol, table number, new table or None): from
    that transmitted symbol on, the table number is sent, after the table
    is loaded when one is given. Host events name lane symbols. Clock rates
    are (ADC sample, ppm) steps of the ADC clock, which set both the
    sampling offset of the stream and the rate at which the testbench
    drives the pins. Level steps are (transmitted symbol, gain in dB, jump
    in samples): from the start of that symbol at the ADC the received
    signal is scaled and arrives later by the jump, while the receiver
    noise stays. Sync writes are (word, address, value) host writes of
    the sync controls, word 0 meaning before the first search.

    Clock skips are (ADC sample, samples) stops of the converter clock
    short enough for the clock monitor to pass, so the samples of the stop
    are never taken and no reset follows. Deskew moves are (word, pair,
    setting) DESKEW writes in traffic, and the lane model leaves out the
    words that the capture holds back while the line moves, 4 a step unless
    a fourth item gives the count. Pilot scrambles name transmitted symbols
    whose pilots are sent with random phases.

    With data_from given, the level and the noise follow the data signal
    instead of the bring-up table. The signal is scaled so that its power
    over LEVEL_SYMBOLS transmitted symbols from data_from is adc_rms^2, and
    white noise snr_db below that power is added from transmitted symbol
    noise_from on. The channel taps of the link apply from transmitted
    symbol link_from, and the link without them, scaled over the same
    symbols, before it.
    """

    name:         str
    symbols:      int
    snr_db:       float = 30.0
    sfo_ppm:      object = 0.0
    delay:        float = 1500.3
    adc_rms:      float = ADC_RMS
    tx_rms:       float = 32.0
    seed:         int = 1
    link:         channel.Link = field(default_factory=channel.Link)
    tx_tables:    tuple = None
    tx_steps:     list = field(default_factory=list)
    host:         list = field(default_factory=list)
    tx_pauses:    list = field(default_factory=list)
    dropouts:     list = field(default_factory=list)
    clock_losses: list = field(default_factory=list)
    resets:       list = field(default_factory=list)
    clock_rates:  list = field(default_factory=list)
    level_steps:  list = field(default_factory=list)
    sync_writes:  list = field(default_factory=list)
    clock_skips:  list = field(default_factory=list)
    deskew_moves: list = field(default_factory=list)
    pilot_scrambles: list = field(default_factory=list)
    data_from:    int = None
    noise_from:   int = 0
    link_from:    int = 0
    corrupt:      int = 0
    note:         str = ""


@dataclass
class Stream:
    scenario:      Scenario
    samples:       np.ndarray
    sample_events: list
    payload:       list
    tx_tables:     np.ndarray
    gain:          float
    clipped:       np.ndarray = None
    analog:        np.ndarray = None
    pin_events:    list = field(default_factory=list)

    @property
    def words(self):
        return channel.to_words(self.samples)


def build(scenario):
    """Transmit, pass the channel and apply the stream events."""
    tables = scenario.tx_tables or (loading.training_table(), loading.training_table())
    tx = Transmitter(list(tables), rms=scenario.tx_rms, gain_table=loading.training_table())

    # transmitter
    numbers = np.zeros(scenario.symbols, dtype=np.int64)
    steps = sorted(scenario.tx_steps, key=lambda step: step[0])
    signal = np.zeros(scenario.symbols * N_SYM)
    payload = []
    current = 0
    for i in range(scenario.symbols):
        for start, number, table in steps:
            if start == i:
                if table is not None:
                    tx.load(number, table)
                current = number
        numbers[i] = current
        symbol, bits, _ = tx.symbol(current)
        signal[i * N_SYM:(i + 1) * N_SYM] = symbol
        payload.append(bits)
    for start, count in scenario.tx_pauses:
        signal[start * N_SYM:(start + count) * N_SYM] = 0.0
    scramble = np.random.default_rng(scenario.seed + 2)
    for i in sorted(scenario.pilot_scrambles):
        signal[i * N_SYM:(i + 1) * N_SYM] = channel.scramble_pilots(signal[i * N_SYM:(i + 1) * N_SYM],
                                                                    scramble)

    # link and ADC
    ch = channel.Channel(link=scenario.link, delay=scenario.delay, snr_db=scenario.snr_db,
                         adc_rms=scenario.adc_rms, sfo_ppm=scenario.clock_rates or scenario.sfo_ppm,
                         seed=scenario.seed)
    count = int(scenario.delay) + scenario.symbols * N_SYM
    count -= count % WORD_SAMPLES
    if scenario.data_from is None:
        analog = ch.analog(signal, count, tx.tone_power(0))
    else:
        analog = data_level(scenario, ch, signal, count)
    if scenario.level_steps:
        analog = level_steps(scenario, ch, signal, analog, tx.tone_power(0))
    for start, length, kind in scenario.dropouts:
        fill = ch.noise(length) if kind == "noise" else np.zeros(length)
        analog = channel.dropout(analog, start, length, fill)
    samples = channel.quantize(analog)
    clipped = (analog > 127.5) | (analog < -128.5)
    if scenario.corrupt:
        rng = np.random.default_rng(scenario.seed + 1)
        positions = rng.choice(np.arange(count // 4, count), scenario.corrupt, replace=False)
        samples = channel.corrupt(samples, positions, rng)

    # sample-domain events, latest first so earlier positions hold
    events = []
    pins = []
    for start, length in sorted(scenario.clock_losses + scenario.clock_skips, reverse=True):
        samples = channel.clock_loss(samples, start, length)
        clipped = channel.clock_loss(clipped, start, length)
        analog = channel.clock_loss(analog, start, length)
    removed = 0
    for start, length in sorted(scenario.clock_losses + scenario.clock_skips):
        word = (start - removed) // WORD_SAMPLES
        if (start, length) in scenario.clock_skips:
            pins.append((word, f"skip {length}"))
        else:
            events.append(SampleEvent(word, word + RESTART_WORDS, "clock_loss", length))
        removed += length
    for word, pair, setting, *_ in scenario.deskew_moves:
        pins.append((word, f"write {DESKEW + pair:04x} {setting:08x}"))
    for i in scenario.pilot_scrambles:
        pins.append((symbol_word(i, scenario.delay), f"scramble {i}"))
    for word, length in scenario.resets:
        events.append(SampleEvent(word, word + length + RESTART_WORDS, "reset", length))
    for word, address, value in scenario.sync_writes:
        events.append(SampleEvent(word, word, "write", write=(address, value)))
    samples = samples[:len(samples) - len(samples) % WORD_SAMPLES]
    return Stream(scenario, samples, sorted(events, key=lambda e: e.word), payload,
                  numbers, tx.gain, clipped[:len(samples)], analog[:len(samples)], sorted(pins))


# --------------------------------------------------------------------------
# Level steps
# --------------------------------------------------------------------------
def link_delay(link):
    """Group delay of the link at low frequency, in samples."""
    freq = np.array([1e6, 2e6])
    phase = np.unwrap(np.angle(link.response(freq)))
    return float(-(phase[1] - phase[0]) / (2 * np.pi * (freq[1] - freq[0])) * channel.SAMPLE_RATE)


def symbol_samples(scenario, symbols):
    """ADC sample at which each transmitted symbol starts, as the link delivers it."""
    count = int(scenario.delay) + scenario.symbols * N_SYM
    times = channel.sample_times(count, scenario.delay, scenario.clock_rates or scenario.sfo_ppm)
    delay = link_delay(scenario.link)
    return [int(np.searchsorted(times, symbol * N_SYM + delay)) for symbol in symbols]


def level_step_samples(scenario):
    """ADC sample at which each level step takes effect.

    The step falls at the start of its symbol as the link delivers it, so
    the prefix copy and the lock window of every symbol lie on one side of
    it and the first symbol after it is wholly faint.
    """
    return symbol_samples(scenario, [first for first, _, _ in scenario.level_steps])


def level_steps(scenario, ch, signal, analog, tone_power):
    """Analog input with each level step and timing jump applied."""
    def clean(extra):
        times = channel.sample_times(len(analog), ch.delay + extra, ch.sfo_ppm)
        return ch.rx_gain(tone_power) * channel.resample(signal, times, ch.table)

    noise = analog - clean(0.0)
    out = analog.copy()
    for at, (_, gain_db, jump) in zip(level_step_samples(scenario), scenario.level_steps):
        out[at:] = 10.0 ** (gain_db / 20.0) * clean(float(jump))[at:] + noise[at:]
    return out


# Transmitted symbols over which a level given against the data signal is
# measured
LEVEL_SYMBOLS = 40


def data_level(scenario, ch, signal, count):
    """Analog input whose level and noise are set against the data signal."""
    first, stop, noise_at, link_at = symbol_samples(
        scenario, (scenario.data_from, scenario.data_from + LEVEL_SYMBOLS, scenario.noise_from,
                   scenario.link_from))
    clean = ch.leveled(signal, count, (first, stop))
    if scenario.link_from:
        plain = channel.Channel(link=replace(scenario.link, taps=None), delay=ch.delay, adc_rms=ch.adc_rms,
                                sfo_ppm=ch.sfo_ppm)
        clean[:link_at] = plain.leveled(signal, count, (first, stop))[:link_at]
    noise = ch.noise(count)
    noise[:noise_at] = 0.0
    return clean + noise


def signal_time(scenario):
    """Transmitted sample that each ADC sample of the stream holds.

    The time is counted from the first transmitted sample with the link
    delay taken off, so symbol i spans i N_SYM to i N_SYM + 1,055 and its
    prefix the first 32 of those. Level steps, clock losses and clock
    skips are applied as the stream has them.
    """
    count = int(scenario.delay) + scenario.symbols * N_SYM
    count -= count % WORD_SAMPLES
    rates = scenario.clock_rates or scenario.sfo_ppm
    base = channel.sample_times(count, scenario.delay, rates) - link_delay(scenario.link)
    times = base.copy()
    for at, (_, _, jump) in zip(level_step_samples(scenario), scenario.level_steps):
        times[at:] = base[at:] - jump
    for start, length in sorted(scenario.clock_losses + scenario.clock_skips, reverse=True):
        times = channel.clock_loss(times, start, length)
    return times[:len(times) - len(times) % WORD_SAMPLES]


# --------------------------------------------------------------------------
# Deskew moves
# --------------------------------------------------------------------------
DESKEW = 0x0030

# Words from the one at which the testbench starts a DESKEW write to the
# first word that the capture holds back, read from the seen words of the
# top-level case deskew_move. A move of s steps holds back up to 4 s words
# (section 3.1.2), fewer by the phase of the step loop at which the write
# arrives, and that case held back 68 and 66 for its two moves of 17. The
# top-level comparison runs the model on the seen words, so only the model
# runs depend on these counts.
DESKEW_LATE = 40


def taken_words(scenario, count):
    """Indices of the words that reach the sync, every deskew move left out."""
    keep = np.ones(count, dtype=bool)
    setting = {}
    for word, pair, value, *held in sorted(scenario.deskew_moves):
        steps = abs(value - setting.get(pair, 0))
        setting[pair] = value
        first = word + DESKEW_LATE
        keep[first:first + (held[0] if held else 4 * steps)] = False
    return np.flatnonzero(keep)


def run(scenario, lane=None, track=False):
    stream = build(scenario)
    lane = lane or Lane()
    if track:
        lane.pair_hook = WindowTracker(stream.samples)
    taken = taken_words(scenario, len(stream.words))
    events = [SampleEvent(*(int(np.searchsorted(taken, w)) for w in (e.word, e.resume)),
                          e.kind, e.length, e.write) for e in stream.sample_events]
    lane.run(stream.words[taken], events, scenario.host)
    return stream, lane


# --------------------------------------------------------------------------
# Loading tables of the cases
# --------------------------------------------------------------------------
# The lane's own SNR on a trained tone sits about 1 dB below the link and
# ADC figure (tap noise at the settled step and FFT rounding), so the
# loading starts from the lower figure.
IMPLEMENTATION_DB = 1.0


def design_table(snr_db=30.0, margin_db=loading.MARGIN_DB, link=None):
    """Gap loading for the 25 km link at the given SNR."""
    tx = Transmitter([loading.training_table()] * 2, gain_table=loading.training_table())
    ch = channel.Channel(link=link or channel.Link(), snr_db=snr_db, adc_rms=ADC_RMS)
    snr = ch.tone_snr_db(tx.tone_power(0)) - IMPLEMENTATION_DB
    return loading.gap_table(snr, margin_db=margin_db)


def qpsk_table():
    bits = np.full(loading.TABLE_SIZE, 2)
    return loading.build(bits, loading.equal_power_amp(bits))


def load_events(segment, symbol, table_number, table):
    """Host writes a table and marks it ready before the named symbol."""
    return [HostEvent(segment, symbol, "table_ready", (table_number, 0)),
            HostEvent(segment, symbol, "table_write", (table_number, [int(v) for v in table])),
            HostEvent(segment, symbol, "table_ready", (table_number, 1))]


def bring_up(data_table, start=40, fast=4):
    """Host side of a bring-up: fast step, the data table loaded into table 1."""
    return [HostEvent(0, 0, "mu_shift", (fast,))] + load_events(0, start, 1, data_table)


# --------------------------------------------------------------------------
# Short cases for the top-level testbench
# --------------------------------------------------------------------------
def short_cases():
    qpsk = qpsk_table()
    design = design_table()
    fast_link = channel.Link(tx_bandwidth=2e9, rx_bandwidth=2e9)
    cases = []

    cases.append(Scenario(
        "normal", 64, link=fast_link, tx_tables=(loading.training_table(), qpsk),
        tx_steps=[(36, 1, None)],
        host=bring_up(qpsk, start=4, fast=3)
        + [HostEvent(0, 30, "tap_read", (100,)), HostEvent(0, 31, "tap_write", (101, 1 << 18, 0)),
           HostEvent(0, 32, "tap_read", (101,)), HostEvent(0, 40, "mu_shift", (5,)),
           HostEvent(0, 44, "freeze", (1,)), HostEvent(0, 48, "freeze", (0,))],
        note="Bring-up on a wide link, then QPSK traffic with host tap accesses, "
             "a step change and a freeze"))

    cases.append(Scenario(
        "idle_gap", 72, delay=9000.0, link=fast_link,
        tx_tables=(loading.training_table(), qpsk), tx_steps=[(28, 1, None)],
        tx_pauses=[(40, 6)], host=bring_up(qpsk, start=2, fast=3),
        note="Long idle lead-in and a transmitter pause of six symbols"))

    cases.append(Scenario(
        "corrupt", 56, link=fast_link, tx_tables=(loading.training_table(), qpsk),
        tx_steps=[(30, 1, None)], corrupt=40, host=bring_up(qpsk, start=2, fast=3),
        note="Forty ADC samples replaced by random codes"))

    cases.append(Scenario(
        "reset", 72, link=fast_link, tx_tables=(loading.training_table(), qpsk),
        tx_steps=[(30, 1, None)], resets=[(5000, 40)], host=bring_up(qpsk, start=2, fast=3),
        note="Sample-domain reset in mid-traffic, words 5,000 to 5,039 in reset"))

    cases.append(Scenario(
        "clock_loss", 64, link=fast_link, tx_tables=(loading.training_table(), qpsk),
        tx_steps=[(30, 1, None)], clock_losses=[(36000, 4000)], host=bring_up(qpsk, start=2, fast=3),
        note="ADC clock stopped for 4,000 sample times (5 us)"))

    # The window must start one sample from a word boundary, which the
    # delays below give with this seed.
    cases.append(Scenario(
        "sfo_late", 64, delay=1503.0, link=fast_link, sfo_ppm=[(0, 0.0), (12000, 100.0)],
        tx_tables=(loading.training_table(), qpsk), tx_steps=[(30, 1, None)],
        host=bring_up(qpsk, start=2, fast=3),
        note="Offset of +100 ppm, beyond the specification's range, so that the window "
             "crosses into the next word within the case"))

    cases.append(Scenario(
        "sfo_early", 64, delay=1504.0, link=fast_link, sfo_ppm=[(0, 0.0), (12000, -100.0)],
        tx_tables=(loading.training_table(), qpsk), tx_steps=[(30, 1, None)],
        host=bring_up(qpsk, start=2, fast=3),
        note="Offset of -100 ppm, so that the window crosses into the previous word"))

    cases.append(Scenario(
        "swap", 80, link=fast_link, tx_tables=(loading.training_table(), qpsk),
        tx_steps=[(24, 1, None), (52, 0, design)],
        host=bring_up(qpsk, start=2, fast=3) + load_events(0, 30, 0, design),
        note="Table 0 to 1, then 1 to 0 with a new table 0"))

    cases.append(Scenario(
        "not_ready", 64, link=fast_link, tx_tables=(loading.training_table(), qpsk),
        tx_steps=[(26, 1, None)], host=[HostEvent(0, 0, "mu_shift", (3,))] + load_events(0, 36, 1, qpsk),
        note="Symbols name table 1 before the host marks it ready"))

    # Resets of one domain alone and clock-rate steps, all in QPSK traffic
    # from transmitted symbol 30. The testbench times the resets from the
    # lane's own passes, and only sample-domain resets reach the stream.
    def traffic(name, symbols, note, **settings):
        return Scenario(name, symbols, link=fast_link, tx_tables=(loading.training_table(), qpsk),
                        tx_steps=[(30, 1, None)], host=bring_up(qpsk, start=2, fast=3), note=note,
                        **settings)

    cases.append(traffic("reset_link", 64, "Link-domain reset in mid-traffic"))
    cases.append(traffic("reset_tone", 64, "Tone-domain reset with host requests queued"))
    cases.append(traffic("reset_host", 80, "Quad-SPI frames cut by chip select, then the board "
                         "reset in mid-traffic", resets=[(5000, 1000)]))
    cases.append(traffic("reset_lock", 80, "Sample-domain reset in mid-traffic, and again on the "
                         "first pilot estimate after the lane locks",
                         resets=[(5000, 100), (6300, 100)]))

    # The clock monitor's long check always catches 2 % and may pass 1 %.
    for name, ppm in (("clock_fast", 20000.0), ("clock_marginal", 10000.0)):
        cases.append(traffic(name, 72, f"ADC clock {ppm / 1e4:.0f} % fast for 12,800 samples in "
                             "mid-traffic", clock_rates=[(0, 0.0), (40000, ppm), (52800, 0.0)]))
    return (cases + monitor_cases() + training_cases() + hold_cases() + jump_cases() + status_cases()
            + lock_cases())


# --------------------------------------------------------------------------
# Monitor and ADC setup cases for the top-level testbench
# --------------------------------------------------------------------------
# Tones that the testbench loads into table 1 during bring-up
SPARSE_TONES = range(96, 144)

# SNR at which the PRBS case counts its bit errors, low enough that QPSK
# sees a few. At 10.5 dB only about one acquisition attempt in five
# succeeds, so the case acquires PRBS_STEP_DB higher and the
# signal steps down by as much at transmitted symbol PRBS_STEP_AT, after the
# lock and ahead of the payload.
PRBS_SNR_DB  = 10.5
PRBS_STEP_DB = 2.0
PRBS_STEP_AT = 20


def sparse_table(bits=2):
    """Training table with QPSK on the tones that the bring-up loads.

    The transmitter then sends exactly the payload that the lane decodes,
    so the payload at the lane is one unbroken PRBS-31 stream.
    """
    load = np.zeros(loading.TABLE_SIZE, dtype=np.int64)
    load[list(SPARSE_TONES)] = bits
    table = loading.training_table()
    data = loading.build(load, loading.equal_power_amp(load))
    table[list(SPARSE_TONES)] = data[list(SPARSE_TONES)]
    return table


# Bit load of a table entry that sends nothing on its tone
TONE_OFF = 7


def lower_tones_table(fraction=0.7, bits=1):
    """Data tones from the lowest up to the given fraction at one load, the rest off."""
    data = [k for k in range(1, loading.TABLE_SIZE) if not is_pilot(k)]
    load = np.zeros(loading.TABLE_SIZE, dtype=np.int64)
    count = int(fraction * len(data))
    load[data[:count]] = bits
    load[data[count:]] = TONE_OFF
    return loading.build(load, loading.equal_power_amp(np.where(load == TONE_OFF, 0, load)))


# Chances of a data tone of a drawn table: one bit, training, unused and
# code 7, the last two sending nothing
DRAWN_CHANCES = (0.70, 0.15, 0.10, 0.05)


def drawn_table(seed):
    """Table whose data tones are each drawn on their own from DRAWN_CHANCES."""
    rng = np.random.default_rng(seed)
    data = [k for k in range(1, loading.TABLE_SIZE) if not is_pilot(k)]
    one_bit = int(loading.equal_power_amp(1))
    entries = np.array([loading.entry(1, one_bit), loading.entry(0, loading.TRAIN_AMP), loading.entry(0, 0),
                        loading.entry(TONE_OFF, loading.TRAIN_AMP)])
    table = np.zeros(loading.TABLE_SIZE, dtype=np.int64)
    table[data] = entries[rng.choice(len(entries), size=len(data), p=DRAWN_CHANCES)]
    return table


def monitor_cases():
    qpsk = qpsk_table()
    sparse = sparse_table()
    fast_link = channel.Link(tx_bandwidth=2e9, rx_bandwidth=2e9)
    cases = []

    cases.append(Scenario(
        "monitor_snapshot", 64, delay=1503.0, link=fast_link, sfo_ppm=[(0, 0.0), (12000, 100.0)],
        tx_tables=(loading.training_table(), qpsk), tx_steps=[(24, 1, None)],
        host=bring_up(qpsk, start=2, fast=3),
        note="Snapshot taken in traffic at +100 ppm, so that the window slips within it, "
             "read out and replayed"))

    cases.append(Scenario(
        "monitor_snr", 64, link=fast_link, seed=2, tx_tables=(loading.training_table(), qpsk),
        tx_steps=[(24, 1, None), (44, 0, None)], host=bring_up(qpsk, start=2, fast=3),
        note="SNR memory read in traffic and after it, the last symbols on the training "
             "table so that every tone adds error power"))

    cases.append(Scenario(
        "monitor_prbs", 64, snr_db=PRBS_SNR_DB + PRBS_STEP_DB, link=fast_link,
        tx_tables=(loading.training_table(), sparse), tx_steps=[(24, 1, None)],
        host=bring_up(sparse, start=2, fast=3), level_steps=[(PRBS_STEP_AT, -PRBS_STEP_DB, 0)],
        note="PRBS counters read in traffic with bit errors from channel noise, acquired 2 dB "
             "above the SNR of the count"))

    cases.append(Scenario(
        "adc_setup", 40, link=fast_link, seed=4, tx_tables=(loading.training_table(), qpsk),
        tx_steps=[(24, 1, None)], host=bring_up(qpsk, start=2, fast=3),
        note="ADC setup frames in 4-wire and 3-wire mode during traffic"))

    cases.append(Scenario(
        "adc_divider0", 32, link=fast_link, seed=5, tx_tables=(loading.training_table(), qpsk),
        tx_steps=[(24, 1, None)], host=bring_up(qpsk, start=2, fast=3),
        note="ADC setup frame started with divider 0"))
    return cases


# --------------------------------------------------------------------------
# Deskew training cases for the top-level testbench
# --------------------------------------------------------------------------
def training_cases():
    sparse = sparse_table()
    fast_link = channel.Link(tx_bandwidth=2e9, rx_bandwidth=2e9)
    return [Scenario(
        "train", 56, link=fast_link, seed=6, tx_tables=(loading.training_table(), sparse),
        tx_steps=[(24, 1, None)], host=bring_up(sparse, start=2, fast=3),
        note="Traffic at the nominal level after deskew training, with PRBS payload on "
             "the loaded tones")]


# --------------------------------------------------------------------------
# Faint hold and backoff cases for the top-level testbench
# --------------------------------------------------------------------------
SYNC_LOCK, SYNC_WINDOW = 0x0020, 0x0021


def symbol_word(symbol, delay=1500.3):
    """ADC word that holds the start of a transmitted symbol."""
    return int((symbol * N_SYM + delay) // WORD_SAMPLES)


def hold_cases():
    """Both send the tones of the bring-up only, so that every payload bit is checked."""
    sparse = sparse_table()
    fast_link = channel.Link(tx_bandwidth=2e9, rx_bandwidth=2e9)
    ideal_dac = channel.Link(dac_rolloff=0.0, tx_bandwidth=2e9, rx_bandwidth=2e9)
    cases = []

    # The level and the ideal DAC keep QPSK free of errors 12 dB down, and
    # the energy floor is lowered so that the weaker signal can be acquired.
    cases.append(Scenario(
        "level_step", 100, link=ideal_dac, adc_rms=20.0, snr_db=40.0,
        tx_tables=(loading.training_table(), sparse), tx_steps=[(30, 1, None)],
        host=bring_up(sparse, start=2, fast=3), level_steps=[(44, -12.0, 300)],
        sync_writes=[(0, SYNC_LOCK, 4 << 16 | 4)],
        note="Signal 12 dB down and 300 samples later from the start of a symbol, so that "
             "the faint hold ends the lock"))

    cases.append(Scenario(
        "backoff_relock", 80, link=fast_link, tx_tables=(loading.training_table(), sparse),
        tx_steps=[(30, 1, None)], host=bring_up(sparse, start=2, fast=3), tx_pauses=[(48, 1)],
        sync_writes=[(0, SYNC_WINDOW, 4 << 8 | 20), (symbol_word(40), SYNC_WINDOW, 4 << 8)],
        note="Locked at backoff 20, backoff 0 written in lock, then a one-symbol dropout "
             "that relocks in the same epoch"))
    return cases


# --------------------------------------------------------------------------
# Timing jump cases for the top-level testbench
# --------------------------------------------------------------------------
# An ideal channel with a whole-sample delay has no memory, so a window
# holds its symbol exactly when it starts within the 32 prefix samples.
# The converter's own noise, 45 dB down, keeps the training symbols apart
# at the ADC, since the window search takes the first of equal windows.
IDEAL_LINK = channel.Link(dac_rolloff=0.0, tx_bandwidth=np.inf, rx_bandwidth=np.inf, fiber_length=0.0)
JUMP_RMS   = 16.0
JUMP_SNR   = 45.0
JUMP_AT    = 80

# Words from the start of the sample-domain reset of probe_jump to the word
# that holds its jump
PROBE_JUMP_LEAD = 866

# probe_jump_early sends six bits on every data tone at 12 steps RMS from
# transmitted symbol EARLY_DATA. The testbench loads table 1 whole, which
# ends near symbol 108, so the first symbols on table 1 leave invalid, and
# then sets mu_shift 4. RESET.sample is set at the reset word and cleared
# 64 words later, and the jump follows 880 words (8.8 us) after that, at
# the start of the symbol that the first probe after the reset judges. The
# sync takes words again 90 words after the reset word, which the model's
# reset of EARLY_PULSE words and the capture's restart give. On release
# 2.2 that probe passed at the moved window.
EARLY_RMS   = 12.0
EARLY_DATA  = 100
EARLY_AT    = 144
EARLY_LEAD  = 944
EARLY_PULSE = 26


def mixed_bits(k):
    """1 to 6 bits in turn along the tones."""
    return 1 + k % 6


def mixed_table(tones=None):
    """Training table with 1 to 6 bits on the given tones, every data tone by default."""
    load = np.zeros(loading.TABLE_SIZE, dtype=np.int64)
    chosen = list(range(1, loading.TABLE_SIZE)) if tones is None else list(tones)
    load[chosen] = [mixed_bits(k) for k in chosen]
    table = loading.training_table()
    data = loading.build(load, loading.equal_power_amp(load))
    table[chosen] = data[chosen]
    return table


def jump_scenario(name, symbols, note, table=None, backoff=8, **settings):
    """Traffic at 1 to 6 bits a tone over the ideal channel.

    The six-bit tones need the 60 training symbols at mu_shift 3 before the
    step is set to 4, or they see a few bit errors before any event.
    """
    table = mixed_table(SPARSE_TONES) if table is None else table
    return Scenario(name, symbols, link=IDEAL_LINK, delay=1500.0, snr_db=JUMP_SNR, adc_rms=JUMP_RMS,
                    tx_tables=(loading.training_table(), table), tx_steps=[(60, 1, None)],
                    host=bring_up(table, start=2, fast=3) + [HostEvent(0, 50, "mu_shift", (4,))],
                    sync_writes=[(0, SYNC_WINDOW, 4 << 8 | backoff)], note=note, **settings)


def jump_cases():
    start = JUMP_AT * N_SYM + 1500
    cases = [
        jump_scenario("jump_early", JUMP_AT + 64, "Transmitter timing 12 samples earlier in traffic at "
                      "backoff 8", level_steps=[(JUMP_AT, 0.0, -12)]),
        jump_scenario("jump_late", JUMP_AT + 64, "Transmitter timing 12 samples later in traffic at "
                      "backoff 24", backoff=24, level_steps=[(JUMP_AT, 0.0, 12)]),
        jump_scenario("clock_skip", JUMP_AT + 64, "Converter clock stopped for 11 samples (13.75 ns) in "
                      "traffic, which the clock monitor passes", clock_skips=[(start + 200, 11)]),
        jump_scenario("deskew_move", JUMP_AT + 64, "DESKEW6 set to 17 in traffic and back to 0 2.3 us later",
                      deskew_moves=[(symbol_word(JUMP_AT, 1500.0), 6, 17, 68),
                                    (symbol_word(JUMP_AT, 1500.0) + 230, 6, 0, 66)]),
    ]

    # Five jumps 40 symbols apart, each given from the timing before it
    steps, total = [], 0
    for i, jump in enumerate((9, 12, 14, 16, 10)):
        total -= jump
        steps.append((JUMP_AT + 40 * i, 0.0, total))
    cases.append(jump_scenario("jump_repeat", JUMP_AT + 160 + 640, "Five forward jumps of 9 to 16 "
                               "samples 40 symbols apart, then 600 symbols of traffic",
                               level_steps=steps))

    # The reset ends 6.3 symbols ahead of the jump, which puts the jump
    # about midway between the first search after the reset and its probe.
    cases.append(jump_scenario("probe_jump", JUMP_AT + 64, "Sample-domain reset in traffic at "
                               "backoff 26, then the timing 7 samples later between the search "
                               "and its probe", backoff=26, level_steps=[(JUMP_AT, 0.0, 7)],
                               resets=[(symbol_word(JUMP_AT, 1500.0) - PROBE_JUMP_LEAD, 40)]))

    full = loading.full_table()
    cases.append(Scenario(
        "probe_jump_early", EARLY_AT + 26, link=IDEAL_LINK, delay=1500.0, snr_db=JUMP_SNR,
        adc_rms=EARLY_RMS, tx_tables=(loading.training_table(), full), tx_steps=[(EARLY_DATA, 1, None)],
        host=bring_up(full, start=2, fast=3) + [HostEvent(0, EARLY_DATA, "mu_shift", (4,))],
        sync_writes=[(0, SYNC_WINDOW, 4 << 8 | 6)], level_steps=[(EARLY_AT, 0.0, -7)],
        resets=[(symbol_word(EARLY_AT, 1500.0) - EARLY_LEAD, EARLY_PULSE)],
        note="Six bits on every data tone at backoff 6, sample-domain reset pulsed in traffic, "
             "then the timing 7 samples earlier at the start of the first probed symbol"))
    return cases


# --------------------------------------------------------------------------
# Status, error and register cases for the top-level testbench
# --------------------------------------------------------------------------
def status_cases():
    sparse = sparse_table()
    fast_link = channel.Link(tx_bandwidth=2e9, rx_bandwidth=2e9)

    def traffic(name, symbols, note, **settings):
        return Scenario(name, symbols, link=fast_link, tx_tables=(loading.training_table(), sparse),
                        tx_steps=[(30, 1, None)], host=bring_up(sparse, start=2, fast=3), note=note,
                        **settings)

    return [
        traffic("stop_status", 72, "ADC clock stopped for 20 us in traffic, status read during "
                "the stop", clock_losses=[(symbol_word(44) * WORD_SAMPLES, 16000)]),
        traffic("fit_refused", 64, "Two symbols in traffic whose pilots carry random phases",
                pilot_scrambles=[44, 45]),
        traffic("reset_registers", 80, "Board reset in traffic after reads of SCRATCH and "
                "SPI_RDATA, a read while rst_n is low", resets=[(symbol_word(50), 1000)]),
    ]


# --------------------------------------------------------------------------
# Lock test cases for the top-level testbench
# --------------------------------------------------------------------------
# The one-pole 0.7 channel of the timing loop's runs, 20 dB below a signal
# of 15.4 steps RMS at -50 ppm, one bit on the loaded tones. The testbench
# pulses RESET.sample from each reset word, and with its timing the seed
# gave a lock loss in the third segment before the probe copy test.
LOWPASS_RESETS = [(14972, 40), (25900, 40)]

# Dark dropouts of 1.4 to 1.9 symbols as (transmitted symbol, samples into
# it, length). These phases ended the lock before the probe copy test.
DROPOUT_EDGES = [(40, 158, 1934), (50, 689, 1437), (60, 93, 1798), (70, 367, 1965)]

# lowpass_acquire sends one bit on every data tone over the same channel at
# +50 ppm. The testbench resets the sample domain from each word below, and
# the sync takes words again 267 words later. On release 2.2 the symbols of
# both acquisitions that follow failed the lock test within 24 symbols of
# the lock.
ACQUIRE_RESETS = [(7693, 203), (16009, 203)]

# lowpass_early_window runs the same channel, level and table at +50 ppm
# with one reset. After it the search of release 2.3, on the largest
# correlation, put the probe about 6 samples before the end of the
# transmitted symbol, 8 samples earlier than the smallest mismatch does,
# and symbols 1 to 3 after the lock failed the lock test. Every reset word
# within about 65 words of this one gives the same window.
EARLY_RESETS = [(7617, 203)]

# bringup_switch trains on the bring-up table until transmitted symbol
# SWITCH_AT, without noise, and then sends one bit on every data tone.
SWITCH_AT = 50

# lowpass_stretch sends one bit on the lower 70 % of the data tones over
# the same channel at 10.5 steps RMS and +50 ppm, with min_energy 16. Its
# payload reaches the ordered stretch of the PRBS near bit 262,000 in
# transmitted symbol 787, and the sync starts 267 words after each reset
# word. After the second reset a probe window of low energy moved the
# confirmation of release 2.4 two samples on noise, and symbols 2 to 4
# after the lock failed the copy test with two lock losses.
STRETCH_DELAY  = 1995.87
STRETCH_RESETS = [(33250, 203), (74094, 203)]

# acquire_10db sends 1 to 6 bits a tone over the ideal channel at 10 dB,
# 16 steps RMS and the sync's reset settings. The testbench sets and
# clears RESET.sample from each of SHORT_RESETS words, 126 us apart, so a
# lock within 120 us of a clear shows at the link pins before the next
# reset. The first follows the testbench's load of table 1. Release 2.4
# confirmed a lock there in about one attempt of fifty.
SHORT_RESETS  = 12
SHORT_FIRST   = 64
SHORT_SPACING = 12_600
SHORT_HOLD    = 30

# The peaky cases send a drawn table (drawn_table) from transmitted symbol
# PEAKY_DATA over the one-pole 0.7 channel, with the level and the noise
# 20 dB below it taken from the data signal and the noise switched on
# after LEVEL_SYMBOLS data symbols. The default sync controls. Through the
# ordered stretch of the payload most one-bit tones take the same point,
# so a symbol carries much of its energy next to the start of its body.
PEAKY_DATA = 30
PEAKY_SNR  = 20.0


# lowpass_peaky_late (+50 ppm) and lowpass_peaky_early (-50 ppm) take the
# table, delay and level that the lane model's peaky runs draw for their
# seeds. The testbench pulses RESET.sample from three words PEAKY_GAP apart,
# so the lane runs 260 symbols or more after each lock, the last ahead of
# the ordered stretch, and the case ends PEAKY_TAIL symbols after it. On
# release 2.5 symbols 1 to 3 after the last lock of the late case failed
# the copy test and the lane acquired again, and symbols 4, 7 and 8 of the
# early case failed with two lock losses, at every hold of 10 to 60 words.
PEAKY_LATE  = (3011, 1894.44, 14.74, 100_400)
PEAKY_EARLY = (3003, 1065.76, 14.93, 107_677)
PEAKY_GAP   = 272 * N_SYM // WORD_SAMPLES
PEAKY_TAIL  = 32


def peaky_scenario(name, symbols, link, ppm, seed, delay, level, resets=(), link_from=0, note=""):
    """Bring-up, a drawn data table and the sample resets of a peaky run."""
    table = drawn_table(seed)
    return Scenario(name, symbols, snr_db=PEAKY_SNR, sfo_ppm=ppm, delay=delay, adc_rms=level, seed=seed,
                    link=link, tx_tables=(loading.training_table(), table), tx_steps=[(PEAKY_DATA, 1, None)],
                    host=bring_up(table, start=2, fast=3), resets=list(resets), data_from=PEAKY_DATA,
                    noise_from=link_from or PEAKY_DATA + LEVEL_SYMBOLS, link_from=link_from, note=note)


def lock_cases():
    sparse = sparse_table()
    single = sparse_table(1)
    fast_link = channel.Link(tx_bandwidth=2e9, rx_bandwidth=2e9)
    lowpass = channel.Link(tx_bandwidth=2e9, rx_bandwidth=2e9, taps=tuple(0.7 ** np.arange(12)))
    one_bit = loading.full_table(1)
    lower = lower_tones_table()
    mixed = mixed_table()

    def peaky(name, ppm, seed, delay, level, last):
        symbols = int((last * WORD_SAMPLES - delay) // N_SYM) + PEAKY_TAIL
        resets = [(last - i * PEAKY_GAP, SHORT_HOLD) for i in (2, 1, 0)]
        return peaky_scenario(name, symbols, lowpass, ppm, seed, delay, level, resets,
                              note=f"One-pole 0.7 channel at 20 dB and {ppm:+.0f} ppm, a drawn table, three "
                                   "short sample-domain resets, the last ahead of the ordered PRBS stretch, "
                                   "one acquisition per reset and no lock loss")

    return [
        Scenario("lowpass_resets", 279, link=lowpass, delay=1500.1, seed=34, snr_db=20.0, adc_rms=15.4,
                 sfo_ppm=-50.0, tx_tables=(loading.training_table(), single), tx_steps=[(30, 1, None)],
                 host=bring_up(single, start=2, fast=3), resets=LOWPASS_RESETS,
                 note="One-pole 0.7 channel at 20 dB and -50 ppm, two sample-domain resets in "
                      "traffic, no lock loss allowed"),
        Scenario("dropout_edges", 92, link=fast_link, seed=14,
                 tx_tables=(loading.training_table(), sparse), tx_steps=[(30, 1, None)],
                 host=bring_up(sparse, start=2, fast=3),
                 dropouts=[(int(1500.3) + symbol * N_SYM + phase, length, "zeros")
                           for symbol, phase, length in DROPOUT_EDGES],
                 note="Four dark dropouts of one to two symbols at different phases in traffic, "
                      "each to be held in the same epoch"),
        Scenario("lowpass_acquire", 160, link=lowpass, delay=1900.7, seed=40, snr_db=20.0, adc_rms=15.4,
                 sfo_ppm=50.0, tx_tables=(loading.training_table(), one_bit), tx_steps=[(30, 1, None)],
                 host=bring_up(one_bit, start=2, fast=3), resets=ACQUIRE_RESETS,
                 note="One-pole 0.7 channel at 20 dB and +50 ppm, two sample-domain resets, every "
                      "symbol in lock for 24 symbols after each acquisition"),
        Scenario("lowpass_early_window", 96, link=lowpass, delay=1308.1, seed=137, snr_db=20.0,
                 adc_rms=15.4, sfo_ppm=50.0, tx_tables=(loading.training_table(), one_bit),
                 tx_steps=[(30, 1, None)], host=bring_up(one_bit, start=2, fast=3), resets=EARLY_RESETS,
                 note="One-pole 0.7 channel at 20 dB and +50 ppm, one sample-domain reset ahead of "
                      "data that drew the largest correlation early, every symbol in lock for 24 "
                      "symbols after each acquisition"),
        Scenario("bringup_switch", 70, link=lowpass, snr_db=np.inf, sfo_ppm=50.0, adc_rms=12.0,
                 tx_tables=(loading.training_table(), one_bit), tx_steps=[(SWITCH_AT, 1, None)],
                 host=bring_up(one_bit, start=2, fast=3),
                 note="One-pole 0.7 channel at +50 ppm without noise, bring-up table until the "
                      "change to one bit on every data tone, every symbol in lock through it"),
        Scenario("lowpass_stretch", 827, link=lowpass, delay=STRETCH_DELAY, seed=4, snr_db=20.0,
                 sfo_ppm=50.0, tx_tables=(loading.training_table(), lower), tx_steps=[(30, 1, None)],
                 host=bring_up(lower, start=2, fast=3), resets=STRETCH_RESETS,
                 sync_writes=[(0, SYNC_LOCK, 16 << 16 | 4), (0, SYNC_WINDOW, 4 << 8 | 8)],
                 note="One-pole 0.7 channel at 20 dB and +50 ppm, one bit on the lower 70 % of the "
                      "data tones, two sample-domain resets, the second ahead of the ordered PRBS "
                      "stretch, no symbol failing in lock"),
        Scenario("acquire_10db", 1220, link=IDEAL_LINK, delay=1500.3, seed=61, snr_db=10.0,
                 adc_rms=16.0, tx_tables=(loading.training_table(), mixed), tx_steps=[(30, 1, None)],
                 host=bring_up(mixed, start=2, fast=3),
                 resets=[(symbol_word(SHORT_FIRST) + i * SHORT_SPACING, SHORT_HOLD)
                         for i in range(SHORT_RESETS)],
                 note="Ideal channel at 10 dB, twelve sample-domain resets held about 0.3 us, "
                      "each 126 us after the last, seven or more locked at the link pins within "
                      "120 us"),
        peaky("lowpass_peaky_late", 50.0, *PEAKY_LATE),
        peaky("lowpass_peaky_early", -50.0, *PEAKY_EARLY),
    ]


# --------------------------------------------------------------------------
# Long runs, generated on demand and never committed
# --------------------------------------------------------------------------
DESIGN_SNR  = 30.0
TRAIN_UNTIL = 640
SAMPLE_RUN  = 1000

# The tap loop's time constant scales with the tone power, so at ADC_RMS the
# steps are four times those that suit the nominal level of section 3.6.6.
FAST_SHIFT   = 2
SETTLE_SHIFT = 4


def long_runs():
    training = loading.training_table()
    design = design_table(DESIGN_SNR)
    backoff = design_table(DESIGN_SNR, margin_db=loading.MARGIN_DB + 2.0)
    full = loading.full_table()
    wide = channel.Link(tx_bandwidth=2e9, rx_bandwidth=2e9)
    settle = [HostEvent(0, 300, "mu_shift", (SETTLE_SHIFT,))]
    runs = {}

    runs["converge"] = Scenario(
        "converge", 3000, tx_tables=(training, design), tx_steps=[(TRAIN_UNTIL, 1, None)],
        host=bring_up(design, start=10, fast=FAST_SHIFT) + settle,
        note="Bring-up on the 25 km link at the design SNR")

    # Tones next to the Nyquist frequency meet their own images and the
    # ringing of the band edge on any real optics and cannot carry six bits,
    # so full load runs back to back with an ideal DAC and a whole-sample
    # delay. It checks the data path at its largest payload, not the link.
    ideal = channel.Link(dac_rolloff=0.0, tx_bandwidth=np.inf, rx_bandwidth=np.inf,
                         fiber_length=0.0)
    runs["full_load"] = Scenario(
        "full_load", 3000, link=ideal, delay=1500.0, snr_db=45.0, tx_tables=(training, full),
        tx_steps=[(TRAIN_UNTIL, 1, None)], host=bring_up(full, start=10, fast=FAST_SHIFT) + settle,
        note="Six bits on every data tone over a wide link")

    runs["swap"] = Scenario(
        "swap", 2700, tx_tables=(training, design),
        tx_steps=[(TRAIN_UNTIL, 1, None), (1100, 0, backoff), (1500, 1, None), (2000, 0, None)],
        host=bring_up(design, start=10, fast=FAST_SHIFT) + settle
        + load_events(0, 900, 0, backoff) + load_events(0, 1300, 1, design)
        + [HostEvent(0, 1800, "table_ready", (0, 0)), HostEvent(0, 2150, "table_ready", (0, 1))],
        note="Swaps 1 to 0 and 0 to 1, then symbols that name table 0 while it is not ready")

    runs["reconverge"] = Scenario(
        "reconverge", 6000, tx_tables=(training, design), tx_steps=[(TRAIN_UNTIL, 1, None)],
        host=bring_up(design, start=10, fast=FAST_SHIFT) + settle,
        clock_losses=[(1400 * N_SYM + 333, 80000)],
        dropouts=[(3000 * N_SYM + 777, 80000, "zeros"), (4500 * N_SYM + 501, 400000, "noise")],
        note="ADC clock stopped for 100 us, later the signal lost for 100 us and for 500 us")

    for sign, name in ((1, "sfo_plus"), (-1, "sfo_minus")):
        runs[name] = Scenario(
            name, 5000, tx_tables=(training, design), tx_steps=[(TRAIN_UNTIL, 1, None)],
            sfo_ppm=sign * 50.0, host=bring_up(design, start=10, fast=FAST_SHIFT) + settle,
            note=f"{sign * 50:+d} ppm throughout")

    runs["snapshot"] = Scenario(
        "snapshot", 1400, tx_tables=(training, design), tx_steps=[(TRAIN_UNTIL, 1, None)],
        sfo_ppm=50.0, host=bring_up(design, start=10, fast=FAST_SHIFT) + settle,
        note=f"Snapshot of 31 symbols from the first pair after lane symbol {SAMPLE_RUN}")
    return runs


# --------------------------------------------------------------------------
# Case files
# --------------------------------------------------------------------------
def banner(name, what):
    return [f"// {name}  {what}",
            f"// Generated by {GENERATOR}, do not edit"]


def format_events(scenario, stream):
    lines = banner(f"{PREFIX}{scenario.name}.events", "Sample and host events")
    for event in stream.sample_events:
        if event.kind == "write":
            lines.append(f"word {event.word} write {event.write[0]:04x} {event.write[1]:08x}")
        else:
            lines.append(f"word {event.word} {event.kind} {event.length} resume {event.resume}")
    for sample, ppm in scenario.clock_rates:
        lines.append(f"word {sample // WORD_SAMPLES} rate {int(ppm)}")
    for word, text in stream.pin_events:
        lines.append(f"word {word} {text}")
    for event in sorted(scenario.host, key=HostEvent.key):
        args = event.args
        if event.kind == "table_write":
            text = f"{args[0]} " + " ".join(f"{v:04x}" for v in args[1])
        else:
            text = " ".join(str(int(a)) for a in args)
        lines.append(f"symbol {event.segment} {event.symbol} {event.kind} {text}")
    return "\n".join(lines) + "\n"


def format_samples(scenario, stream):
    lines = banner(f"{PREFIX}{scenario.name}.hex", "ADC words, sample 0 in bits 7:0")
    lines += [f"{channel.pack_word(word):016x}" for word in stream.words]
    return "\n".join(lines) + "\n"


def format_frames(scenario, lane):
    lines = banner(f"{PREFIX}{scenario.name}.frames", "Expected data frames, live flags taken as good")
    for frame in lane.frames:
        lines.append(f"frame {frame.segment} {frame.number} {frame.epoch} {frame.table} "
                     f"{frame.flags:02x} {len(frame.link)}")
        lines += [f"{code:x} {word:08x}" for code, word in frame.link]
    for request in lane.served:
        lines.append(f"tap {int(request.write)} {request.k} {request.symbol} "
                     f"{request.value[0] & 0xFFFFFF:06x} {request.value[1] & 0xFFFFFF:06x}")
    return "\n".join(lines) + "\n"


def case_files(scenario):
    stream, lane = run(scenario, track=True)
    return {
        f"{PREFIX}{scenario.name}.hex": format_samples(scenario, stream),
        f"{PREFIX}{scenario.name}.events": format_events(scenario, stream),
        f"{PREFIX}{scenario.name}.frames": format_frames(scenario, lane),
    }, stream, lane


def summary(scenario, stream, lane):
    count = BitChecker(stream.payload).count(lane.frames)
    valid = sum(frame.valid for frame in lane.frames)
    loaded = sum(frame.valid and len(frame.payload) > 0 for frame in lane.frames)
    later, earlier = word_crossings(lane.pair_hook.positions)
    return (f"{scenario.name:12s} symbols {scenario.symbols:4d}  frames {len(lane.frames):4d}  "
            f"valid {valid:4d}  with payload {loaded:4d}  bits {count.bits:7d}  "
            f"errors {count.errors:5d}  epochs {len({(f.segment, f.epoch) for f in lane.frames})}  "
            f"word crossings {later}/{earlier}")


def write_long(names, out):
    """Files of long runs for full-length testbench runs, never committed."""
    runs = long_runs()
    unknown = [name for name in names if name not in runs]
    if unknown:
        print(f"unknown long run {', '.join(unknown)}, choose from {', '.join(runs)}")
        return 1
    out.mkdir(parents=True, exist_ok=True)
    for name in names:
        files, stream, lane = case_files(runs[name])
        print(summary(runs[name], stream, lane))
        for file_name, text in files.items():
            (out / file_name).write_text(text)
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog=GENERATOR)
    parser.add_argument("--out", help="folder of the files, tests/cases by default")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    parser.add_argument("--long", nargs="+", metavar="RUN",
                        help="write the files of these long runs instead of the short cases")
    args = parser.parse_args(argv)

    if args.long:
        if args.check or not args.out:
            parser.error("--long needs --out and takes no --check")
        return write_long(args.long, Path(args.out))

    out = Path(args.out or Path(__file__).resolve().parents[2] / "tests" / "cases")
    differ = []
    expected = set()
    for scenario in short_cases():
        files, stream, lane = case_files(scenario)
        print(summary(scenario, stream, lane))
        for name, text in files.items():
            expected.add(name)
            path = out / name
            if args.check:
                if not path.exists() or path.read_text() != text:
                    differ.append(name)
            else:
                out.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
    stale = sorted(p.name for p in out.glob(PREFIX + "*") if p.name not in expected)
    if args.check and (differ or stale):
        for name in differ:
            print(f"differs from the generator: {out / name}")
        for name in stale:
            print(f"not written by the generator: {out / name}")
        return 1
    if args.check:
        print(f"{len(expected)} case files match the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
