#!/usr/bin/env python3
# ==========================================================================
# ci_summary.py  Run make targets side by side and total the results
# ==========================================================================
"""usage: ci_summary.py [--jobs N] MAKE [ARG...] -- TARGET...

A target written a+b runs a, then b, in one worker, for stages that share
their outputs. Workers take the targets in the order given.
"""

import concurrent.futures
import subprocess
import sys
import time
from pathlib import Path


def run(make, logs, group):
    results = []
    for target in group.split("+"):
        start = time.time()
        log = logs / f"{target}.log"
        with open(log, "w") as handle:
            result = subprocess.run(make + [target], stdout=handle, stderr=subprocess.STDOUT)
        results.append((target, result.returncode, time.time() - start, log))
        if result.returncode != 0:
            break
    for target in group.split("+")[len(results):]:
        results.append((target, None, 0.0, None))
    return results


def main():
    args = sys.argv[1:]
    jobs = 1
    if args[:1] == ["--jobs"]:
        jobs = int(args[1])
        args = args[2:]
    split = args.index("--")
    make = args[:split]
    groups = args[split + 1:]
    build = next((a.split("=", 1)[1] for a in make if a.startswith("BUILD=")), "build")
    logs = Path(build) / "ci"
    logs.mkdir(parents=True, exist_ok=True)

    passed, failed = [], []
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run, make, logs, group) for group in groups]
        for future in concurrent.futures.as_completed(futures):
            for target, code, seconds, log in future.result():
                if code == 0:
                    passed.append(target)
                    print(f"PASS  {target:14s} {seconds:6.0f} s")
                elif code is None:
                    failed.append(target)
                    print(f"FAIL  {target:14s}      - s  (not run, an earlier stage failed)")
                else:
                    failed.append(target)
                    print(f"FAIL  {target:14s} {seconds:6.0f} s  (exit {code}, {log})")
                    lines = log.read_text(errors="replace").splitlines()
                    for line in lines[-25:]:
                        print(f"      {line}")
                sys.stdout.flush()

    print(f"ci: {len(passed)} passed, {len(failed)} failed, {time.time() - start:.0f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
