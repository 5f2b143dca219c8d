# ==========================================================================
# channel.py  25 km IM/DD link, sampling offset and 8-bit ADC
# ==========================================================================

from dataclasses import dataclass, field

import numpy as np

from .params import N_CP, N_FFT, PILOT_TONES, WORD_SAMPLES

SAMPLE_RATE = 800e6
LIGHT_SPEED = 299792458.0

# Resampler taps and phases
TAPS_BEFORE = 24
TAPS_AFTER  = 40
PHASES      = 1024
CHUNK       = 1 << 17


# --------------------------------------------------------------------------
# Link figures
# --------------------------------------------------------------------------
@dataclass
class Link:
    """Assumed figures of the link, not measured.

    The transmitter DAC interpolates with a raised-cosine edge about the
    Nyquist frequency, so only the tones above (1 - rolloff) fs / 2 meet
    their images. One low-pass stands for the driver and the laser, another
    for the photodiode, the TIA and the ADC front end. The fiber adds the
    power fading of chromatic dispersion, whose first null is near 12 GHz
    for 25 km at 1550 nm, so it is almost flat across the 400 MHz band.

    taps, when given, adds a channel of taps one sample apart, such as the
    low-pass channels of the lock test's loop runs. It is applied in the
    response, so the resampler and the sampling offset act on it as well.
    """

    dac_rolloff:   float = 0.06
    tx_bandwidth:  float = 300e6
    tx_order:      int   = 2
    rx_bandwidth:  float = 350e6
    rx_order:      int   = 4
    fiber_length:  float = 25e3
    dispersion:    float = 17e-6       # s/m^2, 17 ps/(nm km)
    wavelength:    float = 1550e-9
    taps:          tuple = None

    def response(self, freq):
        """Analog response to one transmitter sample."""
        freq = np.asarray(freq, dtype=float)
        h = raised_cosine(freq, self.dac_rolloff).astype(complex)
        h *= butterworth(freq, self.tx_bandwidth, self.tx_order)
        h *= butterworth(freq, self.rx_bandwidth, self.rx_order)
        if self.taps is not None:
            h *= fir_response(freq, self.taps)
        beta = np.pi * self.wavelength ** 2 * self.dispersion * self.fiber_length / LIGHT_SPEED
        return h * np.cos(beta * freq ** 2)

    def tone_response(self):
        """Response at each tone with the images folded back, as a synchronous ADC sees it."""
        freq = np.arange(N_FFT // 2) * SAMPLE_RATE / N_FFT
        return sum(self.response(freq + m * SAMPLE_RATE) for m in (-1, 0, 1))


def fir_response(freq, taps):
    """Channel of taps one sample apart, scaled to unit energy."""
    taps = np.asarray(taps, dtype=float)
    taps = taps / np.sqrt(np.sum(taps ** 2))
    h = np.zeros(np.shape(freq), dtype=complex)
    for k, tap in enumerate(taps):
        h += tap * np.exp(-2j * np.pi * freq * k / SAMPLE_RATE)
    return h


def raised_cosine(freq, rolloff):
    edge = np.abs(freq) / (SAMPLE_RATE / 2)
    if rolloff <= 0.0:
        return np.where(edge < 1.0, 1.0, np.where(edge == 1.0, 0.5, 0.0))
    low, high = 1.0 - rolloff, 1.0 + rolloff
    ramp = 0.5 + 0.5 * np.cos(np.pi * (edge - low) / (high - low))
    return np.where(edge <= low, 1.0, np.where(edge >= high, 0.0, ramp))


def butterworth(freq, bandwidth, order):
    s = 1j * freq / bandwidth
    h = np.ones_like(s)
    for i in range(order):
        pole = np.exp(1j * np.pi * (2 * i + order + 1) / (2 * order))
        h = h * (-pole) / (s - pole)
    return h


# --------------------------------------------------------------------------
# Resampler
# --------------------------------------------------------------------------
def impulse_table(link, bins=4096):
    """Pulse response g(t) of one transmitter sample on PHASES points per sample.

    Row p, column j holds g(p / PHASES + TAPS_AFTER - 1 - j), the weight of
    input n = floor(t) - TAPS_AFTER + 1 + j for an output at time t with
    fraction p / PHASES.
    """
    length = bins * PHASES
    q = np.fft.fftfreq(length, 1.0 / length)
    wave = PHASES * np.fft.ifft(link.response(q * SAMPLE_RATE / bins)).real

    span = TAPS_BEFORE + TAPS_AFTER
    index = np.arange(-TAPS_BEFORE * PHASES, TAPS_AFTER * PHASES)
    curve = wave[index % length]
    table = np.zeros((PHASES, span))
    phase = np.arange(PHASES)
    for j in range(span):
        table[:, j] = curve[phase + (TAPS_AFTER - 1 - j + TAPS_BEFORE) * PHASES]
    return table


def sample_times(count, delay, sfo_ppm):
    """Transmitter time, in samples, of every ADC sample.

    sfo_ppm is a number or a list of (first ADC sample, ppm) steps. A
    positive offset is an ADC clock faster than the transmitter's.
    """
    if np.isscalar(sfo_ppm):
        sfo_ppm = [(0, sfo_ppm)]
    step = np.empty(count)
    for i, (start, ppm) in enumerate(sfo_ppm):
        stop = sfo_ppm[i + 1][0] if i + 1 < len(sfo_ppm) else count
        step[start:stop] = 1.0 / (1.0 + ppm * 1e-6)
    times = np.concatenate(([0.0], np.cumsum(step[:-1])))
    return times - delay


def resample(signal, times, table):
    span = table.shape[1]
    padded = np.concatenate((np.zeros(span), signal, np.zeros(span)))
    out = np.empty(len(times))
    for start in range(0, len(times), CHUNK):
        t = times[start:start + CHUNK]
        scaled = np.rint((t - np.floor(t)) * PHASES).astype(np.int64)
        whole = np.floor(t).astype(np.int64) + scaled // PHASES
        phase = scaled % PHASES
        base = np.clip(whole - TAPS_AFTER + 1 + span, 0, len(padded) - span)
        window = padded[base[:, None] + np.arange(span)]
        out[start:start + CHUNK] = np.einsum('ij,ij->i', window, table[phase])
    return out


# --------------------------------------------------------------------------
# Receiver front end
# --------------------------------------------------------------------------
# Pulse tables by link. A table takes several seconds to form, and the
# figure runs build many streams over the same few links in one process.
PULSE_TABLES = {}


def pulse_table(link):
    key = repr(link)
    if key not in PULSE_TABLES:
        PULSE_TABLES[key] = impulse_table(link)
    return PULSE_TABLES[key]


@dataclass
class Channel:
    link:      Link  = field(default_factory=Link)
    delay:     float = 517.25
    snr_db:    float = 30.0
    adc_rms:   float = 28.0
    sfo_ppm:   object = 0.0
    seed:      int   = 1

    def __post_init__(self):
        self.table = pulse_table(self.link)
        self.rng = np.random.default_rng(self.seed)

    def rx_gain(self, tone_power):
        """Gain that brings the mean signal power at the ADC to adc_rms^2."""
        power = float(np.sum(tone_power * np.abs(self.link.tone_response()) ** 2))
        return self.adc_rms / np.sqrt(power)

    def noise_rms(self):
        return self.adc_rms * 10.0 ** (-self.snr_db / 20.0)

    def tone_snr_db(self, tone_power):
        """Per-tone SNR at the FFT from the link noise, the ADC step and the DAC image.

        The image of tone k folds onto tone k with a phase that follows the
        sampling offset, so it is counted as noise, not as part of the tone.
        """
        freq = np.arange(N_FFT // 2) * SAMPLE_RATE / N_FFT
        gain = self.rx_gain(tone_power) ** 2 * tone_power
        signal = gain * np.abs(self.link.response(freq)) ** 2
        image = gain * np.abs(self.link.response(SAMPLE_RATE - freq)) ** 2
        noise = 2.0 * (self.noise_rms() ** 2 + 1.0 / 12.0) / N_FFT + image
        with np.errstate(divide="ignore", invalid="ignore"):
            return 10.0 * np.log10(signal / noise)

    def analog(self, signal, count, tone_power):
        times = sample_times(count, self.delay, self.sfo_ppm)
        clean = self.rx_gain(tone_power) * resample(signal, times, self.table)
        return clean + self.noise(count)

    def leveled(self, signal, count, span):
        """Signal without noise, scaled so that its power over span is adc_rms^2.

        span is (first, stop) in ADC samples, so the level follows the
        table sent there rather than the bring-up table.
        """
        clean = resample(signal, sample_times(count, self.delay, self.sfo_ppm), self.table)
        first, stop = span
        return clean * (self.adc_rms / np.sqrt(np.mean(clean[first:stop] ** 2)))

    def receive(self, signal, count, tone_power):
        return quantize(self.analog(signal, count, tone_power))

    def noise(self, count):
        return self.rng.normal(0.0, self.noise_rms(), count)


def quantize(analog):
    return np.clip(np.rint(analog), -128, 127).astype(np.int64)


# --------------------------------------------------------------------------
# Stream events
# --------------------------------------------------------------------------
def dropout(analog, start, length, fill):
    """Signal loss at the ADC input, fill being zeros or receiver noise alone."""
    out = analog.copy()
    out[start:start + length] = fill[:len(out[start:start + length])]
    return out


def clock_loss(samples, start, length):
    """ADC clock stopped for length sample times, so those samples never exist."""
    return np.concatenate((samples[:start], samples[start + length:]))


def corrupt(samples, positions, rng):
    out = samples.copy()
    out[positions] = rng.integers(-128, 128, len(positions))
    return out


def scramble_pilots(symbol, rng):
    """Transmitted symbol with each pilot turned by its own random phase.

    The prefix is formed again from the new body, so the symbol stays
    cyclic and only the pilot fit can see the change.
    """
    body = np.fft.rfft(np.asarray(symbol[N_CP:], dtype=float))
    body[PILOT_TONES] *= np.exp(2j * np.pi * rng.random(len(PILOT_TONES)))
    body = np.fft.irfft(body, N_FFT)
    return np.concatenate((body[-N_CP:], body))


# --------------------------------------------------------------------------
# Words and ports
# --------------------------------------------------------------------------
def to_words(samples):
    count = len(samples) // WORD_SAMPLES
    return np.asarray(samples[:count * WORD_SAMPLES], dtype=np.int64).reshape(count, WORD_SAMPLES)


def ports(samples):
    """ADC ports A and B, the even and the odd samples."""
    samples = np.asarray(samples)
    return samples[0::2], samples[1::2]


def pack_word(word):
    value = 0
    for s, sample in enumerate(word):
        value |= (int(sample) & 0xFF) << (8 * s)
    return value
