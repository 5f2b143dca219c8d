#!/usr/bin/env python3
# ==========================================================================
# ci_summary.py  Run make targets in turn and total the results
# ==========================================================================
"""usage: ci_summary.py MAKE [ARG...] -- TARGET..."""

import subprocess
import sys
import time
from pathlib import Path


def main():
    split = sys.argv.index("--")
    make = sys.argv[1:split]
    targets = sys.argv[split + 1:]
    build = next((a.split("=", 1)[1] for a in make if a.startswith("BUILD=")), "build")
    logs = Path(build) / "ci"
    logs.mkdir(parents=True, exist_ok=True)

    passed, failed = [], []
    for target in targets:
        start = time.time()
        log = logs / f"{target}.log"
        with open(log, "w") as handle:
            result = subprocess.run(make + [target], stdout=handle, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        lines = log.read_text(errors="replace").splitlines()
        if result.returncode == 0:
            passed.append(target)
            print(f"PASS  {target:14s} {seconds:6.0f} s")
        else:
            failed.append(target)
            print(f"FAIL  {target:14s} {seconds:6.0f} s  (exit {result.returncode}, {log})")
            for line in lines[-25:]:
                print(f"      {line}")
        sys.stdout.flush()

    print(f"ci: {len(passed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
