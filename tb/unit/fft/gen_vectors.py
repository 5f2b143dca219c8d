#!/usr/bin/env python3
# ==========================================================================
# gen_vectors.py  Frames, gaps and expected bins for the FFT testbench
# ==========================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from dmt import fft  # noqa: E402
from dmt.params import Tag  # noqa: E402

N = fft.POINTS


# --------------------------------------------------------------------------
# Signal kinds
# --------------------------------------------------------------------------
def clip8(values):
    return np.clip(np.round(values), -128, 127).astype(np.int64)


def dmt_symbol(rng, rms):
    bits = rng.integers(0, 7, 512)
    levels_i = 1 << ((bits + 1) // 2)
    levels_q = 1 << (bits // 2)
    value = ((2 * rng.integers(0, levels_i) - levels_i + 1)
             + 1j * np.where(bits > 1, 2 * rng.integers(0, levels_q) - levels_q + 1, 0))
    value[0] = 0
    spectrum = np.zeros(N, dtype=complex)
    spectrum[:512] = value
    spectrum[N - 511:] = np.conj(value[1:][::-1])
    symbol = np.fft.ifft(spectrum).real
    return clip8(symbol * rms / np.sqrt(np.mean(symbol ** 2)))


def frame(kind, rng):
    n = np.arange(N)
    if kind == "dmt":
        return dmt_symbol(rng, 25.6), dmt_symbol(rng, 25.6)
    if kind == "dmt-clipped":
        return dmt_symbol(rng, 60.0), dmt_symbol(rng, 60.0)
    if kind == "uniform":
        return rng.integers(-128, 128, N), rng.integers(-128, 128, N)
    if kind == "tone":
        k_a, k_b = rng.integers(1, 512, 2)
        phase_a, phase_b = rng.uniform(0, 2 * np.pi, 2)
        return (clip8(127.5 * np.cos(2 * np.pi * k_a * n / N + phase_a)),
                clip8(127.5 * np.cos(2 * np.pi * k_b * n / N + phase_b)))
    if kind == "saturate":
        k = rng.integers(1, 512)
        angle = 2 * np.pi * k * n / N
        return (np.where(np.cos(angle) >= 0, 127, -128),
                np.where(np.sin(angle) >= 0, -128, 127))
    if kind == "corner":
        return np.full(N, -128), np.full(N, -128)
    if kind == "impulse":
        a = np.zeros(N, dtype=np.int64)
        b = np.zeros(N, dtype=np.int64)
        a[rng.integers(0, N)] = 127
        b[rng.integers(0, N)] = -128
        return a, b
    raise ValueError(kind)


# --------------------------------------------------------------------------
# Schedule: kind, idle cycles before the frame, reset inside the frame
# --------------------------------------------------------------------------
SCHEDULE = [
    ("dmt",          4,    None),
    ("dmt",          0,    None),
    ("uniform",      0,    None),
    ("tone",         8,    None),
    ("saturate",     8,    None),
    ("dmt-clipped",  1,    None),
    ("corner",       8,    None),
    ("impulse",      3,    None),
    ("dmt",          700,  None),
    ("uniform",      0,    None),
    ("tone",         8,    (100, 5)),
    ("dmt",          0,    None),
    ("dmt-clipped",  8,    None),
    ("saturate",     2,    None),
    ("dmt",          2000, None),
    ("uniform",      8,    None),
    ("tone",         0,    None),
    ("dmt",          5,    None),
    ("dmt",          8,    None),
    ("impulse",      0,    (255, 1)),
    ("uniform",      8,    None),
    ("dmt-clipped",  300,  None),
    ("tone",         8,    None),
    ("dmt",          8,    None),
]


KINDS = ["dmt", "dmt-clipped", "uniform", "tone", "saturate", "impulse"]


def random_schedule(rng, count):
    gaps = [0, 0, 1, 8, 8, 8, 13, 40]
    return [(KINDS[rng.integers(0, len(KINDS))], gaps[rng.integers(0, len(gaps))], None)
            for _ in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = Path(args.outdir)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    schedule = SCHEDULE + random_schedule(rng, 24)

    vectors = [f"{len(schedule)}"]
    expected = []
    for index, (kind, gap, reset) in enumerate(schedule):
        a, b = frame(kind, rng)
        tag_a = Tag(number=2 * index, window=int(rng.integers(0, 1024)), epoch=index % 16,
                    slip=int(rng.integers(-1, 2)), second=0, lock=1).pack()
        tag_b = Tag(number=2 * index + 1, window=int(rng.integers(0, 1024)), epoch=index % 16,
                    slip=0, second=1, lock=int(rng.integers(0, 2))).pack()
        reset_at, reset_len = reset if reset else (-1, 0)
        vectors.append(f"{gap} {reset_at} {reset_len} {tag_a:013x} {tag_b:013x}")

        # cycle m carries z(4m + p) in element p
        re = (a.reshape(256, 4) & 0xFF)
        im = (b.reshape(256, 4) & 0xFF)
        for m in range(256):
            word = 0
            for p in range(4):
                word |= int(re[m, p]) << (8 * p) | int(im[m, p]) << (32 + 8 * p)
            vectors.append(f"{word:016x}")

        out_re, out_im = fft.fft1024_stream(a, b)
        for c in range(256):
            word = 0
            for q in range(4):
                word |= (int(out_re[c, q]) & 0xFFFF) << (16 * q)
                word |= (int(out_im[c, q]) & 0xFFFF) << (64 + 16 * q)
            expected.append(f"{word:032x}")

    (out / "vectors.txt").write_text("\n".join(vectors) + "\n")
    (out / "expected.txt").write_text("\n".join(expected) + "\n")
    print(f"gen_vectors: {len(schedule)} frames written to {out}")


if __name__ == "__main__":
    main()
