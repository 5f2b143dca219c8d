#!/usr/bin/env python3
# ==========================================================================
# plant_check.py  Runs the planted faults and checks every test catches one
# ==========================================================================

import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

# The test configuration puts the model on the path when PYTHONPATH lacks it
import conftest
import plants


def run(name, out):
    report = out / f"{name or 'baseline'}.xml"
    if report.exists():
        report.unlink()
    command = [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider",
               str(HERE), f"--junitxml={report}"]
    if name:
        command.append(f"--plant={name}")
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    if result.returncode not in (0, 1) or not report.exists():
        raise RuntimeError(f"{name or 'baseline'}: pytest exit {result.returncode}\n"
                           f"{result.stdout[-2000:]}{result.stderr[-2000:]}")

    failed, passed = set(), set()
    for case in ElementTree.parse(report).iter("testcase"):
        test = f"{case.get('classname').split('.')[-1]}::{case.get('name').split('[')[0]}"
        if case.find("failure") is not None or case.find("error") is not None:
            failed.add(test)
        elif case.find("skipped") is not None:
            raise RuntimeError(f"{name or 'baseline'}: {test} was skipped")
        else:
            passed.add(test)
    return failed, passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/spectests/plants")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Baseline and plants
    names = [None] + sorted(plants.PLANTS)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = dict(zip(names, pool.map(lambda name: run(name, out), names)))

    baseline_failed, baseline_passed = results[None]
    tests = sorted(baseline_failed | baseline_passed)
    caught_by = {test: [] for test in tests}
    lines = []
    problems = []
    for name in sorted(plants.PLANTS):
        failed, _ = results[name]
        caught = sorted(failed - baseline_failed)
        for test in caught:
            caught_by[test].append(name)
        lines.append(f"{name:24s} {len(caught):3d}  {plants.PLANTS[name][0]}")
        if not caught:
            problems.append(f"plant {name} is caught by no test")

    lines.append("")
    for test in tests:
        # A parametrized test counts as failing on the model when any of
        # its cases does.
        if test in baseline_failed:
            lines.append(f"{test:55s} fails on the model itself")
        elif caught_by[test]:
            lines.append(f"{test:55s} {', '.join(caught_by[test])}")
        else:
            lines.append(f"{test:55s} never failed")
            problems.append(f"test {test} failed under no plant")

    text = "\n".join(lines + [""] + problems) + "\n"
    (out / "summary.txt").write_text(text)
    print(text, end="")
    print(f"{len(plants.PLANTS)} plants, {len(tests)} tests, "
          f"{len(baseline_failed)} failing on the model, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
