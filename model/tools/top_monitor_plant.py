# ==========================================================================
# top_monitor_plant.py  Planted faults in monitor read-outs of test logs
# ==========================================================================

import sys

import top_plant


# ==========================================================================
# Log edits
# ==========================================================================
def first(lines, prefix):
    return next(i for i, line in enumerate(lines) if line.startswith(prefix))


def snap_word(lines, item, change):
    index = first(lines, f"snap {item:04x} ")
    value = int(lines[index].split()[2], 16)
    lines[index] = f"snap {item:04x} {change(value) & 0xFFFFFFFF:08x}"
    return lines


def snap_cut(lines):
    return [line for line in lines if not (line.startswith("snap 1f") or line.startswith("snap 2"))]


def snr_word(lines, index, change):
    lines = list(lines)
    positions = [i for i, line in enumerate(lines) if line.startswith("snr ")]
    time, tone, value = lines[positions[index]].split()[1:]
    lines[positions[index]] = f"snr {time} {tone} {change(int(value, 16)) & ((1 << 48) - 1):012x}"
    return lines


def prbs_field(lines, index, field, change):
    lines = list(lines)
    positions = [i for i, line in enumerate(lines) if line.startswith("prbs ")]
    items = lines[positions[index]].split()
    value = int(items[field], 16) if field == 5 else int(items[field])
    items[field] = f"{change(value):012x}" if field == 5 else str(change(value))
    lines[positions[index]] = " ".join(items)
    return lines


# Name, clean log, case, edit, expected failure
PLANTS = [
    ("snapshot sample changed", "monitor_snapshot", "monitor_snapshot",
     lambda lines: snap_word(lines, 0x0801, lambda v: v ^ 0x100), "samples differ"),
    ("window position moved", "monitor_snapshot", "monitor_snapshot",
     lambda lines: snap_word(lines, 0x2003, lambda v: v + 1), "samples differ"),
    ("tag record changed", "monitor_snapshot", "monitor_snapshot",
     lambda lines: snap_word(lines, 0x2081, lambda v: v ^ 0x2), "tags differ"),
    ("snapshot read-out cut short", "monitor_snapshot", "monitor_snapshot", snap_cut,
     "snapshot items not read"),
    ("SNR sum raised by one", "monitor_snr", "monitor_snr",
     lambda lines: snr_word(lines, 30, lambda v: v + 1), "SNR tone"),
    ("SNR period tag stepped", "monitor_snr", "monitor_snr",
     lambda lines: snr_word(lines, 124, lambda v: v - (1 << 36)), "SNR tone"),
    ("SNR read of one tone lost", "monitor_snr", "monitor_snr",
     lambda lines: [line for line in lines if not line.startswith("snr ") or " 200 " not in line],
     "SNR memory read for 511"),
    ("PRBS error count raised", "monitor_prbs", "monitor_prbs",
     lambda lines: prbs_field(lines, 0, 6, lambda v: v + 1), "PRBS copy after pass"),
    ("PRBS copy a pair late", "monitor_prbs", "monitor_prbs",
     lambda lines: prbs_field(lines, 1, 3, lambda v: v + 2), "PRBS copy after pass"),
    ("PRBS bit count cleared", "monitor_prbs", "monitor_prbs",
     lambda lines: prbs_field(lines, 0, 5, lambda v: 0), "PRBS copy after pass"),
]


def main(argv=None):
    return top_plant.run(PLANTS, "top_monitor_plant.py", argv)


if __name__ == "__main__":
    sys.exit(main())
