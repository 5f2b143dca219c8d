#!/usr/bin/env bash
# ==========================================================================
# ooc.sh  Out-of-context synthesis and timing of one unit
# ==========================================================================
# usage: flow/ooc.sh TOP FREQ_MHZ SPEED OUTDIR FILE...
set -euo pipefail

top=$1
freq=$2
speed=$3
out=$4
shift 4
mkdir -p "$out"

# synthesis
yosys -q -l "$out/synth.log" \
  -p "read_slang $* --top $top; synth_ecp5 -top $top -json $out/$top.json; tee -o $out/stat.txt stat"

# place and route
# Characterization only: timing may fail here, the figure is read from the report.
nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" \
  --json "$out/$top.json" --out-of-context --freq "$freq" \
  --placer static --seed 1 --timing-allow-fail \
  --report "$out/report.json" -l "$out/pnr.log" -q

# achieved frequency
python3 "$(dirname "$0")/fmax.py" "$out/report.json" "$freq"
