# ==========================================================================
# stimulus.py  DMT test signal for the sync unit benches
# ==========================================================================

import numpy as np

N_FFT = 1024
N_CP  = 32
N_SYM = N_FFT + N_CP


# --------------------------------------------------------------------------
# Transmitter
# --------------------------------------------------------------------------
def qpsk_symbols(rng, count):
    """Real DMT symbols with prefix, QPSK on tones 1 to 511, unit power."""
    spectrum = np.zeros((count, N_FFT // 2 + 1), dtype=complex)
    spectrum[:, 1:512] = (rng.choice([-1.0, 1.0], (count, 511))
                          + 1j * rng.choice([-1.0, 1.0], (count, 511)))
    body = np.fft.irfft(spectrum, N_FFT, axis=1)
    body /= np.sqrt(np.mean(body ** 2))
    return np.concatenate([body[:, -N_CP:], body], axis=1).reshape(-1)


# --------------------------------------------------------------------------
# Channel
# --------------------------------------------------------------------------
LOWPASS = np.array([0.15, 0.5, 0.25, 0.1])


def resample(signal, ppm, start=0.0):
    """Sample the signal at t(n) = start + n (1 + ppm 1e-6) by windowed sinc."""
    ratio = 1.0 + ppm * 1e-6
    count = int((len(signal) - 40 - start) / ratio)
    times = start + np.arange(count) * ratio + 20
    base = np.floor(times).astype(np.int64)
    frac = times - base
    taps = np.arange(-15, 17)
    out = np.zeros(count)
    for tap in taps:
        offset = tap - frac
        window = 0.5 + 0.5 * np.cos(np.pi * offset / 17.0)
        out += signal[base + tap] * np.sinc(offset) * window
    return out


def channel(rng, tx, ppm=0.0, snr_db=22.0, start=0.0, taps=LOWPASS):
    rx = np.convolve(tx, taps / np.sqrt(np.sum(taps ** 2)))[:len(tx)]
    if ppm != 0.0 or start != 0.0:
        rx = resample(rx, ppm, start)
    noise = rng.standard_normal(len(rx)) * 10 ** (-snr_db / 20)
    return rx + noise


def adc(rx, rms=24.0):
    return np.clip(np.round(rx * rms), -128, 127).astype(np.int64)


def words(samples):
    count = len(samples) // 8
    return samples[:count * 8].reshape(count, 8)
