#!/usr/bin/env python3
# ==========================================================================
# lock_runs.py  Copy test margins and timing jumps in the model
# ==========================================================================

import argparse
import subprocess
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from dmt import cases, channel, lane, loading, sync   # noqa: E402

LINKS = {
    "25 km":          channel.Link(),
    "2 GHz":          channel.Link(tx_bandwidth=2e9, rx_bandwidth=2e9),
    "2 GHz, ideal DAC": channel.Link(dac_rolloff=0.0, tx_bandwidth=2e9, rx_bandwidth=2e9),
}

# Level and loading of the jump runs: converter noise only, one to six bits
ADC_RMS     = 16.0
QUIET_DB    = 60.0
DESIGN_DB   = 36.0
JUMP_SYMBOL = 120
BACKOFFS    = (2, 8, 24, 31)
JUMPS       = (5, 7, 9, 11, 13, 16, 20, 26, 31)


# --------------------------------------------------------------------------
# Copy test margin in lock
# --------------------------------------------------------------------------
def margin_run(args):
    """Left over right side of the copy test for every tracked symbol."""
    name, ppm, snr_db, symbols = args
    scenario = cases.Scenario("margin", symbols, link=LINKS[name], adc_rms=ADC_RMS, snr_db=snr_db,
                              sfo_ppm=ppm, seed=abs(int(ppm)) + 5,
                              tx_tables=(cases.design_table(DESIGN_DB),) * 2)
    samples = cases.build(scenario).samples
    ratios = []
    unit = sync.SymbolSync()
    measure = unit._measure

    # The references are those of the decision, so they are read before it.
    def logged(tail, backoff, probe=False):
        reference, noise, strict = unit.reference, unit.noise, unit.strict
        result = measure(tail, backoff, probe)
        if not probe:
            limit = reference + (min(noise, reference >> sync.NOISE_CAP) << sync.NOISE_SHIFT)
            shift = sync.STRICT_SHIFT if strict else sync.COPY_SHIFT
            ratios.append((unit.mismatch << shift) / limit)
        return result

    unit._measure = logged
    unit.push_words(channel.to_words(samples))
    ratios = np.sort(np.array(ratios[10:]))
    high, higher = ratios[int(0.99 * len(ratios))], ratios[int(0.999 * len(ratios))]
    return (f"{name:17s} {ppm:3.0f} ppm {snr_db:3.0f} dB  symbols {len(ratios):5d}  "
            f"losses {unit.losses}  mean {ratios.mean():.3f}  99 % {high:.3f}  "
            f"99.9 % {higher:.3f}  largest {ratios[-1]:.3f}")


# --------------------------------------------------------------------------
# Timing jumps in traffic
# --------------------------------------------------------------------------
def jump_run(args):
    """Valid frames with wrong bits after one jump, positive meaning later."""
    backoff, jump = args
    table = cases.design_table(DESIGN_DB)
    scenario = cases.Scenario(
        "jump", 240, link=LINKS["2 GHz"], adc_rms=ADC_RMS, snr_db=QUIET_DB,
        tx_tables=(loading.training_table(), table), tx_steps=[(60, 1, None)],
        host=cases.bring_up(table, start=2, fast=3) + [lane.HostEvent(0, 50, "mu_shift", (4,))],
        level_steps=[(JUMP_SYMBOL, 0.0, jump)],
        sync_writes=[(0, lane.SYNC_WINDOW, 4 << 8 | backoff)])
    stream, result = cases.run(scenario, lane.Lane())
    count = lane.BitChecker(stream.payload).count(result.frames)
    wrong = sum(1 for item in count.per_frame if item and item[1])
    epochs = len({(frame.segment, frame.epoch) for frame in result.frames})
    return backoff, jump, wrong, count.errors, epochs, result.sync.losses


def commit():
    try:
        return subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--symbols", type=int, default=6000)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    print(f"== lock runs  commit {commit()}")

    margins = [(name, ppm, snr_db, args.symbols)
               for name in LINKS
               for ppm, snr_db in ((50.0, 60.0), (-50.0, 60.0), (0.0, 60.0), (50.0, 20.0), (-50.0, 20.0))]
    jumps = [(backoff, sign * jump) for backoff in BACKOFFS for sign in (-1, 1) for jump in JUMPS]
    with Pool(args.jobs) as pool:
        print("copy test, left side over right side in lock (a loss above 1)")
        for line in pool.imap(margin_run, margins):
            print(line, flush=True)
        print("jumps at transmitted symbol 120, 2 GHz link, converter noise only")
        print("backoff  jump  frames with wrong bits  wrong bits  epochs  lock losses")
        wrong_frames = 0
        for backoff, jump, wrong, errors, epochs, losses in pool.imap(jump_run, jumps):
            wrong_frames += wrong
            print(f"{backoff:7d}  {jump:+4d}  {wrong:22d}  {errors:10d}  {epochs:6d}  {losses:11d}",
                  flush=True)
    print(f"valid frames with wrong bits after a jump: {wrong_frames}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
