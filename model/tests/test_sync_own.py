# ==========================================================================
# test_sync_own.py  Faint hold bound and training hold of the sync model
# ==========================================================================

import numpy as np

from dmt import sync
from dmt.params import N_CP, N_FFT, N_SYM, WORD_SAMPLES

LEVEL = 40.0


# --------------------------------------------------------------------------
# Stimulus
# --------------------------------------------------------------------------
def symbols(rng, count):
    spectrum = np.zeros((count, N_FFT // 2 + 1), dtype=complex)
    spectrum[:, 1:512] = (rng.choice([-1.0, 1.0], (count, 511))
                          + 1j * rng.choice([-1.0, 1.0], (count, 511)))
    body = np.fft.irfft(spectrum, N_FFT, axis=1)
    body /= np.sqrt(np.mean(body ** 2))
    return np.concatenate([body[:, -N_CP:], body], axis=1).reshape(-1)


def to_words(signal):
    samples = np.clip(np.round(signal * LEVEL), -128, 127).astype(np.int64)
    return samples[:len(samples) - len(samples) % WORD_SAMPLES].reshape(-1, WORD_SAMPLES)


def traced(unit):
    """Record (state before, faint run after, state after) of every decision."""
    trace = []
    decide = unit._decide

    def record(pairs):
        before = unit.state
        symbol = unit.current
        result = decide(pairs)
        if unit.current is not symbol:
            trace.append((before, unit.faint_run, unit.state))
        return result

    unit._decide = record
    return trace


# --------------------------------------------------------------------------
# Faint hold bound
# --------------------------------------------------------------------------
def test_faint_run_ends_lock_at_limit():
    # The signal returns 14 dB weaker, 500 samples later, at a symbol
    # boundary, so every window at the old timing is faint and fails.
    rng = np.random.default_rng(4)
    signal = symbols(rng, 120) + 0.03 * rng.standard_normal(120 * N_SYM)
    cut = 40 * N_SYM
    signal[cut:] = 0.2 * np.concatenate([np.zeros(500), signal[cut:len(signal) - 500]])
    unit = sync.SymbolSync()
    trace = traced(unit)
    unit.push_words(to_words(signal))

    runs = [run for _, run, _ in trace]
    peak = runs.index(sync.FAINT_LIMIT)
    assert runs[peak - sync.FAINT_LIMIT + 1:peak + 1] == list(range(1, sync.FAINT_LIMIT + 1))
    assert all(state == sync.LOCK for _, _, state in trace[peak - sync.FAINT_LIMIT + 1:peak + 1])
    assert trace[peak + 1] == (sync.LOCK, 0, sync.SEARCH)
    assert unit.losses == 1
    assert unit.acquisitions == 2


# --------------------------------------------------------------------------
# Training hold
# --------------------------------------------------------------------------
def test_training_hold_and_restart():
    rng = np.random.default_rng(5)
    words = to_words(symbols(rng, 60) + 0.03 * rng.standard_normal(60 * N_SYM))
    rise, fall = 2000, 3000
    unit = sync.SymbolSync()
    unit.set_train([(rise, fall - 1)])

    unit.push_words(words[:fall])
    assert unit.state == sync.HOLD
    assert unit.losses == 1
    assert unit.pending_a is None

    unit.push_words(words[fall:fall + 1])
    assert unit.state == sync.SEARCH
    assert unit.search_start == fall + sync.FILL_WORDS

    pairs = unit.push_words(words[fall + 1:])
    assert unit.acquisitions == 2
    assert pairs and all(tag_a.epoch == 2 for tag_a, _, _, _ in pairs)
