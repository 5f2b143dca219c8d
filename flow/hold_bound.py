# ==========================================================================
# hold_bound.py  Hold bound of a routed design, run inside nextpnr
# ==========================================================================

# The script is run by nextpnr-ecp5 with --run on a routed netlist, which
# passes no arguments, so the speed grade and the report file come from
# HOLD_SPEED and HOLD_REPORT in the environment.

import functools
import heapq
import json
import os
import re
import shutil

# --------------------------------------------------------------------------
# Cell timing of the speed grade
# --------------------------------------------------------------------------
speed = os.environ.get("HOLD_SPEED", "")
report_path = os.environ.get("HOLD_REPORT", "")
if speed not in ("6", "7", "8") or not report_path:
    raise SystemExit("hold_bound.py: set HOLD_SPEED to 6, 7 or 8 and HOLD_REPORT to the output file")

database = os.environ.get("TRELLIS_DB")
if not database:
    packer = shutil.which("ecppack")
    if packer is None:
        raise SystemExit("hold_bound.py: ecppack not found, set TRELLIS_DB")
    database = os.path.join(os.path.dirname(os.path.realpath(packer)), "..", "share", "trellis", "database")
cells_path = os.path.join(database, "ECP5", "timing", f"speed_{speed}", "cells.json")
with open(cells_path) as handle:
    cell_timing = json.load(handle)

# nextpnr's chip database holds every Trellis interconnect figure times 1.1.
# The least pip delay is divided back, so that data routes are counted at
# the Trellis minimum.
IMPORT_MARGIN = 1.1


def stem(pin):
    return re.sub(r"\d+$", "", pin)


def families(prefix):
    found = tuple(key for key in cell_timing if key == prefix or key.startswith(prefix + ":"))
    if not found:
        raise SystemExit(f"hold_bound.py: no timing of {prefix} in {cells_path}")
    return found


@functools.lru_cache(maxsize=None)
def hold_time(keys, pin):
    """Greatest hold time of a pin, by exact name or by name without its index."""
    exact, close = [], []
    for key in keys:
        for entry in cell_timing[key]:
            if entry["type"] != "SetupHold" or not isinstance(entry["pin"], str):
                continue
            if entry["pin"] == pin:
                exact.append(entry["hold"][2])
            elif stem(entry["pin"]) == stem(pin):
                close.append(entry["hold"][2])
    values = exact or close
    return max(values) if values else None


@functools.lru_cache(maxsize=None)
def clock_to_out(keys, clock, pin):
    """Least clock-to-output delay of a pin, by exact name or by stem."""
    values = []
    for key in keys:
        for entry in cell_timing[key]:
            if entry["type"] != "IOPath" or entry["from_pin"] != clock:
                continue
            if entry["to_pin"] == pin or stem(entry["to_pin"]) == stem(pin):
                values.append(min(entry["rising"][0], entry["falling"][0]))
    return min(values) if values else None


SLICE = families("SLOGICB")
DPRAM = families("SDPRAME")
EBR = families("DP16KD")
MULT = families("MULT18X18D")
MULT_OUT = tuple(key for key in MULT if key.endswith(("REGS=OUTPUT", "REGS=ALL", "REGS=PIPELINE")))
MULT_IN = tuple(key for key in MULT if key.endswith("REGS=INPUT"))
IDDR = families("IOLOGIC:MODE=IDDRX2F")
ODDR = families("IOLOGIC:MODE=ODDRX2F")
IO_REGISTER = {"IREG": families("IOLOGIC:MODE=IREG"), "OREG": families("IOLOGIC:MODE=OREG"),
               "TSREG": families("IOLOGIC:MODE=TSREG")}

# LUT delay of each input letter, least and greatest
lut_delay = {}
for entry in cell_timing["SLOGICB"]:
    if entry["type"] == "IOPath" and re.match(r"[ABCD]\d$", entry["from_pin"]) and re.match(r"F\d$", entry["to_pin"]):
        low = min(entry["rising"][0], entry["falling"][0])
        high = max(entry["rising"][2], entry["falling"][2])
        old = lut_delay.get(entry["from_pin"][0], (low, high))
        lut_delay[entry["from_pin"][0]] = (min(old[0], low), max(old[1], high))
if sorted(lut_delay) != ["A", "B", "C", "D"]:
    raise SystemExit(f"hold_bound.py: LUT delays incomplete in {cells_path}")


def parameters(cell):
    return {item.first: item.second for item in list(cell.params)}


# --------------------------------------------------------------------------
# Register pins of each cell
# --------------------------------------------------------------------------
# Each clocked cell gives its capture pins (pin, clock pin, hold ps) and its
# launch pins (pin, clock pin, clock-to-out ps). A cell with neither passes
# data through with no delay, which makes the bound a lower bound of every
# path through logic.
EBR_SIDE = re.compile(r"^(DI|AD|CS|DO)([AB])\d+$|^(CE|OCE|WE|RST)([AB])$")


def register_pins(cell):
    kind = cell.type
    ports = [name for name, _ in list(cell.ports)]
    capture, launch = [], []
    if kind == "TRELLIS_FF":
        for pin in ("DI", "M", "CE", "LSR"):
            if pin in ports:
                capture.append((pin, "CLK", hold_time(SLICE, pin + "0") if pin in ("DI", "M") else hold_time(SLICE, pin)))
        launch.append(("Q", "CLK", clock_to_out(SLICE, "CLK", "Q0")))
        return capture, launch
    if kind == "TRELLIS_COMB" and parameters(cell).get("MODE") == "DPRAM":
        for pin in ports:
            if pin in ("WD", "WRE") or pin.startswith("WAD"):
                capture.append((pin, "WCK", hold_time(DPRAM, pin + "0" if pin == "WD" else pin)))
        for pin in ("F", "F1"):
            if pin in ports:
                launch.append((pin, "WCK", clock_to_out(DPRAM, "WCK", "F0")))
        return capture, launch
    if kind == "DP16KD":
        for pin in ports:
            match = EBR_SIDE.match(pin)
            if not match:
                continue
            side = match.group(2) or match.group(4)
            if pin.startswith("DO"):
                launch.append((pin, "CLK" + side, clock_to_out(EBR, "CLK" + side, pin)))
            else:
                capture.append((pin, "CLK" + side, hold_time(EBR, pin)))
        return capture, launch
    if kind == "MULT18X18D":
        params = parameters(cell)
        registered = {name: value for name, value in params.items()
                      if name.startswith("REG_") and name.endswith("_CLK") and value != "NONE"}
        if not registered:
            return capture, launch
        input_clock = params.get("REG_INPUTA_CLK", "NONE")
        if input_clock == "NONE" or any(params.get(f"REG_INPUT{side}_CLK", "NONE") not in ("NONE", input_clock)
                                        for side in "BC"):
            raise SystemExit(f"hold_bound.py: {cell.name}: multiplier register form {registered} is not handled")
        for pin in ports:
            if re.match(r"^(A|B|SIGNEDA|SIGNEDB|CE|RST)\d*$", pin) and not pin.startswith("CLK"):
                if re.match(r"^(CE|RST)\d$", pin) and pin[-1] != input_clock[-1]:
                    continue
                capture.append((pin, input_clock, hold_time(MULT, pin)))
        output_clock = params.get("REG_OUTPUT_CLK", "NONE")
        keys = MULT_OUT if output_clock != "NONE" else MULT_IN
        clock = output_clock if output_clock != "NONE" else input_clock
        for pin in ports:
            if re.match(r"^P\d+$", pin):
                launch.append((pin, clock, clock_to_out(keys, "CLK0", "P")))
        return capture, launch
    if kind == "IOLOGIC":
        params = parameters(cell)
        mode = params.get("MODE", "")
        mode = {"IDDRXN": "IDDRX2F", "ODDRXN": "ODDRX2F"}.get(mode) if params.get(mode + ".MODE") in ("IDDRX2", "ODDRX2") \
            else mode
        if mode == "IDDRX2F":
            for pin in ports:
                if pin.startswith("RXDATA"):
                    launch.append((pin, "CLK", clock_to_out(IDDR, "CLK", pin)))
        elif mode == "ODDRX2F":
            for pin in ports:
                if pin.startswith("TXDATA"):
                    capture.append((pin, "CLK", hold_time(ODDR, pin)))
        else:
            raise SystemExit(f"hold_bound.py: {cell.name}: IOLOGIC mode {mode} is not handled")
        return capture, launch
    if kind == "SIOLOGIC":
        mode = parameters(cell).get("MODE", "")
        used = set(mode.split("_"))
        if not used or not used <= set(IO_REGISTER):
            raise SystemExit(f"hold_bound.py: {cell.name}: SIOLOGIC mode {mode} is not handled")
        for register, pin in (("OREG", "TXDATA0"), ("TSREG", "TSDATA0")):
            if register in used and pin in ports:
                capture.append((pin, "CLK", hold_time(IO_REGISTER[register], pin)))
        for pin in ("CE", "LSR"):
            if pin in ports:
                capture.append((pin, "CLK", max(hold_time(IO_REGISTER[register], pin) for register in used)))
        if "IREG" in used and "INFF" in ports:
            launch.append(("INFF", "CLK", clock_to_out(IO_REGISTER["IREG"], "CLK", "INFF")))
        return capture, launch
    return capture, launch


# Cells that carry data with no register, and cells that end a data path
# without a hold check of their own (pads, clock generation, delay control)
PASS_TYPES = {"TRELLIS_COMB", "TRELLIS_RAMW", "MULT18X18D"}
END_TYPES = {"TRELLIS_IO", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA", "TRELLIS_ECLKBUF", "IOLOGIC", "SIOLOGIC", "DP16KD",
             "TRELLIS_FF"}
CLOCK_PINS = {"CLK", "WCK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "ECLK", "CLKI", "ECLKI"}
CLOCK_BUFFERS = {"DCCA": "CLKI", "TRELLIS_ECLKBUF": "ECLKI", "ECLKSYNCB": "ECLKI"}

# --------------------------------------------------------------------------
# Routed delays
# --------------------------------------------------------------------------
# Every sink that the bound reads is also compared with nextpnr's own route
# delay, which its timing analyser takes for setup and hold alike.
route_cache = {}
compared = {}

# The global and edge clock networks join their routed pips by fixed wires
# (spine, tap and branch) that have no pip and no delay figure. Each wire
# below such a joint starts again at zero, so a clock tree counts only the
# pips from its last joint to the clock pin, and the part above is taken as
# common to every pin.
DEDICATED = {"DCCA", "ECLKSYNCB", "TRELLIS_ECLKBUF", "CLKDIVF"}
joints = {}


def route_delays(net):
    """Least and greatest routed delay from the driver to each wire of a net."""
    if net.name in route_cache:
        return route_cache[net.name]
    uphill = {wire: pipmap.pip for wire, pipmap in list(net.wires)}
    driver = net.driver
    source = ctx.getBelPinWire(driver.cell.bel, driver.port) if driver.cell is not None else None
    dedicated = driver.cell is not None and driver.cell.type in DEDICATED
    delays = {}

    def resolve(wire):
        chain = []
        while wire not in delays:
            pip = uphill.get(wire)
            if pip is None:
                if wire != source and not dedicated:
                    raise SystemExit(f"hold_bound.py: net {net.name} has a wire without a pip at {wire}")
                if wire != source:
                    joints.setdefault(net.name, set()).add(wire)
                delays[wire] = (0, 0)
                break
            chain.append((wire, pip))
            wire = ctx.getPipSrcWire(pip)
            if wire not in uphill:
                if not dedicated:
                    raise SystemExit(f"hold_bound.py: net {net.name} has a broken route at {wire}")
                joints.setdefault(net.name, set()).add(wire)
                delays[wire] = (0, 0)
        for child, pip in reversed(chain):
            parent = delays[ctx.getPipSrcWire(pip)]
            quad = ctx.getPipDelay(pip)
            delays[child] = (parent[0] + quad.minDelay() / IMPORT_MARGIN, parent[1] + quad.maxDelay())

    for wire in uphill:
        resolve(wire)
    route_cache[net.name] = delays
    return delays


sink_cache = {}


def sink_delay(net, user):
    sink = (net.name, user.cell.name, user.port)
    if sink in sink_cache:
        return sink_cache[sink]
    if user.cell.bel is None:
        raise SystemExit(f"hold_bound.py: cell {user.cell.name} is not placed")
    wire = ctx.getBelPinWire(user.cell.bel, user.port)
    delays = route_delays(net)
    if wire not in delays:
        raise SystemExit(f"hold_bound.py: net {net.name} is not routed to {user.cell.name}.{user.port}")
    if sink not in compared:
        figure = ctx.getNetinfoRouteDelay(net, user)
        if abs(figure - delays[wire][1]) < 1:
            compared[sink] = "max"
        elif figure == 0:
            compared[sink] = "zero"
        else:
            compared[sink] = "other"
    sink_cache[sink] = delays[wire]
    return delays[wire]


# --------------------------------------------------------------------------
# Netlist graph
# --------------------------------------------------------------------------
nets = {name: net for name, net in list(ctx.nets)}
cells = {name: cell for name, cell in list(ctx.cells)}
driven = {}
net_users = {}
user_at = {}
for name, net in nets.items():
    if net.driver.cell is not None:
        driven.setdefault(net.driver.cell.name, []).append(net)
    net_users[name] = list(net.users)
    for user in net_users[name]:
        user_at[(user.cell.name, user.port)] = user
cell_nets = {name: {port: info.net for port, info in list(cell.ports)} for name, cell in cells.items()}
constant = {name for name, net in nets.items()
            if net.driver.cell is not None and net.driver.cell.name in ("$PACKER_GND", "$PACKER_VCC")}


def port_net(cell, pin):
    return cell_nets[cell.name].get(pin)


# --------------------------------------------------------------------------
# Clock arrival at every clock pin, in the fast and the slow corner
# --------------------------------------------------------------------------
# A clock is named by its root, the first driver met going back from a clock
# pin that is not a clock buffer or a LUT with one live input. Each corner
# uses one delay set on the whole tree, so the shared part of the tree adds
# no pessimism to the skew.
root_cache = {}


def clock_root(net):
    """Root net of a clock net and the arrival (fast, slow) at its driver output."""
    if net.name in root_cache:
        return root_cache[net.name]
    root_cache[net.name] = (net.name, (0, 0))
    driver = net.driver.cell
    through = None
    if driver is not None and driver.type in CLOCK_BUFFERS:
        pin = CLOCK_BUFFERS[driver.type]
        through = (pin, port_net(driver, pin), (0, 0))
    elif driver is not None and driver.type == "TRELLIS_COMB" and parameters(driver).get("MODE") in (None, "LOGIC"):
        live = [(pin, upstream) for pin, upstream in cell_nets[driver.name].items()
                if pin in ("A", "B", "C", "D") and upstream is not None and upstream.name not in constant]
        if len(live) == 1:
            through = (live[0][0], live[0][1], lut_delay[live[0][0]])
    if through is not None and through[1] is not None and through[1].driver.cell is not None:
        pin, upstream, cell_delay = through
        root, arrival = clock_root(upstream)
        wire = sink_delay(upstream, user_at[(driver.name, pin)])
        result = (root, (arrival[0] + wire[0] + cell_delay[0], arrival[1] + wire[1] + cell_delay[1]))
    else:
        result = (net.name, (0, 0))
    root_cache[net.name] = result
    return result


def clock_arrival(cell, pin):
    net = port_net(cell, pin)
    if net is None or net.driver.cell is None:
        return None
    root, arrival = clock_root(net)
    wire = sink_delay(net, user_at[(cell.name, pin)])
    return root, (arrival[0] + wire[0], arrival[1] + wire[1])


# --------------------------------------------------------------------------
# Register pins and their clocks
# --------------------------------------------------------------------------
captures = {}
launches = {}
unhandled = {}
for name, cell in cells.items():
    capture, launch = register_pins(cell)
    for pin, clock, figure in capture + launch:
        if figure is None:
            raise SystemExit(f"hold_bound.py: no timing for {cell.type} pin {pin} in {cells_path}")
    for pin, clock, hold in capture:
        if port_net(cell, pin) is None:
            continue
        arrival = clock_arrival(cell, clock)
        if arrival is not None:
            captures[(name, pin)] = (arrival[0], arrival[1], hold)
    for pin, clock, out_delay in launch:
        net = port_net(cell, pin)
        if net is None:
            continue
        arrival = clock_arrival(cell, clock)
        if arrival is not None:
            launches.setdefault(arrival[0], []).append((net, name, arrival[1], out_delay))
    if cell.type not in PASS_TYPES | END_TYPES:
        unhandled[cell.type] = unhandled.get(cell.type, 0) + 1
registered_multipliers = {name for name, cell in cells.items()
                          if cell.type == "MULT18X18D" and register_pins(cell)[0]}
if unhandled:
    raise SystemExit(f"hold_bound.py: cell types without a timing rule: {unhandled}")

# --------------------------------------------------------------------------
# Least data arrival at each capture pin, per clock and corner
# --------------------------------------------------------------------------
# Logic is taken as zero delay, so the arrival is a lower bound of every path
# from a register of the clock to the pin.
CORNERS = ("fast", "slow")
results = {}
for root, sources in sorted(launches.items()):
    for corner in (0, 1):
        arrival = {}
        origin = {}
        queue = []
        for net, cell_name, clock, out_delay in sources:
            start = clock[corner] + out_delay
            if start < arrival.get(net.name, float("inf")):
                arrival[net.name] = start
                origin[net.name] = cell_name
                heapq.heappush(queue, (start, net.name))
        while queue:
            time, net_name = heapq.heappop(queue)
            if time > arrival[net_name]:
                continue
            net = nets[net_name]
            for user in net_users[net_name]:
                cell = user.cell
                key = (cell.name, user.port)
                if user.port in CLOCK_PINS:
                    continue
                at_pin = time + sink_delay(net, user)[0]
                if key in captures:
                    capture_root, capture_clock, hold = captures[key]
                    if capture_root != root:
                        continue
                    slack = at_pin - capture_clock[corner] - hold
                    entry = [root, slack, origin[net_name], at_pin, capture_clock[corner], hold, CORNERS[corner]]
                    if key not in results or slack < results[key][1]:
                        results[key] = entry
                    continue
                if cell.type not in PASS_TYPES:
                    continue
                if cell.name in registered_multipliers:
                    continue
                for out in driven.get(cell.name, []):
                    if at_pin < arrival.get(out.name, float("inf")):
                        arrival[out.name] = at_pin
                        origin[out.name] = origin[net_name]
                        heapq.heappush(queue, (at_pin, out.name))

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
per_clock = {}
for key, entry in results.items():
    figures = per_clock.setdefault(entry[0], {"pins": 0, "worst": None, "failing": 0})
    figures["pins"] += 1
    figures["failing"] += entry[1] < 0
    if figures["worst"] is None or entry[1] < figures["worst"][1][1]:
        figures["worst"] = (key, entry)


def describe(key, entry):
    root, slack, source, at_pin, clock, hold, corner = entry
    return (f"slack {slack / 1000:.3f} ns, {source} -> {key[0]}.{key[1]}, {corner} corner, "
            f"data {at_pin / 1000:.3f} ns, capture clock {clock / 1000:.3f} ns, hold {hold / 1000:.3f} ns")


lines = [f"hold bound, speed grade {speed}, logic counted as zero delay, {len(results)} capture pins",
         "",
         f"{'Clock':40s} {'Pins':>7s} {'Worst ns':>9s} {'Failing':>8s}"]
for root in sorted(per_clock):
    figures = per_clock[root]
    lines.append(f"{root:40s} {figures['pins']:7d} {figures['worst'][1][1] / 1000:9.3f} {figures['failing']:8d}")
lines.append("")
for root in sorted(per_clock):
    lines.append(f"{root}: {describe(*per_clock[root]['worst'])}")

failing = sorted((entry[1], key) for key, entry in results.items() if entry[1] < 0)
if failing:
    lines.append("")
    lines.append(f"Worst failing pins ({min(10, len(failing))} of {len(failing)})")
    for _, key in failing[:10]:
        lines.append(f"  {describe(key, results[key])}")

lines.append("")
kinds = list(compared.values())
lines.append(f"nextpnr route delay of the {len(kinds)} sinks read: {kinds.count('max')} equal to the sum "
             f"of greatest pip delays, {kinds.count('zero')} zero, {kinds.count('other')} other")
lines.append(f"clock nets on global or edge clock networks: {len(joints)}, with "
             f"{sum(len(found) for found in joints.values())} fixed joints counted as zero delay")
lines.append("")
if not results:
    lines.append("hold bound: FAIL, no register-to-register connection found")
elif failing:
    lines.append(f"hold bound: FAIL, {len(failing)} capture pins below zero slack")
else:
    worst = min(entry[1] for entry in results.values())
    lines.append(f"hold bound: pass, worst slack {worst / 1000:.3f} ns")
with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
