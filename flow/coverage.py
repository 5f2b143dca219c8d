# ==========================================================================
# coverage.py  Merged line coverage of the RTL against a bar
# ==========================================================================

import argparse
import subprocess
import sys
from collections import defaultdict
from pathlib import Path


def merge(data_files, info_path):
    missing = [str(path) for path in data_files if not Path(path).is_file()]
    if missing:
        raise SystemExit(f"FAIL coverage: no coverage data from {', '.join(missing)}")
    command = ["verilator_coverage", "--write-info", str(info_path)] + [str(p) for p in data_files]
    try:
        subprocess.run(command, check=True, capture_output=True, text=True)
    except FileNotFoundError:
        raise SystemExit("FAIL coverage: verilator_coverage not found")
    except subprocess.CalledProcessError as error:
        raise SystemExit(f"FAIL coverage: verilator_coverage failed\n{error.stderr}")


def read_info(info_path, root):
    """Hit count of every instrumented line, keyed by file below root."""
    lines = defaultdict(dict)
    source = None
    for number, text in enumerate(Path(info_path).read_text().splitlines(), 1):
        if text.startswith("SF:"):
            source = Path(text[3:])
        elif text.startswith("DA:"):
            if source is None:
                raise SystemExit(f"FAIL coverage: {info_path}:{number}: DA before SF")
            line, count = text[3:].split(",")[:2]
            key = str(source)
            held = lines[key].get(int(line), 0)
            lines[key][int(line)] = max(held, int(count))
        elif text == "end_of_record":
            source = None
        elif text.startswith(("TN:", "FN", "LF:", "LH:", "BR", "FNF:", "FNH:")):
            pass
        else:
            raise SystemExit(f"FAIL coverage: {info_path}:{number}: cannot parse '{text}'")

    root = Path(root).resolve()
    kept = {}
    for name, hits in lines.items():
        path = Path(name).resolve()
        if path.is_relative_to(root):
            kept[str(path.relative_to(root.parent))] = hits
    return kept


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default="rtl")
    parser.add_argument("--bar", type=float, default=90.0)
    parser.add_argument("--info", required=True)
    parser.add_argument("--missed", help="write the lines never hit")
    parser.add_argument("data", nargs="+")
    args = parser.parse_args(argv)

    merge(args.data, args.info)
    files = read_info(args.info, args.root)
    if not files:
        raise SystemExit(f"FAIL coverage: no line of {args.root}/ in the coverage data")

    # Per-file table
    total_hit = total_lines = 0
    print(f"{'File':<34} {'Lines':>6} {'Hit':>6} {'Cover':>7}")
    for name in sorted(files):
        hits = files[name]
        hit = sum(1 for count in hits.values() if count > 0)
        total_hit += hit
        total_lines += len(hits)
        print(f"{name:<34} {len(hits):>6} {hit:>6} {100.0 * hit / len(hits):>6.1f}%")
    cover = 100.0 * total_hit / total_lines
    print(f"{'total':<34} {total_lines:>6} {total_hit:>6} {cover:>6.1f}%")

    # Verilator places line points only in procedural blocks, so a file of
    # assigns and instances has none. A file with procedural blocks and no
    # points is not instantiated below the top level.
    root = Path(args.root)
    for path in sorted(root.rglob("*.sv")):
        name = str(path)
        text = path.read_text()
        if name in files or "endpackage" in text:
            continue
        if "always" in text or "initial" in text:
            print(f"{name:<34} not instantiated, outside the total")
        else:
            print(f"{name:<34} no procedural lines")

    if args.missed:
        with open(args.missed, "w") as out:
            for name in sorted(files):
                for line in sorted(k for k, count in files[name].items() if count == 0):
                    out.write(f"{name}:{line}\n")

    if cover < args.bar:
        print(f"FAIL coverage: {cover:.1f}% of the lines of {args.root}/ against {args.bar:.0f}%")
        return 1
    print(f"pass coverage: {cover:.1f}% of the lines of {args.root}/ against {args.bar:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
