#!/usr/bin/env python3
# ==========================================================================
# clock_loads.py  Clock and reset loads of a synthesized netlist
# ==========================================================================

import argparse
import collections
import json
import sys

CLOCK_PINS = {
    "TRELLIS_FF":      ["CLK"],
    "TRELLIS_DPR16X4": ["WCK"],
    "DP16KD":          ["CLKA", "CLKB"],
    "MULT18X18D":      ["CLK0", "CLK1", "CLK2", "CLK3"],
    "ALU54B":          ["CLK0", "CLK1", "CLK2", "CLK3"],
    "IDDRX2F":         ["SCLK", "ECLK"],
    "ODDRX2F":         ["SCLK", "ECLK"],
    "CLKDIVF":         ["CLKI"],
    "ECLKSYNCB":       ["ECLKI"],
    "EHXPLLL":         ["CLKI", "CLKFB"],
}
RESET_PINS = {
    "TRELLIS_FF": ["LSR"],
    "DP16KD":     ["RSTA", "RSTB"],
    "MULT18X18D": ["RST0", "RST1", "RST2", "RST3"],
    "IDDRX2F":    ["RST"],
    "ODDRX2F":    ["RST"],
    "CLKDIVF":    ["RST"],
    "ECLKSYNCB":  ["STOP"],
}
CLOCKS = ["osc_25m", "pll_clkop", "adc_dco", "adc_eclk", "sample_clk", "link_eclk", "link_clk",
          "tone_clk", "host_clk", "qspi_sclk"]
RESETS = ["por", "host_rst", "sample_rst", "sample_rsts", "tone_rst", "tone_rsts", "link_rst", "monitor_rst",
          "link_rsts", "capture.gearbox_rst", "serializer.serializer_rst", "adc_divider_rst",
          "adc_eclk_stop", "link_divider_rst", "link_eclk_stop"]


def count(module, name, pins):
    """Cells per type whose listed pins connect to a bit of the named net."""
    nets = [n for n in module["netnames"] if n == name or n.startswith(name + "[")]
    if not nets:
        return None
    bits = {b for n in nets for b in module["netnames"][n]["bits"] if isinstance(b, int)}
    loads = collections.Counter()
    for cell in module["cells"].values():
        for pin in pins.get(cell["type"], []):
            if any(b in bits for b in cell["connections"].get(pin, [])):
                loads[f"{cell['type']}.{pin}"] += 1
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="dmt_rx_top")
    args = parser.parse_args()

    module = json.load(open(args.netlist))["modules"].get(args.top)
    if module is None:
        sys.exit(f"{args.netlist}: no module {args.top}")

    missing = 0
    for title, names, pins in (("clock", CLOCKS, CLOCK_PINS), ("reset", RESETS, RESET_PINS)):
        for name in names:
            loads = count(module, name, pins)
            if loads is None:
                print(f"ERROR {title} {name}: no such net")
                missing += 1
                continue
            text = ", ".join(f"{n} {kind}" for kind, n in sorted(loads.items())) or "none"
            print(f"{title:5s}  {name:18s}  {text}")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
