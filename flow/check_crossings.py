#!/usr/bin/env python3
# ==========================================================================
# check_crossings.py  Bound every routed clock crossing
# ==========================================================================

import argparse
import json
import re
import sys

from fmax import lpf_frequencies

# The quad-SPI hold and read data buses have 10 ns in the dummy-cycle budget.
OVERRIDE = {
    ("qspi_sclk", "host_clk"): 10.0,
    ("host_clk", "qspi_sclk"): 10.0,
}

# nextpnr's own figure may differ from the path file by rounding alone
AGREEMENT = 0.002

SHORT = {"tone": "tone_clk", "sample": "sample_clk", "link": "link_clk", "host": "host_clk"}

# --------------------------------------------------------------------------
# Registers of each row of the crossing table
# --------------------------------------------------------------------------
# Each row gives a pattern for the launching register and one for the
# capturing cell, matched against the cell name and every name of the
# register output in the synthesized netlist. None matches any cell. A
# path belongs to a row when both patterns match and its clocks are those
# of the row. Where two rows match, the one that names both ends is taken.
# Synthesis renames some registers after the logic that it folds into
# them (the ready flags of the start-up sequences, the gearbox resets), so
# those rows name the capturing end alone.
ROWS = {
    1: (r"^host\.qspi\.request_toggle", r"^host\.qspi\.request_sync\.meta"),
    2: (r"^host\.qspi\.hold_(addr|data|write)", None),
    3: (r"^host\.qspi\.read_hold", None),
    4: (r"^host\.bridge\.request_toggle", r"^host\.bridge\.request_synchronizer\.meta"),
    5: (r"^host\.bridge\.held_(write|addr|data)", None),
    6: (r"^host\.bridge\.ack_toggle", r"^host\.bridge\.ack_synchronizer\.meta"),
    7: (r"^host\.bridge\.tone_rsp_(write|rdata|symbol)", r"^host\.bridge\.done_(write|rdata|symbol)"),
    8: (r"^tone_controls\.request\b", r"^tone_controls\.request_synchronizer\.meta"),
    9: (r"^tone_controls\.hold", r"^tone_controls\.word"),
    10: (r"^sample_controls\.request\b", r"^sample_controls\.request_synchronizer\.meta"),
    11: (r"^sample_controls\.hold", r"^sample_controls\.word"),
    12: (r"^(tone|sample)_controls\.acknowledge", r"^(tone|sample)_controls\.ack_synchronizer\.meta"),
    13: (None, r"^status_sync\.meta"),
    14: (r"^(overflow|dropped|not_ready)_event\.toggle\b", r"^(overflow|dropped|not_ready)_event\.sync\.meta"),
    15: (r"^((sample|tone|link)_count_sync\[\d+\]\.count|symbol_count_sync)\.src_gray",
         r"^((sample|tone|link)_count_sync\[\d+\]\.count|symbol_count_sync)\.sync\.meta"),
    16: (None, r"^(sample|tone|link)_reset\.view\.meta"),
    17: (r"^host\.reset_(sample|tone|link)", r"^(sample|tone|link)_reset\.sync\.chain"),
    18: (None, r"^sample_reset\.sync\.chain"),
    19: (r"^(rst_n|pll)\b", r"^((sample|tone|link)_reset\.sync|host_reset|monitor_reset)\.chain"),
    20: (r"^qspi_cs_n\b", r"^host\.qspi\.|^qspi_io\[\d\]\$tr_io\$IOL$"),
    21: (None, r"^host\.bridge\.host_end_view\.meta"),
    22: (None, r"^(link_reset\.sync|monitor_reset)\.chain"),
    23: (None, r"^(link_eclk_sync|link_divider|(link_data\[\d+\]|link_frame|link_clk_out)\$tr_io\$IOL)$"),
    24: (None, r"^(adc_eclk_sync|adc_divider|(adc_data\[\d+\]|adc_fco)\$tr_io\$IOL)$"),
    25: (r"^train_sync\.request\b", r"^train_sync\.request_synchronizer\.meta"),
    26: (r"^train_sync\.hold", r"^train_sync\.word"),
    27: (r"^train_sync\.acknowledge", r"^train_sync\.ack_synchronizer\.meta"),
    28: (r"^host_reset\.chain|^host_rst$", r"^host\.qspi\.request_toggle"),
}

# Units whose own sections list their crossings, by instance name, with
# the clock pairs that each section's table gives
UNIT_SECTIONS = {
    "split":   ("3.4.8", {("sample_clk", "tone_clk"), ("tone_clk", "sample_clk")}),
    "link":    ("3.7.10", {("tone_clk", "link_clk"), ("link_clk", "tone_clk"), ("sample_clk", "link_clk")}),
    "observe": ("3.8.7", {("host_clk", "tone_clk"), ("tone_clk", "host_clk"),
                          ("host_clk", "sample_clk"), ("sample_clk", "host_clk")}),
}


def fail(message):
    sys.exit(f"check_crossings.py: {message}")


def load(path, what):
    try:
        with open(path) as handle:
            return json.load(handle) if path.endswith(".json") else handle.read()
    except (OSError, ValueError) as error:
        fail(f"{path}: {what}: {error}")


# --------------------------------------------------------------------------
# Crossing table of the specification
# --------------------------------------------------------------------------
def crossing_table(text, path):
    """Rows of the first table after the Clock Crossings heading: number to fields."""
    lines = text.splitlines()
    heading = [index for index, line in enumerate(lines) if re.match(r"^\d+ Clock Crossings$", line)]
    if len(heading) != 1:
        fail(f"{path}: {len(heading)} top-level Clock Crossings headings, one expected")
    rules = [index for index in range(heading[0], len(lines)) if re.match(r"^=+( +=+)+$", lines[index])]
    if len(rules) < 3:
        fail(f"{path}: no crossing table after the Clock Crossings heading")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    columns = [lines[rules[0] + 1][start:end].strip() for start, end in spans]
    if columns != ["No.", "From, to", "Signal", "Kind", "Bound"]:
        fail(f"{path}: crossing table columns {columns}")

    rows = {}
    current = None
    for line in lines[rules[1] + 1:rules[2]]:
        fields = [line[start:end if index < len(spans) - 1 else None].strip()
                  for index, (start, end) in enumerate(spans)]
        if fields[0]:
            if not fields[0].isdigit():
                fail(f"{path}: crossing table row not understood: {line.strip()}")
            current = int(fields[0])
            rows[current] = fields[1:]
        elif current is not None and any(fields):
            rows[current] = [" ".join(filter(None, (old, new))) for old, new in zip(rows[current], fields[1:])]
        else:
            fail(f"{path}: crossing table line not understood: {line.strip()}")
    if not rows:
        fail(f"{path}: empty crossing table")
    return rows


def row_clocks(field):
    """'tone, sample, host_clk' to ({tone_clk, sample_clk}, {host_clk}); None is any."""
    names = [name.strip() for name in field.split(",") if name.strip()]
    if len(names) < 2:
        fail(f"crossing table: clocks not understood: {field}")

    def expand(name):
        if name in ("each domain", "all"):
            return None
        return SHORT.get(name, name)

    sources = [expand(name) for name in names[:-1]]
    destination = expand(names[-1])
    return (None if None in sources else set(sources)), (None if destination is None else {destination})


def row_bound(field, sources, periods):
    """Bound in ns of a table row, or None for an asynchronous assertion."""
    if field in ("async assert", "none"):
        return None
    match = re.match(r"^([0-9.]+) ns( skew)?$", field)
    if match:
        return float(match.group(1))
    match = re.match(r"^(\d+) cycles a step$", field)
    if match and sources and len(sources) == 1 and next(iter(sources)) in periods:
        return int(match.group(1)) * periods[next(iter(sources))]
    fail(f"crossing table: bound not understood: {field}")


# --------------------------------------------------------------------------
# Report and path file
# --------------------------------------------------------------------------
def report_clock(edge):
    """'posedge $glbnet$host_clk' or 'negedge qspi_sclk$TRELLIS_IO_IN' to a clock name."""
    if (edge or "").strip() == "<async>":
        return "<async>"
    match = re.match(r"^(?:posedge|negedge)\s+(\S+)$", edge or "")
    if not match:
        return None
    net = match.group(1)
    if net.startswith("$glbnet$"):
        net = net[len("$glbnet$"):]
    return re.sub(r"\$TRELLIS_IO_IN$", "", net)


def names(entry, side):
    if side == "source":
        return [entry["source"], entry["source_net"]] + entry["source_names"]
    return [entry["sink"]] + entry["sink_names"]


def matches(pattern, candidates):
    return pattern is None or any(re.search(pattern, name) for name in candidates if name)


def main():
    parser = argparse.ArgumentParser(description="Bound every routed clock crossing.")
    parser.add_argument("report", help="nextpnr timing report of the route")
    parser.add_argument("paths", help="paths between clocks from crossing_paths.py")
    parser.add_argument("--lpf", required=True, help="constraint file that gives the clock frequencies")
    parser.add_argument("--table", required=True, help="specification that holds the crossing table")
    parser.add_argument("--bound", action="append", default=[], metavar="ROW=NS",
                        help="bound a row more tightly than the table does")
    args = parser.parse_args()

    periods = {name: 1000.0 / mhz for name, mhz in lpf_frequencies(args.lpf).items()}
    report = load(args.report, "timing report")
    dump = load(args.paths, "path file")
    table = crossing_table(load(args.table, "specification"), args.table)
    critical = report.get("critical_paths")
    if critical is None:
        fail(f"{args.report}: no critical_paths section")
    entries = dump.get("paths")
    if not entries:
        fail(f"{args.paths}: no paths section, or no path between clocks")
    register_names = dump.get("names")
    if register_names is None:
        fail(f"{args.paths}: no names section")
    for entry in entries:
        entry["source_names"] = register_names.get(entry["source"], [])
        entry["sink_names"] = register_names.get(entry["sink"], [])

    errors = []

    # rows and their bounds
    if set(table) != set(ROWS):
        errors.append(f"table rows {sorted(set(table) ^ set(ROWS))} have no register patterns, "
                      f"or patterns without a row")
    rows = {}
    for number, (clocks, signal, _, bound_text) in table.items():
        sources, destinations = row_clocks(clocks)
        rows[number] = {"sources": sources, "destinations": destinations, "signal": signal,
                        "bound": row_bound(bound_text, sources, periods), "text": bound_text,
                        "paths": []}
    for setting in args.bound:
        number, _, value = setting.partition("=")
        try:
            rows[int(number)]["bound"] = float(value)
            rows[int(number)]["text"] = f"{float(value):g} ns, command line"
        except (KeyError, ValueError):
            fail(f"--bound {setting}: expected a table row and a bound in ns")

    # paths
    def clocks_agree(row, entry):
        source = "pin" if entry["from_clock"].startswith("pin:") else entry["from_clock"]
        destinations = {entry["to_clock"], entry.get("edge_clock") or entry["to_clock"]}
        return (row["sources"] is None or source in row["sources"]) and \
            (row["destinations"] is None or bool(destinations & row["destinations"]))

    unknown = set()
    pairs = {}
    for entry in entries:
        source, destination = entry["from_clock"], entry["to_clock"]
        for clock in (source, destination):
            if clock not in periods and not clock.startswith("pin:"):
                unknown.add(clock)
        named = [number for number, (source_pattern, sink_pattern) in ROWS.items()
                 if number in rows and matches(source_pattern, names(entry, "source"))
                 and matches(sink_pattern, names(entry, "sink"))]
        found = [number for number in named if clocks_agree(rows[number], entry)]
        for number in set(named) - set(found):
            if all(ROWS[number]):
                errors.append(f"row {number}: {entry['source']} -> {entry['sink']}.{entry['pin']} is "
                              f"{source} to {destination}, not the clocks of the row")
        if len(found) > 1:
            found = [number for number in found if all(ROWS[number])] or found
        if len(found) > 1:
            errors.append(f"{entry['source']} -> {entry['sink']}.{entry['pin']} matches rows {found}")
        entry["row"] = found[0] if found else None
        if entry["row"]:
            rows[entry["row"]]["paths"].append(entry)
        units = [UNIT_SECTIONS[name.split(".")[0]] for name in [entry["sink"], entry["source"]]
                 if name.split(".")[0] in UNIT_SECTIONS]
        sections = sorted(section for section, unit_pairs in units if (source, destination) in unit_pairs)
        entry["unit"] = sections[0] if sections and not entry["row"] else ""
        pairs.setdefault((source, destination), []).append(entry)
    for clock in sorted(unknown):
        errors.append(f"clock {clock} has no FREQUENCY statement in {args.lpf}")

    def bound_of(entry):
        """Bound in ns and its origin, or None for an asynchronous assertion."""
        row = rows[entry["row"]] if entry["row"] else None
        source, destination = entry["from_clock"], entry["to_clock"]
        if entry["kind"] == "data":
            pair = OVERRIDE.get((source, destination), min(periods.get(source, 0), periods.get(destination, 0)))
            if row and row["bound"] is not None and row["bound"] < pair:
                return row["bound"], f"row {entry['row']}"
            return pair, "pair"
        if row and row["bound"] is not None:
            return row["bound"], f"row {entry['row']}"
        return None, "asynchronous"

    # ----------------------------------------------------------------------
    # Rows of the table
    # ----------------------------------------------------------------------
    print("Crossing table, worst routed path of each row")
    print(f"{'Row':>3s}  {'From':12s} {'To':12s} {'Paths':>5s} {'Worst ns':>9s} {'Bound':>7s}  "
          f"{'Verdict':9s} Path")
    for number in sorted(rows):
        row = rows[number]
        if not row["paths"]:
            errors.append(f"row {number} ({row['signal']}): no routed path found")
            print(f"{number:3d}  {'':12s} {'':12s} {0:5d} {'':>9s} {'':>7s}  NOT FOUND {row['signal']}")
            continue
        worst = max(row["paths"], key=lambda entry: entry["delay"])
        bounds = [bound_of(entry) for entry in row["paths"]]
        over = [entry for entry, (bound, _) in zip(row["paths"], bounds) if bound is not None and entry["delay"] > bound]
        bound, origin = bound_of(worst)
        if over:
            verdict = "EXCEEDED"
            worst = max(over, key=lambda entry: entry["delay"] - bound_of(entry)[0])
            bound, origin = bound_of(worst)
        elif all(value is None for value, _ in bounds):
            verdict = "async"
        else:
            verdict = "ok"
        for entry in over:
            errors.append(f"row {number}: {entry['source']} -> {entry['sink']}.{entry['pin']} "
                          f"{entry['delay']:.3f} ns over {bound_of(entry)[0]:.3f} ns ({bound_of(entry)[1]})")
        bound_text = f"{bound:7.3f}" if bound is not None else f"{'-':>7s}"
        print(f"{number:3d}  {worst['from_clock'][:12]:12s} {worst['to_clock']:12s} {len(row['paths']):5d} "
              f"{worst['delay']:9.3f} {bound_text}  {verdict:9s} {worst['source']} -> {worst['sink']}.{worst['pin']}")

    # ----------------------------------------------------------------------
    # Clock pairs
    # ----------------------------------------------------------------------
    # Every data path of a pair is held to its bound, listed or not. Paths
    # into the reset pin of a flip-flop with an asynchronous reset are the
    # assertion of a reset, and the word that a distributed RAM passes from
    # its write clock to its read output is ordered by the handshake of its
    # FIFO. Both are listed apart, with the clock primitive inputs.
    print()
    print("Clock pairs, worst routed path of each kind")
    elsewhere = []
    print(f"{'From':14s} {'To':12s} {'Data':>5s} {'Worst ns':>9s} {'Bound':>7s} {'Apart':>5s} "
          f"{'Worst ns':>9s} {'Unit':>5s} {'Neither':>7s}  Verdict")
    for (source, destination), group in sorted(pairs.items()):
        data = [entry for entry in group if entry["kind"] == "data"]
        resets = [entry for entry in group if entry["kind"] != "data"]
        in_unit = [entry for entry in group if entry["unit"]]
        unlisted = [entry for entry in group if entry["row"] is None and not entry["unit"]]
        elsewhere.extend(unlisted)
        verdict = "UNLISTED" if unlisted else "ok"
        for entry in data:
            bound, origin = bound_of(entry)
            if entry["delay"] > bound:
                verdict = "EXCEEDED"
                if entry["row"] is None:
                    errors.append(f"{source} -> {destination}: {entry['source']} -> {entry['sink']}.{entry['pin']} "
                                  f"{entry['delay']:.3f} ns over {bound:.3f} ns ({origin})")
        for entry in group:
            if entry["kind"] == "control" and entry["row"] is None:
                errors.append(f"{entry['source']} -> {entry['sink']}.{entry['pin']}: clock primitive input "
                              f"in no row of the crossing table")
        worst_data = max(data, key=lambda entry: entry["delay"]) if data else None
        worst_reset = max(resets, key=lambda entry: entry["delay"]) if resets else None
        pair_bound = bound_of(worst_data)[0] if worst_data else None
        print(f"{source[:14]:14s} {destination:12s} {len(data):5d} "
              f"{worst_data['delay'] if worst_data else 0:9.3f} "
              f"{pair_bound if pair_bound is not None else 0:7.3f} {len(resets):5d} "
              f"{worst_reset['delay'] if worst_reset else 0:9.3f} {len(in_unit):5d} {len(unlisted):7d}  {verdict}")

    # A path in no table fails whatever its delay, because nothing says
    # how its far end is synchronized.
    print()
    print("Crossings in neither the crossing table nor a unit section")
    for entry in sorted(elsewhere, key=lambda entry: (entry["from_clock"], entry["to_clock"], entry["sink"])):
        bound = bound_of(entry)[0]
        bound_text = f"{bound:7.3f}" if bound is not None else f"{'-':>7s}"
        print(f"{entry['from_clock'][:14]:14s} {entry['to_clock']:12s} {entry['kind']:7s} {entry['delay']:7.3f} "
              f"{bound_text}  {entry['source']} -> {entry['sink']}.{entry['pin']}")
        errors.append(f"{entry['from_clock']} -> {entry['to_clock']}: {entry['source']} -> "
                      f"{entry['sink']}.{entry['pin']} ({entry['kind']}, {entry['delay']:.3f} ns) is in no row of "
                      f"the crossing table and in no unit's crossing section")
    if not elsewhere:
        print("none")

    # ----------------------------------------------------------------------
    # Agreement with nextpnr's worst path of each pair
    # ----------------------------------------------------------------------
    # nextpnr reports one path for each pair of clocks. The path file must
    # hold that path with a delay no shorter than nextpnr's, and each pair
    # of clocks that nextpnr times must be in the path file, and the reverse.
    print()
    print("nextpnr's worst path of each pair against the path file")
    reported = set()
    by_sink = {}
    for entry in entries:
        by_sink.setdefault((entry["from_clock"], entry["to_clock"], entry["sink"], entry["pin"]), entry)
    for path in critical:
        source, destination = report_clock(path.get("from")), report_clock(path.get("to"))
        if source is None or destination is None:
            errors.append(f"unparsed clock edge in the report: {path.get('from')} -> {path.get('to')}")
            continue
        if source == destination or "<async>" in (source, destination):
            continue
        steps = path.get("path") or []
        if not steps:
            errors.append(f"{source} -> {destination}: empty path in the report")
            continue
        reported.add((source, destination))
        delay = sum(step["delay"] for step in steps)
        sink, pin = steps[-1]["to"]["cell"], steps[-1]["to"]["port"]
        entry = by_sink.get((source, destination, sink, pin))
        if entry is None:
            errors.append(f"{source} -> {destination}: nextpnr's path to {sink}.{pin} ({delay:.3f} ns) "
                          f"is not in the path file")
            print(f"{source:>14s} -> {destination:12s} {delay:7.3f} ns  MISSING  {sink}.{pin}")
            continue
        mark = "agrees" if entry["delay"] >= delay - AGREEMENT else "SHORTER"
        if mark != "agrees":
            errors.append(f"{source} -> {destination}: the path file gives {entry['delay']:.3f} ns to "
                          f"{sink}.{pin}, nextpnr {delay:.3f} ns")
        print(f"{source:>14s} -> {destination:12s} {delay:7.3f} ns  file {entry['delay']:7.3f}  {mark:7s}  "
              f"{entry['kind']:5s} {sink}.{pin}")
    timed = {pair for pair, group in pairs.items()
             if not pair[0].startswith("pin:") and any(entry["kind"] in ("data", "reset") for entry in group)}
    for source, destination in sorted(timed - reported):
        errors.append(f"{source} -> {destination}: in the path file, not in nextpnr's report")
    for source, destination in sorted(reported - set(pairs)):
        errors.append(f"{source} -> {destination}: in nextpnr's report, not in the path file")

    print()
    for error in errors:
        print(f"ERROR {error}")
    kinds = {kind: sum(entry["kind"] == kind for entry in entries) for kind in ("data", "reset", "control", "memory")}
    print(f"{len(rows)} table rows, {len(pairs)} clock pairs, {kinds['data']} data paths bounded, "
          f"{kinds['reset']} reset, {kinds['control']} clock primitive and {kinds['memory']} RAM paths listed, "
          f"{len(errors)} errors")
    if sum(kinds.values()) != len(entries):
        print("ERROR path of an unknown kind")
        sys.exit(1)
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
