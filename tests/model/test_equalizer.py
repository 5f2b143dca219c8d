# ==========================================================================
# test_equalizer.py  Slicer, training, tap holds and convergence
# ==========================================================================

import math

import numpy as np
import pytest

from dmt import demap, equalizer
from dmt.params import Tag
from dmt.pilot import PhaseEst

import spec_ref

GAIN_K = 1.646760
IDLE = [0] + spec_ref.PILOT_TONES.tolist()
DATA = spec_ref.data_tones()
LOCKED = Tag(number=7, lock=1)
FLAT = PhaseEst(theta0=0, slope=0, table_sel=0, fit_ok=1)


def entry(b, amplitude):
    return (b << 12) | amplitude


def load(engine, table, b, amplitude):
    b = np.broadcast_to(b, 512)
    amplitude = np.broadcast_to(amplitude, 512)
    for k in range(512):
        engine.host_table_write(table, k, entry(int(b[k]), int(amplitude[k])))


def tones(values):
    return (np.round(values.real).astype(np.int64), np.round(values.imag).astype(np.int64))


def run(engine, x, tag=LOCKED, est=FLAT, **kwargs):
    return engine.process_symbol(tag, est, x[0], x[1], **kwargs)


def random_tones(rng, scale=300):
    return tones(scale * np.exp(2j * np.pi * rng.uniform(size=512)))


def read_tap(engine, k):
    request = engine.host_tap_read(k)
    engine.idle_pass()
    return request.value


# --------------------------------------------------------------------------
# Slicer of section 3.6.5
# --------------------------------------------------------------------------
@pytest.mark.parametrize("axis_bits", [0, 1, 2, 3])
def test_slice_axis_levels(axis_bits):
    levels = 1 << axis_bits
    for amplitude in (1, 7, 223, 1024, 4095):
        points = [2 * amplitude * spec_ref.level_value(l, axis_bits) for l in range(levels)]
        if axis_bits == 0:
            points = [0]
        for level, point in enumerate(points):
            for y in (point - 2 * amplitude, point, point + 2 * amplitude - 1):
                got = equalizer.slice_axis(np.array([y]), np.array([amplitude]), axis_bits)
                assert (int(got[0][0]), int(got[1][0])) == (level, point), (y, amplitude)

        # Values beyond the grid go to the outer points
        far = 65535
        for y, level in ((far, levels - 1), (-far, 0)):
            got = equalizer.slice_axis(np.array([y]), np.array([amplitude]), axis_bits)
            if axis_bits:
                assert int(got[0][0]) == level
                assert int(got[1][0]) == points[level]


def test_slice_on_thresholds():
    amplitude = 100
    for axis_bits in (1, 2, 3):
        half = (1 << axis_bits) // 2
        for m in range(-(half - 1), half):
            threshold = 4 * amplitude * m
            upper = half + m
            got = equalizer.slice_axis(np.array([threshold, threshold - 1]),
                                       np.array([amplitude, amplitude]), axis_bits)
            assert int(got[0][0]) == upper
            assert int(got[0][1]) == upper - 1


# --------------------------------------------------------------------------
# Decisions with the taps at zero
# --------------------------------------------------------------------------
def test_training_tones_at_power_up():
    rng = np.random.default_rng(51)
    engine = equalizer.EqualizerEngine()
    decisions = run(engine, random_tones(rng))

    # Y is zero, so the error is the training value 2 a R(k) in half units
    k = np.array(DATA)
    assert np.all(np.asarray(decisions.err_re)[k] == 2048 * spec_ref.REF[k].real)
    assert np.all(np.asarray(decisions.err_im)[k] == 2048 * spec_ref.REF[k].imag)
    assert np.all(np.asarray(decisions.adapt)[DATA] == 1)
    assert np.all(np.asarray(decisions.adapt)[IDLE] == 0)
    assert not np.any(decisions.valid) and not np.any(decisions.bits)
    assert len(demap.demap(decisions)) == 0


def test_data_tones_with_zero_taps():
    rng = np.random.default_rng(52)
    engine = equalizer.EqualizerEngine()
    b = rng.integers(1, 7, 512)
    amplitude = rng.integers(1, 4096, 512)
    load(engine, 0, b, amplitude)
    decisions = run(engine, random_tones(rng))

    # Y = 0 sits on the middle threshold and goes to the upper point
    k = np.array(DATA)
    bits_i, bits_q = (b + 1) // 2, b // 2
    assert np.all(np.asarray(decisions.bits)[k] == b[k])
    assert np.all(np.asarray(decisions.valid)[k] == 1)
    assert np.all(np.asarray(decisions.li)[k] == (1 << bits_i[k]) // 2)
    assert np.all(np.asarray(decisions.lq)[k] == np.where(bits_q[k] > 0, (1 << bits_q[k]) // 2, 0))
    assert np.all(np.asarray(decisions.err_re)[k] == 2 * amplitude[k])
    assert np.all(np.asarray(decisions.err_im)[k] == np.where(bits_q[k] > 0, 2 * amplitude[k], 0))

    # Entries of tone 0 and the pilots are ignored
    assert not np.any(np.asarray(decisions.valid)[IDLE])
    assert not np.any(np.asarray(decisions.adapt)[IDLE])


def test_unused_entries():
    rng = np.random.default_rng(53)
    engine = equalizer.EqualizerEngine()
    b = np.where(np.arange(512) % 3 == 0, 7, 0)
    amplitude = np.where(np.arange(512) % 3 == 1, 0, 500)
    load(engine, 0, b, amplitude)
    x = random_tones(rng)
    first = run(engine, x)
    second = run(engine, x)

    training = [k for k in DATA if k % 3 == 2]
    unused = [k for k in DATA if k % 3 != 2]
    assert np.all(np.asarray(first.adapt)[unused] == 0)
    assert np.all(np.asarray(first.adapt)[training] == 1)
    assert not np.any(first.valid) and not np.any(first.bits)
    assert len(demap.demap(first)) == 0
    assert all(read_tap(engine, k) == (0, 0) for k in unused[:5])
    assert all(read_tap(engine, k) != (0, 0) for k in training[:5])
    assert np.all(np.asarray(second.err_re)[training] != np.asarray(first.err_re)[training])


# --------------------------------------------------------------------------
# Tap loop arithmetic of sections 3.6.4 to 3.6.6
# --------------------------------------------------------------------------
def clamp(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def spec_slice(y, amplitude, axis_bits):
    if axis_bits == 0:
        return 0, 0
    half = (1 << axis_bits) // 2
    level = sum(1 for m in range(-(half - 1), half) if y >= 4 * amplitude * m)
    return level, 2 * amplitude * spec_ref.level_value(level, axis_bits)


@pytest.mark.parametrize("mu_shift", [0, 3, 8, 15])
def test_tap_update_exact(mu_shift):
    rng = np.random.default_rng(90 + mu_shift)
    chosen = [1, 2, 3, 5, 7, 100, 257, 511]
    entries = {k: (int(rng.integers(1, 7)), int(rng.integers(1, 4096))) for k in chosen}
    entries[7] = (0, 700)
    engine = equalizer.EqualizerEngine()
    taps = {}
    for k in chosen:
        engine.host_table_write(0, k, entry(*entries[k]))
        taps[k] = (int(rng.integers(-(1 << 22), 1 << 22)), int(rng.integers(-(1 << 22), 1 << 22)))
        engine.host_tap_write(k, *taps[k])
        engine.idle_pass()

    x_re = rng.integers(-3000, 3000, 512)
    x_im = rng.integers(-3000, 3000, 512)
    theta0 = int(rng.integers(1 << 16))
    slope = int(rng.integers(-(1 << 19), 1 << 19))
    est = PhaseEst(theta0=theta0, slope=slope, table_sel=0, fit_ok=1)
    decisions = engine.process_symbol(LOCKED, est, x_re, x_im, None, 1, mu_shift, 0)

    # X' comes from the lane CORDIC, whose accuracy is tested on its own
    for k in chosen:
        b, amplitude = entries[k]
        angle = ((theta0 << 8) + slope * k) % (1 << 24)
        rot_re, rot_im = (int(v) for v in equalizer.rotate(int(x_re[k]), int(x_im[k]), angle))
        w_re, w_im = taps[k]
        short_re, short_im = w_re >> 6, w_im >> 6
        y_re = clamp((short_re * rot_re - short_im * rot_im + 512) >> 10, 18)
        y_im = clamp((short_re * rot_im + short_im * rot_re + 512) >> 10, 18)

        if b == 0:
            li, lq = 0, 0
            d_re = 2 * amplitude * int(spec_ref.REF[k].real)
            d_im = 2 * amplitude * int(spec_ref.REF[k].imag)
        else:
            bits_i, bits_q = spec_ref.axis_split(b)
            li, d_re = spec_slice(y_re, amplitude, bits_i)
            lq, d_im = spec_slice(y_im, amplitude, bits_q)
            assert (decisions.li[k], decisions.lq[k]) == (li, lq)
        e_re, e_im = clamp(d_re - y_re, 18), clamp(d_im - y_im, 18)
        assert (decisions.err_re[k], decisions.err_im[k]) == (e_re, e_im), k

        g_re = e_re * rot_re + e_im * rot_im
        g_im = e_im * rot_re - e_re * rot_im
        half = (1 << (mu_shift - 1)) if mu_shift else 0
        new = (clamp(w_re + ((g_re + half) >> mu_shift), 24),
               clamp(w_im + ((g_im + half) >> mu_shift), 24))
        assert tuple(int(v) for v in read_tap(engine, k)) == new, k


# --------------------------------------------------------------------------
# Holding a tap, section 3.6.7
# --------------------------------------------------------------------------
def hold_case(engine, x, **kwargs):
    """Runs a pass and then a normal one, which shows the taps still at zero."""
    first = run(engine, x, **kwargs)
    probe = run(engine, x)
    k = np.array(EVEN_ODD[1])
    untouched = ((np.asarray(probe.err_re)[k] == 2048 * spec_ref.REF[k].real)
                 & (np.asarray(probe.err_im)[k] == 2048 * spec_ref.REF[k].imag))
    return first, untouched


EVEN_ODD = ([k for k in DATA if k % 2 == 0], [k for k in DATA if k % 2 == 1])


def half_data_engine():
    engine = equalizer.EqualizerEngine()
    load(engine, 0, np.where(np.arange(512) % 2 == 0, 2, 0), 1024)
    return engine


def test_adapts_normally():
    rng = np.random.default_rng(54)
    x = random_tones(rng)
    engine = half_data_engine()
    first, untouched = hold_case(engine, x)
    assert not np.any(untouched)
    assert np.all(np.asarray(first.adapt)[DATA] == 1)
    assert first.table == 0 and first.table_ready == 1


@pytest.mark.parametrize("condition", ["no_lock", "no_fit", "freeze"])
def test_hold_conditions(condition):
    rng = np.random.default_rng(55)
    x = random_tones(rng)
    engine = half_data_engine()
    kwargs = {}
    if condition == "no_lock":
        kwargs["tag"] = Tag(number=7, lock=0)
    elif condition == "no_fit":
        kwargs["est"] = PhaseEst(theta0=0, slope=0, table_sel=0, fit_ok=0)
    else:
        kwargs["freeze"] = 1
    first, untouched = hold_case(engine, x, **kwargs)
    assert np.all(untouched)
    assert not np.any(first.adapt)

    # The decisions of a held pass are still made
    k = np.array(EVEN_ODD[0])
    assert np.all(np.asarray(first.valid)[k] == 1)
    assert np.all(np.asarray(first.bits)[k] == 2)
    assert len(demap.demap(first)) == 2 * len(k)


def test_hold_on_table_not_ready():
    rng = np.random.default_rng(56)
    x = random_tones(rng)
    engine = half_data_engine()
    load(engine, 1, 2, 1000)
    named_one = PhaseEst(theta0=0, slope=0, table_sel=1, fit_ok=1)

    first, untouched = hold_case(engine, x, est=named_one, table_ready=1)
    assert first.table == 1 and first.table_ready == 0
    assert np.all(untouched) and not np.any(first.adapt)
    assert np.all(np.asarray(first.bits)[DATA] == 2)
    assert np.all(np.asarray(first.valid)[DATA] == 1)
    assert len(demap.demap(first)) == 2 * len(DATA)

    engine = half_data_engine()
    load(engine, 1, 2, 1000)
    first, untouched = hold_case(engine, x, est=named_one, table_ready=2)
    assert first.table == 1 and first.table_ready == 1
    assert not np.any(untouched)

    first, untouched = hold_case(half_data_engine(), x, table_ready=2)
    assert first.table == 0 and first.table_ready == 0
    assert np.all(untouched)


# --------------------------------------------------------------------------
# Rotation of section 3.6.3
# --------------------------------------------------------------------------
def test_rotation_angle():
    rng = np.random.default_rng(57)
    for _ in range(500):
        theta0 = int(rng.integers(1 << 16))
        slope = int(rng.integers(-(1 << 19), 1 << 19))
        k = int(rng.integers(512))
        want = ((theta0 << 8) + slope * k) % (1 << 24)
        assert int(equalizer.rotation_angle(theta0, slope, k)) == want


def test_rotate_accuracy():
    rng = np.random.default_rng(58)
    x = rng.integers(-32768, 32768, 2000) + 1j * rng.integers(-32768, 32768, 2000)
    x[:1000] = np.round(x[:1000] / 33)
    angle = rng.integers(0, 1 << 24, 2000)
    got_re, got_im = equalizer.rotate(x.real.astype(np.int64), x.imag.astype(np.int64), angle)
    ideal = GAIN_K * x * np.exp(-2j * np.pi * angle / (1 << 24))

    # Angle error 5e-4 of |X| plus twelve truncations of a quarter LSB
    # that later stages grow by at most K
    bound = 5.0e-4 * np.abs(ideal) + 12 * math.sqrt(2) * 0.25 * GAIN_K + 0.71
    assert np.all(np.abs(np.asarray(got_re) + 1j * np.asarray(got_im) - ideal) <= bound)
    assert np.all(np.abs(np.asarray(got_re)) < (1 << 17))


# --------------------------------------------------------------------------
# Convergence on a channel
# --------------------------------------------------------------------------
def channel(rng, flat=None):
    if flat is not None:
        return np.full(512, flat, dtype=complex)
    gain = rng.uniform(0.12, 0.3, 512)
    return gain * np.exp(2j * np.pi * rng.uniform(size=512))


def training_tones(response):
    return tones(response * 1024 * spec_ref.REF)


def test_flat_channel_converges():
    response = channel(None, flat=0.2 * np.exp(0.7j))
    engine = equalizer.EqualizerEngine()
    x = training_tones(response)
    mu_shift = 6
    k = np.array(DATA)

    # The error shrinks by 1 - |X'|^2 / 2^(mu_shift + 16) each symbol
    start = run(engine, x, mu_shift=mu_shift)
    size0 = np.abs(np.asarray(start.err_re)[k] + 1j * np.asarray(start.err_im)[k])
    for _ in range(19):
        run(engine, x, mu_shift=mu_shift)
    later = run(engine, x, mu_shift=mu_shift)
    size20 = np.abs(np.asarray(later.err_re)[k] + 1j * np.asarray(later.err_im)[k])
    power = (GAIN_K * 0.2 * 1024 * math.sqrt(2)) ** 2
    factor = (1 - power / 2 ** (mu_shift + 16)) ** 20
    assert np.all(np.abs(size20 / size0 - factor) < 0.03)

    for _ in range(300):
        last = run(engine, x, mu_shift=mu_shift)
    assert np.max(np.abs(np.asarray(last.err_re)[k])) <= 2
    assert np.max(np.abs(np.asarray(last.err_im)[k])) <= 2

    # Converged tap 2 / (K H) in Q8.16
    want = 2 / (GAIN_K * response[0]) * (1 << 16)
    for tone in (1, 100, 333, 511):
        re, im = read_tap(engine, tone)
        assert abs(complex(re, im) - want) < 0.003 * abs(want)


def converged_engine(rng, response, mu_shift=5, symbols=300):
    engine = equalizer.EqualizerEngine()
    x = training_tones(response)
    for _ in range(symbols):
        run(engine, x, mu_shift=mu_shift)
    return engine


@pytest.mark.parametrize("b", [1, 2, 3, 4, 5, 6])
def test_constellation_every_level(b):
    rng = np.random.default_rng(60 + b)
    response = channel(rng)
    engine = converged_engine(rng, response)
    amplitude = [1448, 1024, 591, 458, 284, 223][b - 1]
    load(engine, 0, b, amplitude)

    bits_i, bits_q = spec_ref.axis_split(b)
    points = (1 << bits_i) * (1 << bits_q)
    li = np.zeros(512, dtype=int)
    lq = np.zeros(512, dtype=int)
    for position, k in enumerate(DATA):
        point = (position + b) % points
        li[k], lq[k] = point % (1 << bits_i), point // (1 << bits_i)
    value = amplitude * (np.vectorize(spec_ref.level_value)(li, bits_i)
                         + 1j * np.vectorize(spec_ref.level_value)(lq, bits_q))
    decisions = run(engine, tones(response * value))

    # Every point lands well inside its decision region
    k = np.array(DATA)
    assert np.all(np.asarray(decisions.li)[k] == li[k])
    assert np.all(np.asarray(decisions.lq)[k] == lq[k])
    assert np.all(np.asarray(decisions.bits)[k] == b)
    assert np.max(np.abs(np.asarray(decisions.err_re)[k])) < amplitude / 2
    assert np.max(np.abs(np.asarray(decisions.err_im)[k])) < amplitude / 2

    want = []
    for tone in DATA:
        want += spec_ref.tone_bits(b, li[tone], lq[tone])
    assert [int(bit) for bit in demap.demap(decisions)] == want


def test_rotation_removed_by_estimate():
    rng = np.random.default_rng(67)
    response = channel(rng)
    engine = converged_engine(rng, response)
    theta0, slope = 12345, -3 * (1 << 14)
    k = np.arange(512)
    turn = theta0 / (1 << 16) + slope * k / (1 << 24)
    x = tones(response * 1024 * spec_ref.REF * np.exp(2j * np.pi * turn))
    est = PhaseEst(theta0=theta0, slope=slope, table_sel=0, fit_ok=1)
    decisions = run(engine, x, est=est)

    # The errors stay within 2 % of the training value of 2,048 half units
    data = np.array(DATA)
    assert np.max(np.abs(np.asarray(decisions.err_re)[data])) < 41
    assert np.max(np.abs(np.asarray(decisions.err_im)[data])) < 41


# --------------------------------------------------------------------------
# Host tap access, section 3.6.9
# --------------------------------------------------------------------------
def test_host_tap_write_and_read():
    rng = np.random.default_rng(68)
    x = random_tones(rng)
    engine = equalizer.EqualizerEngine()
    write = engine.host_tap_write(40, 5000, -7000)
    run(engine, x, tag=Tag(number=9, lock=1))
    assert write.symbol == 9 and write.value == (5000, -7000)

    # The host value replaces the write-back, so the next pass sees it
    read = engine.host_tap_read(40)
    decisions = run(engine, x, tag=Tag(number=10, lock=1), freeze=1)
    assert read.value == (5000, -7000) and read.symbol == 10
    training = 2048 * spec_ref.REF[40]
    assert complex(decisions.err_re[40], decisions.err_im[40]) != training

    # A read in an adapting pass returns the tap after that update
    read = engine.host_tap_read(40)
    run(engine, x, tag=Tag(number=11, lock=1))
    after = engine.host_tap_read(40)
    engine.idle_pass()
    assert read.value == after.value and read.value != (5000, -7000)
    assert after.symbol == 11

    # A reset drops queued requests and keeps the taps, and an idle pass
    # after it is labelled 0
    dropped = engine.host_tap_read(40)
    engine.reset()
    later = engine.host_tap_read(40)
    engine.idle_pass()
    assert dropped.value is None
    assert later.value == after.value and later.symbol == 0

    # A pilot tone holds its tap but takes a host write like any other
    engine.host_tap_write(16, -1234, 4321)
    run(engine, x, tag=Tag(number=12, lock=1))
    assert read_tap(engine, 16) == (-1234, 4321)


# --------------------------------------------------------------------------
# Saturation of Y, e and the tap, section 3.6.4
# --------------------------------------------------------------------------
def test_saturation():
    positive = next(k for k in DATA if spec_ref.REF[k].real > 0)
    negative = next(k for k in DATA if spec_ref.REF[k].real < 0)
    engine = equalizer.EqualizerEngine()
    load(engine, 0, 0, 4095)
    engine.host_tap_write(positive, -(1 << 23), 0)
    engine.host_tap_write(negative, -(1 << 23), 0)
    x = (np.full(512, 30000, dtype=np.int64), np.zeros(512, dtype=np.int64))
    run(engine, x, freeze=1)
    run(engine, x, freeze=1)

    # Y is driven far below -2^17 and clamps there, so e = D + 2^17 clamps
    # too where the training value is positive
    decisions = run(engine, x, mu_shift=8)
    assert decisions.err_re[positive] == (1 << 17) - 1
    assert decisions.err_re[negative] == (1 << 17) - 2 * 4095

    # The update would carry the tap past 2^23 - 1
    for k in (positive, negative):
        assert read_tap(engine, k)[0] == (1 << 23) - 1
