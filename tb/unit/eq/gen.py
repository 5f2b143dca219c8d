#!/usr/bin/env python3
# ==========================================================================
# gen.py  Stimulus for the eq_engine testbench
# ==========================================================================

import json
import pickle
import sys
from pathlib import Path

import numpy as np

from dmt import params
from dmt.equalizer import TONES, power_up_tables
from dmt.params import Tag
from dmt.pilot import PhaseEst

LANES = params.LANES
COLUMNS = params.COLUMNS


def loading(rng):
    """Random loading table: mostly data tones, some training and unused tones."""
    table = np.zeros(TONES, dtype=np.int64)
    for k in range(1, TONES):
        pick = rng.random()
        if pick < 0.05:
            bits, amp = 0, 1024
        elif pick < 0.08:
            bits, amp = 0, 0
        elif pick < 0.09:
            bits, amp = 7, int(rng.integers(0, 4096))
        else:
            bits = int(rng.choice([1, 2, 3, 4, 5, 6], p=[0.05, 0.25, 0.1, 0.25, 0.1, 0.25]))
            levels_i, levels_q = 1 << ((bits + 1) // 2), 1 << (bits // 2)
            power = ((levels_i ** 2 - 1) + (levels_q ** 2 - 1)) / 3
            amp = int(round(1024 * np.sqrt(2 / power)))
        table[k] = bits << 12 | amp
    return table


def symbol_values(rng, table, table_sel):
    """Transmitted values V(k) in table units and the sent level indices."""
    bits = (table >> 12) & 7
    amp = table & 0xFFF
    unused = bits == 7
    bits = np.where(unused, 0, bits)
    amp = np.where(unused, 0, amp)
    levels_i = 1 << ((bits + 1) // 2)
    levels_q = 1 << (bits // 2)
    li = rng.integers(0, 1 << 20, TONES) % levels_i
    lq = rng.integers(0, 1 << 20, TONES) % levels_q
    v_re = np.where(bits > 0, (2 * li - levels_i + 1) * amp, amp * params.REF_RE[:TONES])
    v_im = np.where(bits > 0, np.where(bits > 1, (2 * lq - levels_q + 1) * amp, 0),
                    amp * params.REF_IM[:TONES])
    pilot_re, pilot_im = params.pilot_values(table_sel)
    v_re[params.PILOT_TONES] = pilot_re
    v_im[params.PILOT_TONES] = pilot_im
    v_re[0] = v_im[0] = 0
    return v_re + 1j * v_im, li, lq


def main():
    case = json.loads(Path(sys.argv[1]).read_text())
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(case["seed"])
    symbols = 2 * case["pairs"]
    k = np.arange(TONES)

    # channel
    lowpass = 1 / np.sqrt(1 + (k / 260.0) ** 2)
    ripple = 1 + 0.15 * (rng.standard_normal(TONES) + 1j * rng.standard_normal(TONES))
    channel = 0.95 * lowpass * ripple * np.exp(-2j * np.pi * k * 3.3 / params.N_FFT)

    # loading tables
    tables_seen = power_up_tables()
    table1 = loading(rng)
    table0_new = loading(rng)

    # Numbering restarts after a withdrawal, so that a stale estimate can
    # differ from the next symbol in one tag field only.
    restarts = {w["pair"] + w["dropped"]: w for w in case["withdrawals"]}
    numbering = []
    number, epoch = case["first_number"], 1
    for s in range(symbols):
        if s % 2 == 0 and s // 2 in restarts:
            withdrawal = restarts[s // 2]
            number = numbering[2 * withdrawal["pair"]][0] + withdrawal["restart"]
            epoch += withdrawal["epoch_step"]
        numbering.append((number, epoch))
        number += 1

    # symbol schedule
    records = []
    theta = 0.0
    delay = 0.0
    for s in range(symbols):
        if s < case["train_symbols"]:
            table_sel, table = 0, tables_seen[0]
        elif s < case["table0_back_at"]:
            table_sel, table = 1, table1
        else:
            table_sel, table = 0, table0_new
        named = table_sel
        if s in case["not_ready_symbols"]:
            named = 0
        ready = 1
        if s >= case["table1_ready_at"]:
            ready |= 2
        if case["table0_unready_at"] <= s < case["table0_ready_at"]:
            ready &= ~1

        theta = (theta + rng.normal(0, 0.02)) % 1.0
        delay += rng.normal(0, 0.05)
        sweep = case["delay_start"] + (case["delay_end"] - case["delay_start"]) * s / (symbols - 1)
        theta0 = int(round(theta * 65536)) % 65536
        slope = int(round((sweep + delay) * (1 << 14)))
        angle = ((theta0 << 8) + slope * k) % (1 << 24)

        values, li, lq = symbol_values(rng, table, table_sel)
        noise = case["noise"] * (rng.standard_normal(TONES) + 1j * rng.standard_normal(TONES))
        x = values * channel * np.exp(2j * np.pi * angle / (1 << 24)) + noise
        x_re = np.clip(np.round(x.real), -32768, 32767).astype(np.int64)
        x_im = np.clip(np.round(x.imag), -32768, 32767).astype(np.int64)
        if s in case["full_scale_symbols"]:
            corner = rng.random(TONES) < 0.5
            x_re = np.where(corner, rng.choice([-32768, 32767], TONES),
                            rng.integers(-32768, 32768, TONES))
            x_im = rng.choice([-32768, 32767], TONES)
        if min(x_re.min(), x_im.min()) < -32768 or max(x_re.max(), x_im.max()) > 32767:
            raise SystemExit(f"gen: tone value of symbol {s} outside 16 bits")

        est = PhaseEst(theta0=(theta0 + int(rng.integers(-20, 21))) % 65536,
                       slope=slope + int(rng.integers(-2, 3)), table_sel=named,
                       fit_ok=0 if s in case["unfit_symbols"] else 1)
        tag = Tag(number=numbering[s][0], window=0, epoch=numbering[s][1], slip=0,
                  second=s & 1, lock=0 if s in case["unlocked_symbols"] else 1)
        mu = case["mu_train"] if s < case["train_symbols"] // 2 else case["mu_data"]
        mu = case["mu_extra"].get(str(s), mu)
        records.append(dict(index=s, tag=tag, est=est, x_re=x_re, x_im=x_im, table_sel=table_sel,
                            li=li, lq=lq, mu=mu, freeze=int(s in case["freeze_symbols"]),
                            ready=ready))

    if len({rec["tag"].pack() for rec in records}) != symbols:
        raise SystemExit("gen: two symbols share a tag")

    # pair arrival and estimate timing
    arrival = []
    cycle = 400
    for p in range(case["pairs"]):
        if p:
            cycle += case["fast_interval"] if p in case["fast_pairs"] else case["pair_interval"]
            cycle += case["gaps"].get(str(p), 0)
        arrival.append(cycle)
    with open(out / "pairs.txt", "w") as handle:
        for p in range(case["pairs"]):
            a, b = records[2 * p]["tag"].pack(), records[2 * p + 1]["tag"].pack()
            handle.write(f"{arrival[p]} {a:013x} {b:013x}\n")
    with open(out / "symbols.txt", "w") as handle:
        for s, rec in enumerate(records):
            when = arrival[s // 2] - 60 + (400 if s in case["late_estimates"] else 0)
            est = rec["est"]
            slope = est.slope & ((1 << params.SLOPE_W) - 1)
            handle.write(f"{when} {est.theta0:04x} {slope:06x} {est.table_sel} "
                         f"{est.fit_ok} {rec['tag'].pack():013x} {rec['mu']} {rec['freeze']} "
                         f"{rec['ready']}\n")

    # tone values, column by column as the buffer presents them
    words = np.zeros((case["pairs"], 2, COLUMNS, LANES, 2), dtype=np.int64)
    for s, rec in enumerate(records):
        for lane in range(LANES):
            tones = np.arange(lane, lane + LANES * COLUMNS, LANES)
            inside = tones < TONES
            words[s // 2, s % 2, inside.nonzero()[0], lane, 0] = rec["x_re"][tones[inside]]
            words[s // 2, s % 2, inside.nonzero()[0], lane, 1] = rec["x_im"][tones[inside]]
    with open(out / "x.hex", "w") as handle:
        for word in words.reshape(-1):
            handle.write(f"{int(word) & 0xFFFF:04x}\n")

    # host requests: mode 0 waits for a cycle, mode 1 aims at the cycle after
    # the next pass start, offset by delta
    requests = []
    start = case["table1_load_cycle"]
    for tone in range(1, TONES):
        requests.append((0, start, 0, 1, 0x0200 | tone, int(table1[tone])))
    for phase, (first_symbol, count) in enumerate(case["tap_phases"]):
        when = arrival[first_symbol // 2]
        for n in range(count):
            tone = int(rng.integers(0, TONES))
            write = int(rng.random() < 0.4)
            if rng.random() < 0.15:
                re, im = [int(v) for v in rng.choice([0x7FFFFF, -0x800000, 0], 2)]
            else:
                re, im = [int(v) for v in rng.integers(-(1 << 18), 1 << 18, 2)]
            data = (im & 0xFFFFFF) << 24 | (re & 0xFFFFFF)
            if rng.random() < case["boundary_share"]:
                requests.append((1, int(rng.integers(-3, 3)), 0, write, 0x0400 | tone, data))
            else:
                requests.append((0, when, int(rng.integers(0, 120)), write, 0x0400 | tone, data))
            if n % 10 == 5:
                requests.append((0, when, 3, 0, int(rng.integers(0, 1024)), 0))
        if phase == 0:
            when = arrival[case["table0_load_symbol"] // 2]
            for tone in range(1, TONES):
                requests.append((0, when, 0, 1, tone, int(table0_new[tone])))
            requests.append((0, when, 0, 0, 0x0800, 0))
    end = arrival[-1] + 600
    for n in range(case["tail_requests"]):
        requests.append((0, end, 0, n & 1, 0x0400 | int(rng.integers(0, TONES)),
                         int(rng.integers(0, 1 << 40))))
    with open(out / "host.txt", "w") as handle:
        for mode, when, gap, write, addr, data in requests:
            handle.write(f"{mode} {when} {gap} {write} {addr:04x} {data & ((1 << 48) - 1):012x}\n")

    with open(out / "resets.txt", "w") as handle:
        for cycle in case["resets"]:
            handle.write(f"{cycle}\n")
    with open(out / "withdraws.txt", "w") as handle:
        for withdrawal in case["withdrawals"]:
            mode = 0 if "after_start" in withdrawal else 1
            offset = withdrawal["after_start"] if mode == 0 else withdrawal["after_arrival"]
            handle.write(f"{mode} {withdrawal['pair']} {offset}\n")

    with open(out / "case.pkl", "wb") as handle:
        pickle.dump(dict(case=case, records=records, arrival=arrival, requests=requests), handle)
    print(f"gen: {symbols} symbols, {len(requests)} host requests")


if __name__ == "__main__":
    main()
