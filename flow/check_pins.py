#!/usr/bin/env python3
# ==========================================================================
# check_pins.py  Check the LPF against the top ports and device
# ==========================================================================

import argparse
import glob
import json
import os
import re
import sys

TRELLIS = "/usr/local/share/trellis/database/ECP5"

VCCIO = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS33": 3.3}
DIFFERENTIAL = {"LVDS"}
COMPLEMENT = {"A": "B", "C": "D"}

# bank plan: VCCIO and which ports may use the bank
BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5}
SIDE = [
    (re.compile(r"adc_(data|dco|fco)"), {6, 7}),
    (re.compile(r"link_(data|clk_out|frame)"), {2, 3}),
    (re.compile(r".*"), {0, 1}),
]
CLOCK_PORTS = {"osc_25m", "adc_dco", "qspi_sclk"}
PCLK_PORTS = {"adc_dco"}

PORT_RE = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?"
                     r"(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*,?\s*(//.*)?$")


def read_ports(path):
    """ANSI port list of the top module, expanded to bits."""
    text = open(path).read()
    header = re.search(r"module\s+\w+\s*(?:import\s+[\w:*, ]+;\s*)*(?:#\s*\(.*?\)\s*)?\((.*?)\);",
                       text, re.S)
    if not header:
        raise SystemExit(f"{path}: no module header")
    ports = {}
    for line in header.group(1).splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith("//"):
            continue
        match = PORT_RE.match(line)
        if not match:
            raise SystemExit(f"{path}: unparsed port line: {stripped}")
        direction, high, low, name = match.group(1, 2, 3, 4)
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def read_lpf(path):
    sites, iotypes, frequencies, errors = {}, {}, set(), []
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if match := re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"(\w+)"\s*;', line):
            name, site = match.groups()
            if name in sites:
                errors.append(f"line {number}: {name} located twice")
            sites[name] = site
        elif match := re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"\s+(.*);', line):
            name, settings = match.groups()
            fields = dict(item.split("=", 1) for item in settings.split())
            if "IO_TYPE" not in fields:
                errors.append(f"line {number}: {name} has no IO_TYPE")
            iotypes[name] = fields.get("IO_TYPE")
        elif match := re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+[\d.]+\s+MHz\s*;', line):
            frequencies.add((match.group(1), match.group(2)))
        else:
            errors.append(f"line {number}: unparsed: {line}")
    return sites, iotypes, frequencies, errors


def output_lvds_pios(device):
    """PIO letters that offer a true LVDS output in any PIC tile."""
    letters = set()
    for path in glob.glob(os.path.join(TRELLIS, "tiledata", "PIC*", "bits.db")):
        current = None
        for line in open(path):
            if line.startswith(".config_enum"):
                match = re.match(r"\.config_enum PIO([A-D])\.BASE_TYPE", line)
                current = match.group(1) if match else None
            elif line.startswith("."):
                current = None
            elif current and line.split()[:1] == ["OUTPUT_LVDS"]:
                letters.add(current)
    return letters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lpf")
    parser.add_argument("top")
    parser.add_argument("--device", default="LFE5U-85F")
    parser.add_argument("--package", default="CABGA554")
    args = parser.parse_args()

    iodb_path = os.path.join(TRELLIS, args.device, "iodb.json")
    if not os.path.exists(iodb_path):
        raise SystemExit(f"{iodb_path}: not found")
    iodb = json.load(open(iodb_path))
    package = iodb["packages"].get(args.package)
    if not package:
        raise SystemExit(f"{args.package}: not in {iodb_path}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    by_location = {(p["row"], p["col"], p["pio"]): pin for pin, p in package.items()}

    lvds_out = output_lvds_pios(args.device)
    if not lvds_out:
        raise SystemExit("no OUTPUT_LVDS entry found in the tile database")

    ports = read_ports(args.top)
    sites, iotypes, frequencies, errors = read_lpf(args.lpf)

    # every port constrained, nothing extra
    for name in ports:
        if name not in sites:
            errors.append(f"{name}: no LOCATE")
        if not iotypes.get(name):
            errors.append(f"{name}: no IO_TYPE")
    for name in set(sites) | set(iotypes):
        if name not in ports:
            errors.append(f"{name}: constrained but not a top-level port")

    used = {}
    bank_voltage = {}
    for name, site in sorted(sites.items()):
        if name not in ports:
            continue
        if site not in package:
            errors.append(f"{name}: pin {site} is not in {args.package}")
            continue
        location = (package[site]["row"], package[site]["col"], package[site]["pio"])
        info = metadata[location]
        bank, pio = info["bank"], info["pio"]
        iotype = iotypes.get(name)
        direction = ports[name]

        pins = [site]
        if iotype in DIFFERENTIAL:
            if pio not in COMPLEMENT:
                errors.append(f"{name}: differential on PIO {pio} of {site}, not a true pin")
            else:
                partner = by_location.get((location[0], location[1], COMPLEMENT[pio]))
                if partner is None:
                    errors.append(f"{name}: complement of {site} is not bonded in {args.package}")
                else:
                    pins.append(partner)
            if direction != "input" and (pio not in lvds_out or bank not in (2, 3, 6, 7)):
                errors.append(f"{name}: LVDS output on {site} (bank {bank}, PIO {pio}) "
                              f"has no true LVDS driver")
        for pin in pins:
            if pin in used:
                errors.append(f"{name}: pin {pin} already used by {used[pin]}")
            used[pin] = name

        if iotype not in VCCIO:
            errors.append(f"{name}: unknown IO_TYPE {iotype}")
        else:
            voltage = VCCIO[iotype]
            if bank_voltage.setdefault(bank, (voltage, name))[0] != voltage:
                errors.append(f"{name}: {voltage} V in bank {bank}, which "
                              f"{bank_voltage[bank][1]} sets to {bank_voltage[bank][0]} V")
            if BANK_VCCIO.get(bank) != voltage:
                errors.append(f"{name}: bank {bank} is planned at {BANK_VCCIO.get(bank)} V, "
                              f"port needs {voltage} V")

        allowed = next(banks for pattern, banks in SIDE if pattern.match(name))
        if bank not in allowed:
            errors.append(f"{name}: bank {bank}, plan allows {sorted(allowed)}")

        if name in PCLK_PORTS and not info.get("function", "").startswith("PCLKT"):
            errors.append(f"{name}: {site} is not a PCLK true pin")

    for name in CLOCK_PORTS:
        if name in ports and ("PORT", name) not in frequencies:
            errors.append(f"{name}: no FREQUENCY")

    pin_count = len(used)
    for message in errors:
        print("ERROR", message)
    print(f"{len(ports)} ports, {pin_count} pins, banks "
          f"{', '.join(f'{b}:{v[0]} V' for b, v in sorted(bank_voltage.items()))}, "
          f"{len(errors)} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
