# ==========================================================================
# top_plant.py  Planted faults in top-level testbench logs
# ==========================================================================

import argparse
import sys
from pathlib import Path

from dmt import framer

import top_compare


# ==========================================================================
# Log edits
# ==========================================================================
def link_lines(lines):
    return [i for i, line in enumerate(lines) if line.startswith("link ")]


def frame_spans(lines):
    """Line indices of the link words of every data frame."""
    spans = []
    items = None
    for i in link_lines(lines):
        code = int(lines[i].split()[2], 16)
        if code == framer.CODE_HEADER:
            items = [i]
        elif items is not None:
            items.append(i)
            if code == framer.CODE_CRC:
                if (word_of(lines, items[0]) >> 22) & 3 == framer.TYPE_DATA:
                    spans.append(items)
                items = None
    return spans


def set_word(lines, index, word):
    time, code = lines[index].split()[1:3]
    lines[index] = f"link {time} {code} {word:08x}"


def word_of(lines, index):
    return int(lines[index].split()[3], 16)


def reseal(lines, span):
    """Recomputes the CRC word of a frame after an edit."""
    set_word(lines, span[-1], framer.crc32([word_of(lines, i) for i in span[:-1]]))


def loaded_frame(lines):
    return next(span for span in frame_spans(lines) if len(span) > 4)


def flip_payload(lines, fix_crc):
    span = loaded_frame(lines)
    set_word(lines, span[2], word_of(lines, span[2]) ^ 0x100)
    if fix_crc:
        reseal(lines, span)
    return lines


def drop_frame(lines):
    span = set(loaded_frame(lines))
    return [line for i, line in enumerate(lines) if i not in span]


def repeat_frame(lines):
    span = loaded_frame(lines)
    last = span[-1]
    extra = [lines[i] for i in span]
    return lines[:last + 1] + extra + lines[last + 1:]


def mark_valid(lines):
    for span in frame_spans(lines):
        status = word_of(lines, span[-2])
        if not status & (framer.FLAG_TAG_LOCK << 16):
            set_word(lines, span[-2], status | framer.FLAG_VALID << 16)
            reseal(lines, span)
            return lines
    raise ValueError("no frame without tag lock")


def valid_in_loss(lines):
    """Sets valid on a frame that the live symbol lock marked invalid."""
    marked = []
    for span in frame_spans(lines):
        flags = (word_of(lines, span[-2]) >> 16) & 0xFF
        if flags & framer.FLAG_TAG_LOCK and not flags & framer.FLAG_SYM_LOCK \
                and not flags & framer.FLAG_TRUNCATED:
            marked.append(span)
    if len(marked) < 3:
        raise ValueError("too few frames marked invalid by the live lock")
    span = marked[2]
    set_word(lines, span[-2], word_of(lines, span[-2]) | (framer.FLAG_VALID | framer.FLAG_SYM_LOCK) << 16)
    reseal(lines, span)
    return lines


def corrupt_seen(lines):
    seen = [i for i, line in enumerate(lines) if line.startswith("seen ")]
    index = seen[len(seen) // 2]
    time, word = lines[index].split()[1:3]
    lines[index] = f"seen {time} {int(word, 16) ^ 0x1:016x}"
    return lines


def late_link(lines):
    result = []
    for line in lines:
        if line.startswith("link "):
            _, time, code, word = line.split()
            line = f"link {int(time) + 30_000_000} {code} {word}"
        result.append(line)
    return result


def wrong_tap(lines):
    for i, line in enumerate(lines):
        item = line.split()
        if item[0] == "tap" and item[2] == "0":
            item[5] = f"{int(item[5], 16) ^ 0x10:06x}"
            lines[i] = " ".join(item)
            return lines
    raise ValueError("no tap read")


def empty_while_locked(lines):
    last = frame_spans(lines)[len(frame_spans(lines)) // 2][-1]
    time = int(lines[last].split()[1]) + 10_000
    words = [framer.header_word(framer.TYPE_EMPTY, 0, 0), 7, framer.status_word(0x30, 1)]
    items = [(framer.CODE_HEADER, words[0]), (framer.CODE_BODY, words[1]),
             (framer.CODE_STATUS, words[2]), (framer.CODE_CRC, framer.crc32(words))]
    extra = [f"link {time + 10_000 * n} {code:x} {word:08x}" for n, (code, word) in enumerate(items)]
    return lines[:last + 1] + extra + lines[last + 1:]


def stale_estimate(lines):
    for i, line in enumerate(lines):
        item = line.split()
        if item[0] == "pass" and (int(item[2], 16) >> 18) & 0xFFFFFFFF == 10:
            item[7] = f"{int(item[7], 16) + (1 << 18):013x}"
            lines[i] = " ".join(item)
            return lines
    raise ValueError("no pass 10")


def wrong_control(lines):
    for i, line in enumerate(lines):
        item = line.split()
        if item[0] == "pass" and (int(item[2], 16) >> 18) & 0xFFFFFFFF == 20:
            item[5] = str(int(item[5]) + 2)
            lines[i] = " ".join(item)
            return lines
    raise ValueError("no pass 20")


def wrong_request(lines):
    for i, line in enumerate(lines):
        item = line.split()
        if item[0] == "hreq" and item[2] == "1":
            item[4] = f"{int(item[4], 16) ^ 0x1000:012x}"
            lines[i] = " ".join(item)
            return lines
    raise ValueError("no tone write request")


def drop_estimate(lines):
    for i, line in enumerate(lines):
        item = line.split()
        if item[0] == "est" and (int(item[2], 16) >> 18) & 0xFFFFFFFF == 20:
            return lines[:i] + lines[i + 1:]
    raise ValueError("no estimate of symbol 20")


def drop_pass(lines):
    for i, line in enumerate(lines):
        item = line.split()
        if item[0] == "pass" and (int(item[2], 16) >> 18) & 0xFFFFFFFF == 21:
            return lines[:i] + lines[i + 1:]
    raise ValueError("no pass of symbol 21")


def counter(lines):
    return [f"reg LINK_COUNT0 {int(line.split()[2], 16) + 10:08x}" if line.startswith("reg LINK_COUNT0")
            else line for line in lines]


def early_loss(lines):
    """Moves the pin time of the first silent word of idle_gap 3 us earlier."""
    scenario = next(s for s in top_compare.cases.short_cases() if s.name == "idle_gap")
    pause, _ = scenario.tx_pauses[0]
    word = (pause * top_compare.N_SYM + int(scenario.delay)) // top_compare.WORD_SAMPLES
    for i, line in enumerate(lines):
        item = line.split()
        if item[0] == "drive" and int(item[1]) == word:
            lines[i] = f"drive {word} {int(item[2]) - 3_000_000}"
            return lines
    raise ValueError("loss word not driven")


def cut_log(lines):
    return lines[:len(lines) // 2]


# Each plant: name, case of the log, case to compare as, edit, expected text
PLANTS = [
    ("payload bit with its CRC",      "normal",   "normal",   lambda l: flip_payload(l, True),  "payload words differ"),
    ("payload bit, CRC kept",         "normal",   "normal",   lambda l: flip_payload(l, False), "crc mismatch"),
    ("frame left out",                "normal",   "normal",   drop_frame,                       "missing data frame"),
    ("frame sent twice",              "normal",   "normal",   repeat_frame,                     "extra data frame"),
    ("valid without tag lock",        "normal",   "normal",   mark_valid,                       "valid where the model says invalid"),
    ("captured word changed",         "normal",   "normal",   corrupt_seen,                     "captured words differ"),
    ("link 30 us late",               "normal",   "normal",   late_link,                        "latency"),
    ("tap read value",                "normal",   "normal",   wrong_tap,                        "tap read"),
    ("empty frame while locked",      "normal",   "normal",   empty_while_locked,               "empty frames while locked"),
    ("estimate of another symbol",    "normal",   "normal",   stale_estimate,                   "estimate of another symbol"),
    ("frame counter",                 "normal",   "normal",   counter,                          "LINK_COUNT0"),
    ("estimate of a symbol missing",  "normal",   "normal",   drop_estimate,                    "without an estimate"),
    ("pass of a symbol missing",      "normal",   "normal",   drop_pass,                        "never passed by the RTL"),
    ("mu_shift not written",          "normal",   "normal",   wrong_control,                    "host wrote"),
    ("table entry changed on its way", "normal",  "normal",   wrong_request,                    "differs from the host's"),
    ("signal loss 3 us earlier",      "idle_gap", "idle_gap", early_loss,                       "signal loss"),
    ("valid frame during a loss",     "idle_gap", "idle_gap", valid_in_loss,                    "valid during the loss"),
    ("no word crossing",              "normal",   "sfo_late", lambda l: l,                      "no window crossed into the next word"),
    ("log cut in half",               "normal",   "normal",   cut_log,                          "no closing line"),
]


def run(plants, prog, argv=None):
    parser = argparse.ArgumentParser(prog=prog)
    parser.add_argument("--logs", required=True, help="folder of the test-top logs")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    caught = missed = 0
    for name, source, case, edit, expected in plants:
        path = Path(args.logs) / f"{source}.log.txt"
        result = top_compare.Result(case)
        try:
            lines = edit(path.read_text().splitlines())
            planted = out / f"{name.replace(' ', '_').replace(',', '')}.log.txt"
            planted.write_text("\n".join(lines) + "\n")
            top_compare.compare(case, planted, args.cases, result)
        except Exception as error:
            result.fail(f"plant could not be applied: {type(error).__name__}: {error}")
        hit = next((text for text in result.failures if expected in text), None)
        print(f"{'caught' if hit else 'MISSED'}  {name:30s} {hit or (result.failures or [''])[0]}")
        caught += hit is not None
        missed += hit is None
    print(f"{caught} caught, {missed} missed")
    return 1 if missed else 0


def main(argv=None):
    return run(PLANTS, "top_plant.py", argv)


if __name__ == "__main__":
    sys.exit(main())
