#!/usr/bin/env python3
# ==========================================================================
# check_constraints.py  Pin, bank, I/O and clock lines against a release
# ==========================================================================

import argparse
import collections
import pathlib
import re
import subprocess
import sys

COMPARED = {"LOCATE", "IOBUF", "BANK", "FREQUENCY"}
# LPF statements that hold no pin, bank, standard or frequency
OTHER = {"BLOCK", "MULTICYCLE", "MAXDELAY", "SYSCONFIG", "INPUT_SETUP", "CLOCK_TO_OUT",
         "USERCODE", "COMMERCIAL", "INDUSTRIAL", "PROHIBIT", "DEFINE", "PERIOD", "USE"}


def statements(name, text):
    """Compared statements of one LPF file, each with its spacing folded."""
    kept, errors = [], []
    text = "\n".join(re.split(r"#|//", line, maxsplit=1)[0] for line in text.splitlines())
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split()[0].upper()
        if keyword in COMPARED:
            kept.append(statement + ";")
        elif keyword not in OTHER:
            errors.append(f"{name}: statement not understood: {statement}")
    return kept, errors


def git(root, *arguments):
    try:
        result = subprocess.run(["git", "-C", str(root), *arguments], capture_output=True, text=True)
    except FileNotFoundError:
        sys.exit("check_constraints.py: git is not available")
    if result.returncode:
        sys.exit(f"check_constraints.py: git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("commit", help="release commit")
    parser.add_argument("folder", nargs="?", default="constraints", help="constraint folder to check")
    args = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parent.parent
    release_names = git(root, "ls-tree", "-r", "--name-only", f"{args.commit}^{{commit}}",
                        "constraints/").split()
    release_names = [name for name in release_names if name.endswith(".lpf")]
    if not release_names:
        sys.exit(f"check_constraints.py: no LPF file in constraints/ of {args.commit}")

    # release lines
    errors = []
    release = collections.Counter()
    for name in release_names:
        kept, bad = statements(f"{args.commit}:{name}", git(root, "show", f"{args.commit}:{name}"))
        release.update(kept)
        errors += bad

    # current lines
    current = collections.Counter()
    paths = sorted(pathlib.Path(args.folder).glob("*.lpf"))
    if not paths:
        errors.append(f"{args.folder}: no LPF file")
    for path in paths:
        kept, bad = statements(str(path), path.read_text())
        current.update(kept)
        errors += bad

    missing = release - current
    added = current - release
    for line in sorted(missing.elements()):
        errors.append(f"only in {args.commit}: {line}")
    for line in sorted(added.elements()):
        errors.append(f"only in {args.folder}: {line}")
    for error in errors:
        print(f"FAIL {error}")

    kinds = collections.Counter(" ".join(line.split()[:2]) for line in current.elements())
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"constraints: {'FAIL' if errors else 'pass'}, against {args.commit}: {summary}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
