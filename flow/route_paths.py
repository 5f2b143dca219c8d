# ==========================================================================
# route_paths.py  Worst routed path between named registers, in nextpnr
# ==========================================================================

# nextpnr-ecp5 runs the script with --run on a routed netlist and passes no
# arguments, so the register pairs come from ROUTE_PATHS in the environment,
# as "from=>to" regular expressions on cell names separated by ";".
#
# The routed delay of every net is nextpnr's own. Each LUT is counted at
# 0.22 ns and the launch at 0.46 ns, the grade 7 figures of the critical
# path reports, and setup and clock skew are left out, so the total is an
# estimate. Carry cells are counted as LUTs, so a path through a carry
# chain comes out long and should be read from the report instead.

import os
import re
import sys

LUT_DELAY = 0.22
CLOCK_TO_OUT = 0.46
LUT_INPUTS = {"A", "B", "C", "D", "M", "FCI", "FXA", "FXB", "A0", "B0", "C0", "D0",
              "A1", "B1", "C1", "D1", "M0", "M1"}

pairs = [pair.split("=>") for pair in os.environ.get("ROUTE_PATHS", "").split(";") if pair]
if not pairs or any(len(pair) != 2 for pair in pairs):
    raise SystemExit("route_paths.py: set ROUTE_PATHS to from=>to pairs separated by ;")

sys.setrecursionlimit(1000000)
cells = {str(name): cell for name, cell in list(ctx.cells)}
arrival = {}


def ports(cell):
    found = []
    for entry in list(cell.ports):
        try:
            name, info = entry
        except TypeError:
            name, info = entry.first, entry.second
        found.append((str(name), info))
    return found


def route(net, cell_name, port):
    for user in list(net.users):
        if str(user.cell.name) == cell_name and str(user.port) == port:
            return ctx.getNetinfoRouteDelay(net, user) * 0.001
    raise SystemExit(f"route_paths.py: {net.name} does not reach {cell_name}.{port}")


# latest arrival at a net from a launching register, with its path
def arrive(net, launch):
    key = str(net.name)
    if key in arrival:
        return arrival[key]
    arrival[key] = None
    cell = net.driver.cell
    if cell is None:
        return None
    if str(cell.type) == "TRELLIS_FF":
        if launch.search(str(cell.name)):
            arrival[key] = (CLOCK_TO_OUT, [str(cell.name)])
        return arrival[key]
    if str(cell.type) != "TRELLIS_COMB":
        return None
    best = None
    for port, info in ports(cell):
        if port not in LUT_INPUTS or info.net is None:
            continue
        source = arrive(info.net, launch)
        if source is None:
            continue
        hop = route(info.net, str(cell.name), port)
        time = source[0] + hop + LUT_DELAY
        if best is None or time > best[0]:
            best = (time, source[1] + [f"{hop:.2f}", str(cell.name)])
    arrival[key] = best
    return best


for source_pattern, sink_pattern in pairs:
    launch = re.compile(source_pattern)
    sink = re.compile(sink_pattern)
    arrival.clear()
    worst = None
    captured = 0
    for name, cell in cells.items():
        if str(cell.type) != "TRELLIS_FF" or not sink.search(name):
            continue
        captured += 1
        for port, info in ports(cell):
            if port not in ("DI", "M", "CE", "LSR") or info.net is None:
                continue
            source = arrive(info.net, launch)
            if source is None:
                continue
            hop = route(info.net, name, port)
            if worst is None or source[0] + hop > worst[0]:
                worst = (source[0] + hop, source[1] + [f"{hop:.2f}", f"{name}.{port}"])
    if not captured:
        raise SystemExit(f"route_paths.py: no register matches {sink_pattern}")
    if worst is None:
        print(f"PATH {source_pattern} => {sink_pattern}: none")
        continue
    hops = [float(step) for step in worst[1][1::2]]
    print(f"PATH {source_pattern} => {sink_pattern}: {worst[0]:.2f} ns, {len(hops) - 1} LUTs, "
          f"longest hop {max(hops):.2f} ns: {' '.join(worst[1])}")
