#!/usr/bin/env python3
# ==========================================================================
# check_hold.py  Hold verdict from a nextpnr log and the hold bound
# ==========================================================================

import re
import sys

# Exit status 1 is a hold violation, 2 a check that could not be made.
VIOLATION = 1
UNDECIDED = 2

# nextpnr prints this line only when its own analysis finds a violation
HOLD_LINE = re.compile(r"Hold/min time violation")
ROUTED = re.compile(r"Info: Routing complete\.")
FINAL = re.compile(r"Max frequency for clock|No Fmax available")
VERDICT = re.compile(r"^hold bound: (pass|FAIL)\b")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines(), None
    except OSError as error:
        return None, f"{path}: {error.strerror}"


def check_log(path):
    """Problems of a place-and-route log, each with its exit status."""
    lines, error = read_lines(path)
    if error:
        return [(UNDECIDED, error)]
    problems = []
    routed = [number for number, line in enumerate(lines) if ROUTED.search(line)]
    if not routed:
        problems.append((UNDECIDED, f"{path}: no finished routing"))
    elif not any(FINAL.search(line) for line in lines[routed[-1]:]):
        problems.append((UNDECIDED, f"{path}: no timing report after routing"))
    for line in lines:
        if HOLD_LINE.search(line):
            problems.append((VIOLATION, f"{path}: {line.strip()}"))
    return problems


def check_bound(path):
    lines, error = read_lines(path)
    if error:
        return [(UNDECIDED, error)]
    verdicts = [line for line in lines if VERDICT.match(line)]
    if len(verdicts) != 1:
        return [(UNDECIDED, f"{path}: {len(verdicts)} verdict lines, one expected")]
    if VERDICT.match(verdicts[0]).group(1) != "pass":
        status = UNDECIDED if "no register-to-register" in verdicts[0] else VIOLATION
        return [(status, f"{path}: {verdicts[0]}")]
    return []


def main():
    if len(sys.argv) != 3:
        print("usage: check_hold.py PNR.log HOLD_BOUND.txt")
        sys.exit(UNDECIDED)
    problems = check_log(sys.argv[1]) + check_bound(sys.argv[2])
    for _, problem in problems:
        print(f"FAIL hold: {problem}")
    if problems:
        sys.exit(max(status for status, _ in problems))
    print(f"hold: pass, no violation in {sys.argv[1]}, bound in {sys.argv[2]} met")


if __name__ == "__main__":
    main()
