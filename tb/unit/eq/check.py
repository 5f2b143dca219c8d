#!/usr/bin/env python3
# ==========================================================================
# check.py  Compare the eq_engine run with the model
# ==========================================================================

import pickle
import sys
from pathlib import Path

import numpy as np

from dmt import params
from dmt.equalizer import TONES, EqualizerEngine, wrap
from dmt.params import Tag

LANES = params.LANES
COLUMNS = params.COLUMNS
LOOP_LIMIT = 85
PASS_TAIL = COLUMNS + 40
OUT_AT = 25        # column c of a pass started in cycle d is sent in cycle d + 25 + c
WRITE_AT = 31      # and written back in cycle d + 31 + c


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            if self.failed <= int(__import__("os").environ.get("CHECK_SHOW", "30")):
                print(f"check: FAIL {text}")


def read_lines(path):
    if not path.exists():
        raise SystemExit(f"check: {path} missing")
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


def tap_pair(value):
    return wrap(value & 0xFFFFFF, 24), wrap(value >> 24, 24)


def main():
    run = Path(sys.argv[1])
    tally = Tally()
    stim = pickle.loads((run / "case.pkl").read_bytes())
    case, records, requests = stim["case"], stim["records"], stim["requests"]
    by_tag = {rec["tag"].pack(): rec for rec in records}

    # run records
    passes = []
    resets = []
    withdrawals = []
    discards = []
    for fields in read_lines(run / "rtl_pass.txt"):
        if fields[0] == "P" and len(fields) == 5:
            passes.append((int(fields[1]), int(fields[2]), int(fields[4], 16)))
        elif fields[0] == "R" and len(fields) == 2:
            resets.append(int(fields[1]))
        elif fields[0] == "W" and len(fields) == 4:
            withdrawals.append(tuple(int(v) for v in fields[1:]))
        elif fields[0] == "X" and len(fields) == 3:
            discards.append((int(fields[1]), int(fields[2], 16)))
        else:
            raise SystemExit(f"check: unparsed pass line {' '.join(fields)}")
    host = []
    for fields in read_lines(run / "rtl_host.txt"):
        if fields[0] == "A" and len(fields) == 8:
            idx, accept, done, write, addr, rdata, symbol = fields[1:]
            host.append(dict(idx=int(idx), accept=int(accept), done=int(done), drop=None,
                             write=int(write), addr=int(addr, 16), rdata=int(rdata, 16),
                             symbol=int(symbol)))
        elif fields[0] == "D" and len(fields) == 4:
            idx, accept, drop = (int(v) for v in fields[1:])
            mode, when, gap, write, addr, data = requests[idx]
            host.append(dict(idx=idx, accept=accept, done=None, drop=drop, write=write, addr=addr))
        else:
            raise SystemExit(f"check: unparsed host line {' '.join(fields)}")
    end = read_lines(run / "rtl_end.txt")
    blocks = []
    for fields in read_lines(run / "rtl_dec.txt"):
        if fields[0] == "S":
            blocks.append(dict(tag=int(fields[2], 16), table=int(fields[3]), ready=int(fields[4]), cols=[]))
        elif fields[0] == "C" and blocks and len(fields) == 2 + 7 * LANES:
            blocks[-1]["cols"].append([int(v) for v in fields[1:]])
        else:
            raise SystemExit(f"check: unparsed decision line {' '.join(fields)}")

    tally.check(len(host) == len(requests), f"{len(host)} host responses for {len(requests)} requests")
    tally.check(len(resets) == len(case["resets"]), f"{len(resets)} resets seen of {len(case['resets'])}")
    tally.check(len(withdrawals) == len(case["withdrawals"]),
                f"{len(withdrawals)} withdrawals seen of {len(case['withdrawals'])}")
    for (low, head, arrived), plan in zip(withdrawals, case["withdrawals"]):
        tally.check(head == plan["pair"] and arrived - head == plan["dropped"],
                    f"withdrawal at {low} dropped pairs {head} to {arrived - 1}, planned {plan['pair']} "
                    f"and {plan['dropped']} in all")
    for entry in host:
        mode, when, gap, write, addr, data = requests[entry["idx"]]
        tally.check(entry["addr"] == addr and entry["write"] == write,
                    f"host response {entry['idx']} does not match its request")

    # Replay in the order of the run. A tap request joins the first pass that
    # starts after it is taken, and a reset cuts the pass in flight: columns
    # whose write-back cycle had come keep their new taps, and columns whose
    # output cycle had come were sent. A withdrawal holds every column read
    # from the first cycle in which pair_ready is low.
    engine = EqualizerEngine()
    timeline = sorted([(c, 0, (c, d, n)) for c, d, n in passes] + [(r, 1, r) for r in resets])
    events = sorted(host, key=lambda e: e["accept"])
    event_pos = 0
    decisions = []
    served = {}
    table_uses = []
    cut_passes = []
    withdrawn_passes = []
    last_reset = -1
    counted = dict(symbols=0, not_ready=0, idle=0)
    for when, kind, item in timeline:
        if kind == 1:
            engine.reset()
            last_reset = when
            counted = dict(symbols=0, not_ready=0, idle=0)
            continue
        cycle, data, number = item
        while event_pos < len(events) and events[event_pos]["accept"] < cycle:
            event = events[event_pos]
            event_pos += 1
            addr = event["addr"]
            data_word = requests[event["idx"]][5]
            if addr < 0x400:
                table, tone = (addr >> 9) & 1, addr & 0x1FF
                if event["write"]:
                    if event["drop"] is None or event["drop"] >= event["accept"] + 3:
                        engine.host_table_write(table, tone, data_word & 0xFFFF)
                        table_uses.append((event["accept"], table))
                    served[event["idx"]] = 0
                else:
                    served[event["idx"]] = engine.host_table_read(table, tone)
            elif addr < 0x600:
                if event["drop"] is not None and event["drop"] < cycle:
                    continue
                tone = addr & 0x1FF
                if event["write"]:
                    re, im = tap_pair(data_word)
                    request = engine.host_tap_write(tone, re, im)
                else:
                    request = engine.host_tap_read(tone)
                request.idx = event["idx"]
            else:
                served[event["idx"]] = 0
        cut = [r for r in resets if cycle < r < cycle + WRITE_AT + COLUMNS]
        written = min(COLUMNS, max(0, cut[0] - cycle - WRITE_AT + 1)) if cut else COLUMNS
        sent = min(COLUMNS, max(0, cut[0] - cycle - OUT_AT + 1)) if cut else COLUMNS
        if cut:
            cut_passes.append(written)
        pulled = [low for low, head, arrived in withdrawals if cycle < low <= cycle + COLUMNS]
        adapted = pulled[0] - cycle - 1 if pulled and data else COLUMNS
        if data:
            rec = by_tag.get(number)
            if rec is None:
                tally.check(False, f"pass of unknown symbol {number:013x}")
                continue
            result = engine.process_symbol(rec["tag"], rec["est"], rec["x_re"], rec["x_im"],
                                           None, rec["ready"], rec["mu"], rec["freeze"], written,
                                           adapted)
            if adapted < COLUMNS:
                withdrawn_passes.append((rec["tag"].second, adapted))
            if sent:
                decisions.append((cycle, rec, result, min(sent, adapted), sent))
            counted["symbols"] += 1
            counted["not_ready"] += 1 - ((rec["ready"] >> result.table) & 1)
        else:
            result = None
            served_now = engine.idle_pass(written)
            counted["idle"] += 1
        for request in (result.served if result else served_now):
            re, im = request.value
            served[request.idx] = ((im & 0xFFFFFF) << 24 | (re & 0xFFFFFF), request.symbol)
    tally.check(not engine.requests and event_pos == len(events), "host requests left over after the last pass")

    # stimulus validity, no table write while a pass reads that table
    clash = [(x, t) for x, t in table_uses for c, rec, res, kept, sent in decisions
             if res.table == t and c - 2 <= x <= c + PASS_TAIL]
    tally.check(not clash, f"stimulus writes a table in use at cycles {clash[:3]}")

    # host responses
    for entry in host:
        if entry["drop"] is not None:
            continue
        expected = served.get(entry["idx"])
        if isinstance(expected, tuple):
            tally.check(entry["rdata"] == expected[0] and entry["symbol"] == expected[1],
                        f"tap response {entry['idx']}: {entry['rdata']:012x} at {entry['symbol']}, "
                        f"model {expected[0]:012x} at {expected[1]}")
        else:
            tally.check(expected is not None and entry["rdata"] == expected,
                        f"host response {entry['idx']} reads {entry['rdata']:x}, model {expected}")

    # decisions and errors, symbol by symbol
    tally.check(len(blocks) == len(decisions), f"{len(blocks)} decision passes for {len(decisions)} data passes")
    for block, (cycle, rec, res, kept, sent) in zip(blocks, decisions):
        bad = []
        if block["tag"] != rec["tag"].pack() or block["table"] != res.table or block["ready"] != res.table_ready:
            bad.append("header")
        if len(block["cols"]) != sent:
            bad.append(f"{len(block['cols'])} columns")
        for fields in block["cols"][:sent]:
            col = fields[0]
            valid_data = col < kept
            for lane in range(LANES):
                dv, bits, li, lq, ev, er, ei = fields[1 + 7 * lane: 8 + 7 * lane]
                k = LANES * col + lane
                if k >= TONES:
                    if dv or ev:
                        bad.append(f"k{k}")
                    continue
                want = (int(res.valid[k]), int(res.bits[k]), int(res.li[k]), int(res.lq[k]))
                got = (dv, bits, li, lq) if dv else (0, 0, 0, 0)
                if (valid_data and got != want) or ev != int(res.adapt[k]):
                    bad.append(f"k{k}")
                elif ev and (er, ei) != (int(res.err_re[k]), int(res.err_im[k])):
                    bad.append(f"e{k}")
        tally.check(not bad, f"symbol {rec['tag'].number}: {bad[:6]}")

    # final taps and tables
    taps = {}
    memory = {}
    stats = reset_read = loop = errors = None
    for fields in end:
        if fields[0] == "T":
            taps[(int(fields[1]), int(fields[2]))] = int(fields[3], 16)
        elif fields[0] == "M":
            memory[(int(fields[1]), int(fields[2]))] = int(fields[3], 16)
        elif fields[0] == "S":
            stats = [int(v) for v in fields[1:]]
        elif fields[0] == "R":
            reset_read = int(fields[1], 16)
        elif fields[0] == "L":
            loop = [int(v) for v in fields[1:]]
        elif fields[0] == "E":
            errors = int(fields[1])
    wrong = [k for k in range(TONES)
             if tap_pair(taps.get((k % LANES, k // LANES), -1)) != (engine.tap_re[k], engine.tap_im[k])]
    tally.check(len(taps) == LANES * COLUMNS and not wrong, f"final taps differ at tones {wrong[:8]}")
    wrong = [(t, k) for t in (0, 1) for k in range(TONES)
             if memory.get((k % LANES, t * 128 + k // LANES)) != engine.tables[t, k]]
    tally.check(not wrong, f"final tables differ at {wrong[:8]}")
    tally.check(reset_read == engine.tables[1, 1], "table read after reset")
    taps_served = sum(1 for e in host if 0x400 <= e["addr"] < 0x600 and e["drop"] is None
                      and e["done"] > last_reset)
    discarded = sum(1 for when, tag in discards if when > last_reset)
    expected = [counted["symbols"], counted["not_ready"], taps_served, counted["idle"], discarded, len(passes)]
    tally.check(stats == expected, f"status counters {stats}, expected {expected}")
    tally.check(loop is not None and max(loop) <= LOOP_LIMIT, f"loop depth {loop}")
    tally.check(errors == 0, f"{errors} testbench assertion failures")

    # convergence of the DD-LMS on data tones
    first, last = case["check_symbols"]
    touched = {requests[e["idx"]][4] & 0x1FF for e in host
               if e["write"] and 0x400 <= e["addr"] < 0x600}
    wrong_symbols = total = 0
    for cycle, rec, res, kept, sent in decisions:
        s = rec["index"]
        if first <= s <= last:
            use = res.valid.copy()
            use[list(touched)] = False
            wrong_symbols += np.sum(use & ((res.li != rec["li"]) | (res.lq != rec["lq"])))
            total += np.sum(use)
    rate = wrong_symbols / max(total, 1)
    tally.check(total > 0 and rate < 1e-3, f"decision error rate {rate:.2e} on {total} tones")

    # Every discarded estimate belongs to a symbol of a withdrawn pair that
    # never had its pass, and differs from the symbol passed next.
    passed = {number for c, d, number in passes if d}
    stale = set()
    for low, head, arrived in withdrawals:
        for pair in range(head, arrived):
            for sym in (2 * pair, 2 * pair + 1):
                tag = records[sym]["tag"].pack()
                if tag not in passed:
                    stale.add(tag)
    tally.check(sorted(tag for when, tag in discards) == sorted(stale),
                f"discarded {len(discards)} estimates, {len(stale)} stale")
    differences = set()
    for when, tag in discards:
        following = [number for c, d, number in passes if d and c > when]
        if following:
            old, new = Tag.unpack(tag), Tag.unpack(following[0])
            fields = tuple(name for name in ("number", "epoch", "second")
                           if getattr(old, name) != getattr(new, name))
            differences.add(fields)
    tally.check({("epoch",), ("second",)} <= differences,
                f"no stale estimate that differs in the epoch or the second flag alone, {differences}")
    tally.check({(0, 1), (1, 1)} <= {(second, 0 < kept < COLUMNS) for second, kept in withdrawn_passes},
                f"withdrawals do not cut both passes of a pair {withdrawn_passes}")

    # boundary coverage of tap requests
    starts = [c for c, d, n in passes]
    offsets = {}
    for entry in host:
        if 0x400 <= entry["addr"] < 0x600:
            after = [c for c in starts if c >= entry["accept"]]
            if after:
                offset = entry["accept"] - after[0]
                offsets[offset] = offsets.get(offset, 0) + 1
    near = {o: offsets.get(o, 0) for o in range(-3, 1)}
    dropped = sum(1 for e in host if e["drop"] is not None)
    idle = sum(1 for c, d, n in passes if not d)
    print(f"check: {len(passes) - idle} data passes, {idle} idle passes, "
          f"{len(cut_passes)} cut by a reset with {cut_passes} columns written, {dropped} requests dropped, "
          f"{len(withdrawn_passes)} withdrawn with {[kept for second, kept in withdrawn_passes]} columns adapted, "
          f"{len(discards)} estimates discarded, loop depth {max(loop or [0])}, "
          f"decision error rate {rate:.1e}, tap requests by offset to the next pass start {near}")
    tally.check(all(near[o] > 0 for o in (-2, -1, 0)), "tap requests do not cover the pass start")

    print(f"{tally.passed} passed, {tally.failed} failed")
    sys.exit(1 if tally.failed else 0)


if __name__ == "__main__":
    main()
