#!/usr/bin/env python3
# ==========================================================================
# make_vectors.py  FFT frames and split results for split_tb
# ==========================================================================
"""usage: make_vectors.py OUTDIR [FRAMES] [SEED]

Writes z.hex (1,024 bins a frame, {im, re}), xa.hex and xb.hex (512 tones a
frame, {im, re}) for $readmemh.
"""

import sys
from pathlib import Path

import numpy as np

from dmt import params
from dmt.split import split

FULL = (1 << (params.BIN_W - 1))
EXTREMES = np.array([-FULL, -FULL + 1, -1, 0, 1, FULL - 2, FULL - 1])


def frame(index, rng):
    size = params.N_FFT
    if index == 0:
        return np.full(size, -FULL), np.full(size, -FULL)
    if index == 1:
        return np.full(size, FULL - 1), np.full(size, FULL - 1)
    if index == 2:
        # every pair at opposite ends of the range, the clamped case
        high = np.arange(size) < size // 2
        re = np.where(high, -FULL, FULL - 1)
        im = np.where(high, FULL - 1, -FULL)
        return re, im
    if index == 3:
        # two real symbols through a float FFT, as the lane sees them
        a = rng.normal(0, 1, size)
        b = rng.normal(0, 1, size)
        spectrum = np.fft.fft(a + 1j * b) * (8000 / np.sqrt(size))
        re = np.clip(np.round(spectrum.real), -FULL, FULL - 1).astype(np.int64)
        im = np.clip(np.round(spectrum.imag), -FULL, FULL - 1).astype(np.int64)
        return re, im
    share = 0.5 if index % 2 else 0.1
    re = rng.integers(-FULL, FULL, size)
    im = rng.integers(-FULL, FULL, size)
    pick_re = rng.random(size) < share
    pick_im = rng.random(size) < share
    re[pick_re] = rng.choice(EXTREMES, pick_re.sum())
    im[pick_im] = rng.choice(EXTREMES, pick_im.sum())
    return re, im


def packed(re, im):
    mask = (1 << params.BIN_W) - 1
    return [f"{((int(i) & mask) << params.BIN_W) | (int(r) & mask):08x}" for r, i in zip(re, im)]


def main():
    out = Path(sys.argv[1])
    frames = int(sys.argv[2]) if len(sys.argv) > 2 else 16
    seed = int(sys.argv[3]) if len(sys.argv) > 3 else 1
    rng = np.random.default_rng(seed)
    out.mkdir(parents=True, exist_ok=True)

    z_lines, xa_lines, xb_lines = [], [], []
    clamped = 0
    for index in range(frames):
        re, im = frame(index, rng)
        xa_re, xa_im, xb_re, xb_im = split(re, im)
        mirror = (params.N_FFT - np.arange(512)) % params.N_FFT
        clamped += int(np.sum(im[:512] - im[mirror] + 1 == 2 * FULL))
        clamped += int(np.sum(re[mirror] - re[:512] + 1 == 2 * FULL))
        z_lines += packed(re, im)
        xa_lines += packed(xa_re, xa_im)
        xb_lines += packed(xb_re, xb_im)

    (out / "z.hex").write_text("\n".join(z_lines) + "\n")
    (out / "xa.hex").write_text("\n".join(xa_lines) + "\n")
    (out / "xb.hex").write_text("\n".join(xb_lines) + "\n")
    print(f"make_vectors: {frames} frames, {clamped} clamped components, in {out}")


if __name__ == "__main__":
    main()
