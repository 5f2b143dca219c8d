# ==========================================================================
# crossing_paths.py  Routed paths between clocks, run inside nextpnr
# ==========================================================================

# The script is run by nextpnr-ecp5 with --run on a routed netlist, which
# passes no arguments, so the speed grade, the output file and the netlist
# that was routed come from CROSS_SPEED, CROSS_PATHS and CROSS_NETLIST in
# the environment.

import json
import os
import re
import shutil

speed = os.environ.get("CROSS_SPEED", "")
output_path = os.environ.get("CROSS_PATHS", "")
netlist_path = os.environ.get("CROSS_NETLIST", "")
if speed not in ("6", "7", "8") or not output_path or not netlist_path:
    raise SystemExit("crossing_paths.py: set CROSS_SPEED to 6, 7 or 8, CROSS_PATHS to the output file "
                     "and CROSS_NETLIST to the synthesized netlist")

database = os.environ.get("TRELLIS_DB")
if not database:
    packer = shutil.which("ecppack")
    if packer is None:
        raise SystemExit("crossing_paths.py: ecppack not found, set TRELLIS_DB")
    database = os.path.join(os.path.dirname(os.path.realpath(packer)), "..", "share", "trellis", "database")
cells_path = os.path.join(database, "ECP5", "timing", f"speed_{speed}", "cells.json")
with open(cells_path) as handle:
    cell_timing = json.load(handle)

# --------------------------------------------------------------------------
# Cell timing of the speed grade, greatest figures
# --------------------------------------------------------------------------
# Every figure is the slow corner, as in nextpnr's setup analysis. Where
# nextpnr splits one Trellis arc between the two halves of a slice (carry
# in to sum, LUT to the wide multiplexer), the whole arc is taken for each
# half. A path through them therefore comes out longer than nextpnr's,
# never shorter.


def stem(pin):
    return re.sub(r"\d+$", "", pin)


def keys_of(prefix):
    found = [key for key in cell_timing if key == prefix or key.startswith(prefix + ":")]
    if not found:
        raise SystemExit(f"crossing_paths.py: no timing of {prefix} in {cells_path}")
    return found


def greatest_arc(prefix, sources, sinks):
    values = [max(entry["rising"][2], entry["falling"][2])
              for key in keys_of(prefix) for entry in cell_timing[key]
              if entry["type"] == "IOPath" and stem(entry["from_pin"]) in sources
              and stem(entry["to_pin"]) in sinks]
    if not values:
        raise SystemExit(f"crossing_paths.py: no {sources} to {sinks} arc of {prefix} in {cells_path}")
    return max(values)


def greatest_setup(prefix, pin):
    values = [entry["setup"][2] for key in keys_of(prefix) for entry in cell_timing[key]
              if entry["type"] == "SetupHold" and isinstance(entry["pin"], str)
              and stem(entry["pin"]) == stem(pin)]
    if not values:
        raise SystemExit(f"crossing_paths.py: no setup of {prefix} pin {pin} in {cells_path}")
    return max(values)


LUT_INPUTS = {"A", "B", "C", "D"}
LUT = greatest_arc("SLOGICB", LUT_INPUTS, {"F"})
LUT_TO_MUX = greatest_arc("SLOGICB", LUT_INPUTS, {"OFX"})
MUX = greatest_arc("SLOGICB", {"M", "FXA", "FXB"}, {"OFX"})
CARRY_IN_SUM = greatest_arc("SCCU2C", {"FCI"}, {"F"})
CARRY_IN_OUT = greatest_arc("SCCU2C", {"FCI"}, {"FCO"})
CARRY_SUM = greatest_arc("SCCU2C", LUT_INPUTS, {"F"})
CARRY_OUT = greatest_arc("SCCU2C", LUT_INPUTS, {"FCO"})
RAM_READ = greatest_arc("SDPRAME", {"RAD"}, {"F"})
RAM_WRITE_TO_READ = greatest_arc("SDPRAME", {"WCK"}, {"F"})
MULT_COMB = greatest_arc("MULT18X18D:REGS=NONE", {"A", "B", "SIGNEDA", "SIGNEDB"}, {"P"})

FF_CLOCK_TO_OUT = greatest_arc("SLOGICB", {"CLK"}, {"Q"})
EBR_CLOCK_TO_OUT = greatest_arc("DP16KD", {"CLKA", "CLKB"}, {"DOA", "DOB"})
MULT_CLOCK_TO_OUT = max(greatest_arc(f"MULT18X18D:REGS={form}", {"CLK"}, {"P"})
                        for form in ("ALL", "OUTPUT", "PIPELINE"))

# nextpnr gives the I/O logic a fixed 0.5 ns clock to output and 0.1 ns
# setup, and the database its own figure. The larger of the two is taken.
IDDR_CLOCK_TO_OUT = max(500, greatest_arc("IOLOGIC:MODE=IDDRX2F", {"CLK"}, {"RXDATA"}))
IREG_CLOCK_TO_OUT = max(500, greatest_arc("IOLOGIC:MODE=IREG", {"CLK"}, {"INFF"}))
IO_SETUP = max([100] + [greatest_setup(f"IOLOGIC:MODE={mode}", pin)
                        for mode, pin in (("ODDRX2F", "TXDATA"), ("OREG", "TXDATA"), ("OREG", "LSR"),
                                          ("OREG", "CE"), ("IREG", "LSR"), ("IREG", "CE"))])

FF_SETUP = {pin: greatest_setup("SLOGICB", pin) for pin in ("DI", "M", "CE", "LSR")}
RAM_SETUP = {pin: greatest_setup("SDPRAME", pin) for pin in ("WD", "WAD", "WRE")}
MULT_SETUP = {pin: max(greatest_setup(f"MULT18X18D:REGS={form}", pin) for form in ("ALL", "INPUT"))
              for pin in ("A", "B", "SIGNEDA", "SIGNEDB", "CE", "RST")}


def parameters(cell):
    return {item.first: item.second for item in list(cell.params)}


def port_net(cell, pin):
    if pin not in cell.ports:
        return None
    return cell.ports[pin].net


# --------------------------------------------------------------------------
# Clock of every clock pin
# --------------------------------------------------------------------------
# A clock is named by the net above its last global or edge clock buffer,
# so a divided or gated clock keeps a name of its own.
BUFFERS = {"DCCA": "CLKI", "TRELLIS_ECLKBUF": "ECLKI"}


def clock_of(net):
    while net is not None and net.driver.cell is not None and net.driver.cell.type in BUFFERS:
        upstream = port_net(net.driver.cell, BUFFERS[net.driver.cell.type])
        if upstream is None:
            break
        net = upstream
    if net is None:
        return None
    return re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", net.name)


def pin_clock(cell, pin):
    net = port_net(cell, pin)
    return clock_of(net) if net is not None else None


# --------------------------------------------------------------------------
# Launch and capture pins of each cell
# --------------------------------------------------------------------------
# Capture kinds: data for a data, enable, address or select input, reset
# for the asynchronous set or reset of a flip-flop or the reset of an I/O
# gearbox, and control for a clock primitive input that nextpnr leaves
# untimed (ECLKSYNCB STOP, CLKDIVF RST).
EBR_PORT = re.compile(r"^(DI|AD|CS|DO)([AB])\d+$|^(CE|OCE|WE|RST)([AB])$")
PDP_READ = {"OCEB", "CEB"} | {f"ADB{index}" for index in range(5, 14)}


def ebr_clock_pin(cell, pin, side):
    # As nextpnr: in the 36-bit pseudo dual port form every output and the
    # read address, enable and output enable belong to CLKB, the rest to CLKA.
    params = parameters(cell)
    if str(params.get("DATA_WIDTH_A", "")).lstrip("0") in ("36", "100100"):
        return "CLKB" if pin.startswith("DO") or pin in PDP_READ else "CLKA"
    return "CLK" + side


def register_pins(cell):
    """Launch pins (pin, clock pin, ps) and capture pins (pin, clock pin, ps, kind)."""
    kind = cell.type
    ports = [name for name, _ in list(cell.ports)]
    launch, capture = [], []
    if kind == "TRELLIS_FF":
        asynchronous = parameters(cell).get("SRMODE", "LSR_OVER_CE") == "ASYNC"
        for pin in ("DI", "M", "CE", "LSR"):
            if pin in ports:
                role = "reset" if pin == "LSR" and asynchronous else "data"
                capture.append((pin, "CLK", FF_SETUP[pin], role))
        launch.append(("Q", "CLK", FF_CLOCK_TO_OUT))
    elif kind == "TRELLIS_COMB" and parameters(cell).get("MODE") == "DPRAM":
        for pin in ports:
            if pin == "WD" or pin == "WRE" or pin.startswith("WAD"):
                capture.append((pin, "WCK", RAM_SETUP[stem(pin)], "data"))
    elif kind == "DP16KD":
        for pin in ports:
            match = EBR_PORT.match(pin)
            if not match:
                continue
            side = match.group(2) or match.group(4)
            clock = ebr_clock_pin(cell, pin, side)
            if pin.startswith("DO"):
                launch.append((pin, clock, EBR_CLOCK_TO_OUT))
            else:
                capture.append((pin, clock, greatest_setup("DP16KD", stem(pin)), "data"))
    elif kind == "MULT18X18D":
        params = parameters(cell)
        clocked = [value for name, value in params.items()
                   if name.startswith("REG_") and name.endswith("_CLK") and value != "NONE"]
        if clocked:
            if len(set(clocked)) != 1:
                raise SystemExit(f"crossing_paths.py: {cell.name}: multiplier on more than one clock")
            clock = clocked[0]
            for pin in ports:
                match = re.match(r"^(A|B|SIGNEDA|SIGNEDB|CE|RST)\d*$", pin)
                if match:
                    capture.append((pin, clock, MULT_SETUP[match.group(1)], "data"))
                elif re.match(r"^P\d+$", pin):
                    launch.append((pin, clock, MULT_CLOCK_TO_OUT))
    elif kind in ("IOLOGIC", "SIOLOGIC"):
        for pin in ports:
            if pin.startswith("RXDATA"):
                launch.append((pin, "CLK", IDDR_CLOCK_TO_OUT))
            elif pin == "INFF":
                launch.append((pin, "CLK", IREG_CLOCK_TO_OUT))
            elif pin.startswith("TXDATA") or pin.startswith("TSDATA") or pin == "CE":
                capture.append((pin, "CLK", IO_SETUP, "data"))
            elif pin == "LSR":
                capture.append((pin, "CLK", IO_SETUP, "reset"))
    return launch, capture


def combinational_delay(cell, source, sink):
    """Greatest delay from input to output of a cell without a register, or None."""
    kind = cell.type
    if kind == "TRELLIS_COMB":
        mode = parameters(cell).get("MODE", "LOGIC")
        if mode == "CCU2":
            if source == "FCI":
                return CARRY_IN_OUT if sink == "FCO" else CARRY_IN_SUM if sink == "F" else None
            if source in LUT_INPUTS:
                return CARRY_OUT if sink == "FCO" else CARRY_SUM if sink == "F" else None
            return None
        if mode == "DPRAM":
            return RAM_READ if source in LUT_INPUTS and sink == "F" else None
        if source in LUT_INPUTS:
            return LUT if sink == "F" else LUT_TO_MUX if sink == "OFX" else None
        if source in ("M", "FXA", "FXB") and sink == "OFX":
            return MUX
        if source == "F1" and sink == "OFX":
            return LUT_TO_MUX
        return None
    if kind == "TRELLIS_RAMW":
        return 0 if re.match(r"^[ABCD][01]$", source) and re.match(r"^W(A)?DO\d$", sink) else None
    if kind == "MULT18X18D":
        if re.match(r"^(A|B)\d+$|^SIGNED[AB]$", source) and re.match(r"^P\d+$", sink):
            return MULT_COMB
        return None
    return None


# pads, clock generation and delay lines
ENDS = {"TRELLIS_IO", "EHXPLLL", "DCCA", "TRELLIS_ECLKBUF", "DELAYF"}

# clock primitive inputs and the clock that each one stops or resets
CONTROL = {"ECLKSYNCB": ("STOP", "ECLKO"), "CLKDIVF": ("RST", "CLKI")}
KNOWN = ENDS | set(CONTROL) | {"TRELLIS_COMB", "TRELLIS_RAMW", "TRELLIS_FF", "MULT18X18D", "DP16KD",
                               "IOLOGIC", "SIOLOGIC"}

# --------------------------------------------------------------------------
# Netlist graph
# --------------------------------------------------------------------------
cells = {name: cell for name, cell in list(ctx.cells)}
nets = {name: net for name, net in list(ctx.nets)}

route_cache = {}


def route(net, cell_name, pin):
    key = (net.name, cell_name, pin)
    if key not in route_cache:
        for user in list(net.users):
            route_cache[(net.name, user.cell.name, user.port)] = ctx.getNetinfoRouteDelay(net, user)
        if key not in route_cache:
            raise SystemExit(f"crossing_paths.py: net {net.name} does not reach {cell_name}.{pin}")
    return route_cache[key]


# launch and capture pins
launch_of = {}
captures = []
unhandled = {}
for name, cell in cells.items():
    launch, capture = register_pins(cell)
    for pin, clock_pin, figure in launch:
        net = port_net(cell, pin)
        if net is None:
            continue
        clock = pin_clock(cell, clock_pin)
        if clock is None:
            raise SystemExit(f"crossing_paths.py: {name}.{clock_pin} has no clock")
        launch_of[net.name] = (name, pin, clock, figure)
    for pin, clock_pin, figure, role in capture:
        net = port_net(cell, pin)
        if net is None or net.driver.cell is None:
            continue
        clock = pin_clock(cell, clock_pin)
        if clock is None:
            raise SystemExit(f"crossing_paths.py: {name}.{clock_pin} has no clock")
        captures.append((name, pin, net, clock, figure, role))
    if cell.type in CONTROL:
        pin, clock_pin = CONTROL[cell.type]
        net = port_net(cell, pin)
        if net is not None and net.driver.cell is not None:
            captures.append((name, pin, net, pin_clock(cell, clock_pin), 0, "control"))
    if cell.type not in KNOWN:
        unhandled[cell.type] = unhandled.get(cell.type, 0) + 1
if unhandled:
    raise SystemExit(f"crossing_paths.py: cell types without a timing rule: {unhandled}")

# Pads and the PLL lock start paths at time zero, as in nextpnr's own
# reports. Each is a clock of its own, named "pin:" and the cell, and only
# its paths into reset pins are kept, because a pad into a data pin is
# input timing and not a crossing.
for name, cell in cells.items():
    pin = {"TRELLIS_IO": "O", "EHXPLLL": "LOCK"}.get(cell.type)
    net = port_net(cell, pin) if pin else None
    if net is not None and net.driver.cell is not None and net.name not in launch_of:
        launch_of[net.name] = (name, pin, "pin:" + name, 0)

# --------------------------------------------------------------------------
# Greatest arrival at each net from each clock
# --------------------------------------------------------------------------
# arrival[net] maps a launching clock to (ps, launch net, previous net, cell
# passed), so each capture pin gets the worst path of every clock that
# reaches it. Nets are solved depth first without recursion, and a loop of
# logic fails.
arrival = {}
ON_STACK = object()


def solve(start):
    stack = [start]
    while stack:
        name = stack[-1]
        if name in arrival and arrival[name] is not ON_STACK:
            stack.pop()
            continue
        net = nets[name]
        if name in launch_of:
            cell_name, pin, clock, figure = launch_of[name]
            arrival[name] = {clock: (figure, name, None, cell_name)}
            stack.pop()
            continue
        driver = net.driver.cell
        inputs = []
        if driver is not None and driver.type not in ENDS:
            for pin, info in list(driver.ports):
                if info.net is None or info.net.driver.cell is None or info.net.name == name:
                    continue
                delay = combinational_delay(driver, pin, net.driver.port)
                if delay is not None:
                    inputs.append((pin, info.net, delay))
        pending = [upstream.name for _, upstream, _ in inputs if upstream.name not in arrival]
        if pending and arrival.get(name) is not ON_STACK:
            arrival[name] = ON_STACK
            stack.extend(pending)
            continue
        if pending or any(arrival[upstream.name] is ON_STACK for _, upstream, _ in inputs):
            raise SystemExit(f"crossing_paths.py: loop of logic through net {name}")
        merged = {}

        # A distributed RAM also passes the word written on its write clock
        # to its read output. nextpnr does not time that arc, so the path
        # is kept apart under the write clock marked "ram:".
        if driver is not None and driver.type == "TRELLIS_COMB" and net.driver.port == "F" and \
                parameters(driver).get("MODE") == "DPRAM":
            merged["ram:" + pin_clock(driver, "WCK")] = (RAM_WRITE_TO_READ, name, None, driver.name)

        for pin, upstream, delay in inputs:
            hop = route(upstream, driver.name, pin) + delay
            for clock, (time, origin, _, _) in arrival[upstream.name].items():
                if clock not in merged or time + hop > merged[clock][0]:
                    merged[clock] = (time + hop, origin, upstream.name, driver.name)
        arrival[name] = merged
        stack.pop()


def trace(net_name, clock):
    """Cells passed by the worst path of a clock to a net, in order."""
    steps = []
    while True:
        time, origin, previous, cell_name = arrival[net_name][clock]
        if previous is None:
            break
        steps.append(cell_name)
        net_name = previous
    return list(reversed(steps))


# --------------------------------------------------------------------------
# Paths between clocks
# --------------------------------------------------------------------------
paths = []
for cell_name, pin, net, clock, setup, role in captures:
    solve(net.name)
    hop = route(net, cell_name, pin)
    for source_clock, (time, origin, _, _) in arrival[net.name].items():
        kind = role
        if source_clock.startswith("ram:"):
            source_clock, kind = source_clock[len("ram:"):], "memory"
        if source_clock == clock:
            continue
        if source_clock.startswith("pin:") and role == "data":
            continue
        edge = pin_clock(cells[cell_name], "ECLK") if cells[cell_name].type == "IOLOGIC" else None
        paths.append({
            "from_clock": source_clock,
            "to_clock": clock,
            "edge_clock": edge or "",
            "kind": kind,
            "source": launch_of[origin][0] if origin in launch_of else nets[origin].driver.cell.name,
            "source_net": origin,
            "sink": cell_name,
            "sink_type": cells[cell_name].type,
            "pin": pin,
            "delay": round((time + hop + setup) / 1000.0, 4),
            "through": trace(net.name, ("ram:" + source_clock) if kind == "memory" else source_clock),
        })

# --------------------------------------------------------------------------
# Register names of the synthesized netlist
# --------------------------------------------------------------------------
# A routed net keeps one name, often that of the top level (host_rst for
# host.qspi.host_rst). Each register of a path is therefore given every
# name of its output bit in the netlist that was routed, and a flip-flop
# that the netlist does not hold fails, because the route is then stale.
with open(netlist_path) as handle:
    netlist = json.load(handle)
tops = [module for module in netlist.get("modules", {}).values()
        if str(module.get("attributes", {}).get("top", "0")).lstrip("0") not in ("", "0")]
if len(tops) != 1:
    raise SystemExit(f"crossing_paths.py: {netlist_path}: {len(tops)} top modules")
netlist_cells = tops[0]["cells"]
wanted = {}
for path in paths:
    for cell_name in (path["source"], path["sink"]):
        cell = netlist_cells.get(cell_name)
        if cells[cell_name].type == "TRELLIS_FF" and cell is None:
            raise SystemExit(f"crossing_paths.py: flip-flop {cell_name} is not in {netlist_path}")
        if cell is not None and cell["connections"].get("Q"):
            wanted[cell_name] = cell["connections"]["Q"][0]
bit_names = {}
bits = set(wanted.values())
for net_name, net in tops[0]["netnames"].items():
    if net.get("hide_name"):
        continue
    for index, bit in enumerate(net["bits"]):
        if bit in bits:
            bit_names.setdefault(bit, []).append(net_name if len(net["bits"]) == 1 else f"{net_name}[{index}]")
names = {cell_name: sorted(bit_names.get(bit, [])) for cell_name, bit in wanted.items()}

# --------------------------------------------------------------------------
# Path file
# --------------------------------------------------------------------------
summary = {
    "speed": int(speed),
    "figures_ps": {"lut": LUT, "carry_out": CARRY_OUT, "carry_in_out": CARRY_IN_OUT,
                   "carry_in_sum": CARRY_IN_SUM, "ff_clock_to_out": FF_CLOCK_TO_OUT,
                   "ebr_clock_to_out": EBR_CLOCK_TO_OUT, "lsr_setup": FF_SETUP["LSR"]},
    "captures": len(captures),
    "paths": paths,
    "names": names,
}
with open(output_path, "w") as handle:
    json.dump(summary, handle, indent=0)
print(f"crossing_paths.py: {len(paths)} paths between clocks from {len(captures)} capture pins")
