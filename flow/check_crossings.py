#!/usr/bin/env python3
# ==========================================================================
# check_crossings.py  Bound the routed clock crossings of a report
# ==========================================================================

import json
import re
import sys

PERIOD = {
    "adc_eclk": 5.0, "sample_clk": 10.0, "link_eclk": 5.0, "link_clk": 10.0,
    "tone_clk": 13.333, "host_clk": 20.0, "qspi_sclk": 20.0, "osc_25m": 40.0,
}

# The quad-SPI hold and read data buses have 10 ns in the dummy-cycle budget.
OVERRIDE = {
    ("qspi_sclk", "host_clk"): 10.0,
    ("host_clk", "qspi_sclk"): 10.0,
}


def clock_name(edge):
    """'posedge $glbnet$host_clk' or 'negedge qspi_sclk$TRELLIS_IO_IN' to a clock."""
    if (edge or "").strip() == "<async>":
        return "<async>"
    match = re.match(r"(?:posedge|negedge)\s+(\S+)", edge or "")
    if not match:
        return None
    net = match.group(1)
    if net.startswith("$glbnet$"):
        net = net[len("$glbnet$"):]
    for name in PERIOD:
        if net == name or net.startswith(name + "$") or net.endswith("." + name):
            return name
    return net


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_crossings.py REPORT.json")
    report = json.load(open(sys.argv[1]))
    paths = report.get("critical_paths")
    if paths is None:
        sys.exit(f"{sys.argv[1]}: no critical_paths section")

    errors = 0
    crossings = 0
    for path in paths:
        source, destination = clock_name(path.get("from")), clock_name(path.get("to"))
        if source is None or destination is None:
            print(f"ERROR unparsed clock edge: {path.get('from')} -> {path.get('to')}")
            errors += 1
            continue
        if source == destination:
            continue
        if "<async>" in (source, destination):
            # Reset assertion is asynchronous by design and its release is
            # synchronized in the destination domain, so it is not bounded.
            print(f"{source:>10s} -> {destination:10s} not bounded (asynchronous reset)")
            continue
        crossings += 1
        delay = sum(step["delay"] for step in path["path"])
        end_port = path["path"][-1]["to"]["port"] if path["path"] else ""
        if end_port == "LSR":
            # A path into a set or reset pin of another domain is the
            # asynchronous assertion of a reset synchronizer.
            print(f"{source:>10s} -> {destination:10s} {delay:6.2f} ns  reset pin, not bounded")
            continue
        if source not in PERIOD or destination not in PERIOD:
            print(f"ERROR {source} -> {destination}: unknown clock, {delay:.2f} ns")
            errors += 1
            continue
        bound = OVERRIDE.get((source, destination),
                             min(PERIOD[source], PERIOD[destination]))
        start = path["path"][0]["from"]["cell"] if path["path"] else "?"
        end = path["path"][-1]["to"]["cell"] if path["path"] else "?"
        mark = "ok" if delay <= bound else "EXCEEDED"
        errors += delay > bound
        print(f"{source:>10s} -> {destination:10s} {delay:6.2f} ns  bound {bound:6.2f}  {mark}  "
              f"{start} -> {end}")
    if crossings == 0:
        print("ERROR no cross-domain path in the report")
        errors += 1
    print(f"{crossings} clock pairs, {errors} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
