# ==========================================================================
# test_chain.py  Transmitter, channel, loading and lane-chain tests
# ==========================================================================

import types

import numpy as np
import pytest

from dmt import cases, channel, demap, lane, loading
from dmt.params import N_CP, N_FFT, PILOT_TONES, Prbs31, data_tones, pilot_values
from dmt.tx import PayloadPrbs, Transmitter


# --------------------------------------------------------------------------
# Transmitter
# --------------------------------------------------------------------------
def test_payload_prbs_matches_reference():
    fast = PayloadPrbs()
    bits = np.concatenate([fast.bits(n) for n in (1, 30, 31, 1000, 2970)])
    assert np.array_equal(bits, Prbs31().bits(len(bits)))


def spectrum_of(symbol, gain):
    assert np.allclose(symbol[:N_CP], symbol[-N_CP:])
    return np.fft.fft(symbol[N_CP:])[:N_FFT // 2] / (gain * N_FFT)


@pytest.mark.parametrize("table_number", [0, 1])
def test_symbol_carries_its_tones(table_number):
    design = cases.design_table()
    tx = Transmitter([loading.training_table(), design])
    symbol, bits, value = tx.symbol(table_number)
    assert np.allclose(spectrum_of(symbol, tx.gain), value, atol=1e-6)

    pilot_re, pilot_im = pilot_values(table_number)
    assert np.array_equal(value[PILOT_TONES], pilot_re + 1j * pilot_im)
    assert value[0] == 0
    assert len(bits) == loading.payload_bits(tx.tables[table_number])


def test_levels_demap_to_payload():
    tx = Transmitter([loading.training_table(), cases.design_table()])
    _, bits, value = tx.symbol(1)
    load, amp = loading.unpack(tx.tables[1])
    width_i, width_q = loading.axis_bits(load)
    safe = np.maximum(amp, 1)
    li = ((value.real / safe) + (1 << width_i) - 1) / 2
    lq = ((value.imag / safe) + (1 << width_q) - 1) / 2
    decisions = types.SimpleNamespace(bits=load, li=np.rint(li).astype(int),
                                      lq=np.where(width_q > 0, np.rint(lq), 0).astype(int))
    assert np.array_equal(demap.demap(decisions), bits)


def test_training_tones_send_reference():
    tx = Transmitter([loading.training_table()] * 2)
    _, bits, value = tx.symbol(0)
    tones = data_tones()
    assert len(bits) == 0
    assert np.all(np.abs(value[tones].real) == loading.TRAIN_AMP)
    assert np.all(np.abs(value[tones].imag) == loading.TRAIN_AMP)


# --------------------------------------------------------------------------
# Loading
# --------------------------------------------------------------------------
def test_equal_power_rule():
    bits = np.arange(7)
    power = loading.level_power(bits) * loading.equal_power_amp(bits) ** 2
    power[0] = 2.0 * loading.TRAIN_AMP ** 2
    assert np.allclose(power, 2.0 * loading.TRAIN_AMP ** 2, rtol=0.01)


def test_fixed_tables():
    tones = data_tones()
    bits, amp = loading.unpack(loading.training_table())
    assert np.all(bits == 0) and np.all(amp[tones] == 1024) and np.all(amp[PILOT_TONES] == 0)
    bits, _ = loading.unpack(loading.full_table())
    assert loading.payload_bits(loading.full_table()) == 495 * 6
    assert np.all(bits[tones] == 6)


def test_gap_loading_is_monotonic():
    snr = np.linspace(0.0, 50.0, 512)
    bits, _ = loading.unpack(loading.gap_table(snr))
    tones = data_tones()
    assert np.all(np.diff(bits[tones]) >= 0)
    assert bits[tones].min() == 0 and bits[tones].max() == 6


# --------------------------------------------------------------------------
# Channel
# --------------------------------------------------------------------------
def test_resampler_matches_direct_sum():
    rolloff = 0.06
    link = channel.Link(dac_rolloff=rolloff, tx_bandwidth=np.inf, rx_bandwidth=np.inf,
                        fiber_length=0.0)
    rng = np.random.default_rng(3)
    signal = rng.normal(0.0, 30.0, 3000)
    times = channel.sample_times(3000, 100.3, 50.0)
    out = channel.resample(signal, times, channel.impulse_table(link))

    n = np.arange(len(signal))
    for m in (300, 1234, 2800):
        t = times[m] - n
        pulse = np.sinc(t) * np.cos(np.pi * rolloff * t) / (1.0 - (2.0 * rolloff * t) ** 2)
        assert abs(np.sum(signal * pulse) - out[m]) < 0.01 * 30.0


def test_synchronous_link_keeps_tones():
    tx = Transmitter([loading.training_table()] * 2)
    stream = tx.run([0] * 8)
    link = channel.Link(dac_rolloff=0.0, tx_bandwidth=np.inf, rx_bandwidth=np.inf, fiber_length=0.0)
    ch = channel.Channel(link=link, delay=0.0, snr_db=200.0)
    analog = ch.analog(stream.samples, len(stream.samples), tx.tone_power(0))
    gain = ch.rx_gain(tx.tone_power(0)) * tx.gain
    _, _, value = Transmitter([loading.training_table()] * 2).symbol(0)
    got = spectrum_of(analog[4 * 1056:5 * 1056], gain)
    assert np.allclose(got[1:], value[1:], rtol=1e-6, atol=1e-3)


def test_adc_events():
    samples = np.arange(100)
    assert len(channel.clock_loss(samples, 10, 30)) == 70
    assert channel.quantize(np.array([-300.0, -128.4, 0.4, 126.6, 500.0])).tolist() == [-128, -128, 0, 127, 127]
    words = channel.to_words(np.arange(16) - 8)
    assert channel.pack_word(words[0]) & 0xFF == 0xF8
    port_a, port_b = channel.ports(np.arange(16))
    assert port_a.tolist() == list(range(0, 16, 2)) and port_b.tolist() == list(range(1, 16, 2))
    lost = channel.dropout(np.ones(10), 8, 5, np.zeros(5))
    assert lost.tolist() == [1.0] * 8 + [0.0] * 2


# --------------------------------------------------------------------------
# Lane chain and error counting
# --------------------------------------------------------------------------
@pytest.fixture(scope="module")
def normal_run():
    scenario = cases.short_cases()[0]
    return cases.run(scenario, track=True)


def test_short_case_decodes_clean(normal_run):
    stream, run_lane = normal_run
    count = lane.BitChecker(stream.payload).count(run_lane.frames)
    assert count.bits > 20000 and count.errors == 0 and count.unmatched == 0
    assert all(frame.valid for frame in run_lane.frames)


def test_checker_sees_a_planted_error(normal_run):
    stream, run_lane = normal_run
    frames = [lane.Frame(**vars(frame)) for frame in run_lane.frames]
    loaded = next(i for i, frame in enumerate(frames) if len(frame.bits))
    frames[loaded].bits = frames[loaded].bits.copy()
    frames[loaded].bits[7] ^= 1
    count = lane.BitChecker(stream.payload).count(frames)
    assert count.errors == 1


def test_host_tap_access_is_reported(normal_run):
    _, run_lane = normal_run
    served = [(request.write, request.k) for request in run_lane.served]
    assert served == [(False, 100), (True, 101), (False, 101)]
    assert run_lane.served[1].value == (1 << 18, 0)
    numbers = [request.symbol for request in run_lane.served]
    assert numbers == sorted(numbers) and numbers[0] >= 30
