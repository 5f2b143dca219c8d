# ==========================================================================
# pin_paths.py  Routed quad-SPI io release after cs_n, run inside nextpnr
# ==========================================================================

# The script is run by nextpnr-ecp5 with --run on a routed netlist, which
# passes no arguments, so the speed grade and the report file come from
# PIN_SPEED and PIN_REPORT in the environment.

import json
import os
import shutil

speed = os.environ.get("PIN_SPEED", "")
report_path = os.environ.get("PIN_REPORT", "")
if speed not in ("6", "7", "8") or not report_path:
    raise SystemExit("pin_paths.py: set PIN_SPEED to 6, 7 or 8 and PIN_REPORT to the output file")

database = os.environ.get("TRELLIS_DB")
if not database:
    packer = shutil.which("ecppack")
    if packer is None:
        raise SystemExit("pin_paths.py: ecppack not found, set TRELLIS_DB")
    database = os.path.join(os.path.dirname(os.path.realpath(packer)), "..", "share", "trellis", "database")
cells_path = os.path.join(database, "ECP5", "timing", f"speed_{speed}", "cells.json")
with open(cells_path) as handle:
    cell_timing = json.load(handle)


def greatest(key, source, sink):
    values = [max(entry["rising"][2], entry["falling"][2]) for entry in cell_timing.get(key, [])
              if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink]
    if not values:
        raise SystemExit(f"pin_paths.py: no {source} to {sink} arc of {key} in {cells_path}")
    return max(values) / 1000.0


# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------
# The clear-to-output delay of a fabric flop is not in the database, so it
# stays the assumed figure of the interface budget.
LIMIT = 10.0
CLEAR_TO_Q = 1.0
input_buffer = greatest("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI")
output_enable = greatest("PIO:IOTYPE=LVCMOS33", "PADDT", "PAD")
lut = greatest("SLOGICB", "A0", "F0")

cells = {name: cell for name, cell in list(ctx.cells)}


def port_net(cell, port):
    if port not in cell.ports or cell.ports[port].net is None:
        raise SystemExit(f"pin_paths.py: {cell.name}.{port} is not connected")
    return cell.ports[port].net


def route(net, cell, port):
    for user in list(net.users):
        if user.cell.name == cell.name and user.port == port:
            return ctx.getNetinfoRouteDelay(net, user) / 1000.0
    raise SystemExit(f"pin_paths.py: net {net.name} does not reach {cell.name}.{port}")


def driver(net, kind):
    cell = net.driver.cell
    if cell is None or cell.type != kind:
        found = cell.type if cell is not None else "nothing"
        raise SystemExit(f"pin_paths.py: net {net.name} is driven by {found}, not {kind}")
    return cell, net.driver.port


# --------------------------------------------------------------------------
# cs_n pad to each io pad's tristate
# --------------------------------------------------------------------------
# Each io pad takes its enable through an inverter at T from the fabric
# enable flop, whose asynchronous clear is cs_n.
select = cells.get("qspi_cs_n$tr_io")
if select is None:
    raise SystemExit("pin_paths.py: no I/O buffer qspi_cs_n$tr_io")

lines = []
worst = 0.0
for index in range(4):
    pad = cells.get(f"qspi_io[{index}]$tr_io")
    if pad is None:
        raise SystemExit(f"pin_paths.py: no I/O buffer qspi_io[{index}]$tr_io")
    enable_net = port_net(pad, "T")
    inverter, pin = driver(enable_net, "TRELLIS_COMB")
    if pin != "F":
        raise SystemExit(f"pin_paths.py: {inverter.name} drives T from {pin}, not F")
    flop_net = port_net(inverter, "A")
    flop, _ = driver(flop_net, "TRELLIS_FF")
    clear_net = port_net(flop, "LSR")
    source, _ = driver(clear_net, "TRELLIS_IO")
    if source.name != select.name:
        raise SystemExit(f"pin_paths.py: the clear of {flop.name} comes from {source.name}, not cs_n")

    to_clear = route(clear_net, flop, "LSR")
    to_inverter = route(flop_net, inverter, "A")
    to_pad = route(enable_net, pad, "T")
    total = input_buffer + to_clear + CLEAR_TO_Q + to_inverter + lut + to_pad + output_enable
    worst = max(worst, total)
    lines.append(f"qspi_io[{index}]  buffer {input_buffer:.3f}  route {to_clear:.3f}  clear {CLEAR_TO_Q:.3f}  "
                 f"route {to_inverter:.3f}  lut {lut:.3f}  route {to_pad:.3f}  pad {output_enable:.3f}  "
                 f"total {total:.3f} ns")

verdict = "pass" if worst <= LIMIT else "FAIL"
lines.append(f"io release after cs_n: worst {worst:.3f} ns against {LIMIT:.1f} ns, grade {speed}: {verdict}")
with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
