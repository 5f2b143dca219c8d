#!/usr/bin/env python3
# ==========================================================================
# plant_pnr_checks.py  Clock and crossing verdicts on planted reports
# ==========================================================================

import argparse
import copy
import json
import os
import re
import subprocess
import sys

FLOW = os.path.dirname(os.path.abspath(__file__))


def run(script, arguments):
    result = subprocess.run([sys.executable, os.path.join(FLOW, script)] + arguments,
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def write(path, data):
    with open(path, "w") as handle:
        json.dump(data, handle)
    return path


def main():
    parser = argparse.ArgumentParser(description="Require the seed checks to fail on planted copies of a route.")
    parser.add_argument("seed", help="folder of a routed seed, with report.json and crossings.json")
    parser.add_argument("out", help="folder for the planted copies")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("clocks", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    try:
        with open(os.path.join(args.seed, "report.json")) as handle:
            report = json.load(handle)
        with open(os.path.join(args.seed, "crossings.json")) as handle:
            paths = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"plant_pnr_checks.py: {error}")
    clock_check = ["--lpf", args.lpf] + args.clocks
    crossing_check = ["--lpf", args.lpf, "--table", args.table]
    cases = []

    # unchanged route
    real_report = os.path.join(args.seed, "report.json")
    real_paths = os.path.join(args.seed, "crossings.json")
    cases.append(("route as it is, clocks", "fmax.py", [real_report] + clock_check, 0, ""))
    cases.append(("route as it is, crossings", "check_crossings.py",
                  [real_report, real_paths] + crossing_check, 0, ""))

    # sample_clk timed at 12 MHz and no link_clk, as when FREQUENCY NET
    # names a net that synthesis renamed
    planted = copy.deepcopy(report)
    fmax = planted.get("fmax", {})
    sample = [key for key in fmax if key.endswith("sample_clk")]
    link = [key for key in fmax if key.endswith("link_clk")]
    if len(sample) != 1 or len(link) != 1:
        sys.exit("plant_pnr_checks.py: the report has no single sample_clk and link_clk")
    fmax[sample[0]] = {"achieved": 60.0, "constraint": 12.0}
    del fmax[link[0]]
    clock_report = write(os.path.join(args.out, "report_clock.json"), planted)
    cases.append(("sample_clk at 12 MHz, no link_clk", "fmax.py", [clock_report] + clock_check, 1,
                  "CONSTRAINED, 100.00 wanted"))
    cases.append(("sample_clk at 12 MHz, no link_clk", "fmax.py", [clock_report] + clock_check, 1,
                  "no figure in the report, 100.00 MHz wanted"))

    # A read data path of 25 ns behind a worst path of 30 ns into the reset
    # pin of the request toggle, in both files
    planted_paths = copy.deepcopy(paths)
    reset = [entry for entry in planted_paths["paths"]
             if (entry["from_clock"], entry["to_clock"], entry["kind"]) == ("host_clk", "qspi_sclk", "reset")]
    read = [entry for entry in planted_paths["paths"] if entry["source"].startswith("host.qspi.read_hold")
            and entry["kind"] == "data"]
    if len(reset) != 1 or not read:
        sys.exit("plant_pnr_checks.py: no single host_clk to qspi_sclk reset path or no read data path")
    reset[0]["delay"] = 30.0
    for entry in read:
        entry["delay"] = 25.0
    planted = copy.deepcopy(report)
    pair = [path for path in planted["critical_paths"]
            if path["from"].endswith("host_clk") and path["to"].endswith("qspi_sclk$TRELLIS_IO_IN")]
    if len(pair) != 1:
        sys.exit("plant_pnr_checks.py: the report has no single host_clk to qspi_sclk path")
    location = {"x": 0, "y": 0}
    source = {"cell": reset[0]["source"], "port": "Q", "loc": location}
    sink = {"cell": reset[0]["sink"], "port": "LSR", "loc": location}
    pair[0]["path"] = [
        {"type": "clk-to-q", "from": source, "to": source, "delay": 0.46},
        {"type": "routing", "from": source, "to": sink, "net": "host_rst", "delay": 29.184},
        {"type": "setup", "from": sink, "to": sink, "delay": 0.356},
    ]
    crossing_report = write(os.path.join(args.out, "report_crossing.json"), planted)
    crossing_paths = write(os.path.join(args.out, "crossings_read25.json"), planted_paths)
    cases.append(("read data 25 ns behind a reset path of 30 ns", "check_crossings.py",
                  [crossing_report, crossing_paths] + crossing_check, 1, "ERROR row 3: host.qspi.read_hold"))

    # the real route against a row 3 bound below its figure
    worst = max(entry["delay"] for entry in paths["paths"]
                if entry["source"].startswith("host.qspi.read_hold") and entry["kind"] == "data")
    bound = round(worst - 0.5, 3)
    cases.append((f"row 3 bound at {bound} ns", "check_crossings.py",
                  [real_report, real_paths, "--bound", f"3={bound}"] + crossing_check, 1, "ERROR row 3:"))

    # A host_clk register read straight by a tone_clk flip-flop, a crossing
    # in no table whose delay is within the bound of its pair
    planted_paths = copy.deepcopy(paths)
    launch = [entry for entry in planted_paths["paths"]
              if (entry["from_clock"], entry["to_clock"], entry["kind"]) == ("host_clk", "tone_clk", "data")]
    if not launch:
        sys.exit("plant_pnr_checks.py: no host_clk to tone_clk data path")
    unlisted = dict(launch[0], source="host.planted_TRELLIS_FF_Q", source_net="host.planted",
                    sink="eq.planted_TRELLIS_FF_Q", sink_type="TRELLIS_FF", pin="DI", delay=2.0, through=[])
    planted_paths["paths"].append(unlisted)
    unlisted_paths = write(os.path.join(args.out, "crossings_unlisted.json"), planted_paths)
    cases.append(("host_clk register into tone_clk with no synchronizer", "check_crossings.py",
                  [real_report, unlisted_paths] + crossing_check, 1,
                  "ERROR host_clk -> tone_clk: host.planted_TRELLIS_FF_Q -> eq.planted_TRELLIS_FF_Q.DI"))

    # A split register read by a host_clk flip-flop, a pair that the
    # split's own crossing section does not list
    planted_paths = copy.deepcopy(paths)
    launch = [entry for entry in planted_paths["paths"]
              if (entry["from_clock"], entry["to_clock"], entry["kind"]) == ("sample_clk", "host_clk", "data")]
    if not launch:
        sys.exit("plant_pnr_checks.py: no sample_clk to host_clk data path")
    planted_paths["paths"].append(dict(launch[0], source="split.planted_TRELLIS_FF_Q", source_net="split.planted",
                                       sink="host.planted_TRELLIS_FF_Q", sink_type="TRELLIS_FF", pin="DI",
                                       delay=2.0, through=[]))
    unit_paths = write(os.path.join(args.out, "crossings_unit_pair.json"), planted_paths)
    cases.append(("split register into host_clk", "check_crossings.py",
                  [real_report, unit_paths] + crossing_check, 1,
                  "ERROR sample_clk -> host_clk: split.planted_TRELLIS_FF_Q -> host.planted_TRELLIS_FF_Q.DI"))

    # the real route against a table without row 28, where host_rst
    # reaches the request toggle through no listed crossing
    try:
        with open(args.table) as handle:
            specification = handle.read()
    except OSError as error:
        sys.exit(f"plant_pnr_checks.py: {error}")
    shortened = re.sub(r"^28 +host_clk, qspi_sclk .*\n", "", specification, count=1, flags=re.MULTILINE)
    if shortened == specification:
        sys.exit(f"plant_pnr_checks.py: {args.table}: no row 28 in the crossing table")
    table_copy = os.path.join(args.out, "specification_no_row28.rst")
    with open(table_copy, "w") as handle:
        handle.write(shortened)
    cases.append(("row 28 taken out of the table", "check_crossings.py",
                  [real_report, real_paths, "--lpf", args.lpf, "--table", table_copy], 1,
                  f"ERROR host_clk -> qspi_sclk: {reset[0]['source']} -> {reset[0]['sink']}.LSR"))

    # row 3 gone from the path file, and the path file missing
    planted_paths = copy.deepcopy(paths)
    planted_paths["paths"] = [entry for entry in planted_paths["paths"]
                              if not entry["source"].startswith("host.qspi.read_hold")]
    missing_row = write(os.path.join(args.out, "crossings_no_row3.json"), planted_paths)
    cases.append(("row 3 not in the path file", "check_crossings.py",
                  [real_report, missing_row] + crossing_check, 1, "ERROR row 3 (read data register)"))
    cases.append(("path file missing", "check_crossings.py",
                  [real_report, os.path.join(args.out, "absent.json")] + crossing_check, 1, "absent.json"))

    for script in ("fmax", "check_crossings"):
        open(os.path.join(args.out, script + ".out"), "w").close()
    status = 0
    for name, script, arguments, want, expect in cases:
        code, output = run(script, arguments)
        with open(os.path.join(args.out, script.replace(".py", "") + ".out"), "a") as handle:
            handle.write(f"=== {name}\n{output}\n")
        line = next((text for text in output.splitlines() if expect and expect in text), "")
        if code == want and (not expect or line):
            print(f"as expected  {script} {name}, exit {code}" + (f": {line.strip()}" if line else ""))
        else:
            print(f"MISSED  {script} {name}, exit {code}, {want} wanted")
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
