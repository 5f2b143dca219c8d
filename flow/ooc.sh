#!/usr/bin/env bash
# ==========================================================================
# ooc.sh  Out-of-context synthesis and timing of one unit
# ==========================================================================
# usage: flow/ooc.sh TOP SPEED OUTDIR CLOCK=MHZ[,CLOCK=MHZ...] FILE...
set -euo pipefail

top=$1
speed=$2
out=$3
clocks=$4
shift 4
mkdir -p "$out"

# synthesis
yosys -q -l "$out/synth.log" \
  -p "read_slang $* --top $top; synth_ecp5 -top $top -json $out/$top.json; tee -o $out/stat.txt stat"

# clock constraints
# An LPF file would need --lpf-allow-unconstrained out of context, because
# the ports have no pins, so each clock net is constrained before packing.
: > "$out/clocks.py"
for clock in ${clocks//,/ }; do
  echo "ctx.addClock(\"${clock%%=*}\", ${clock#*=})" >> "$out/clocks.py"
done

# place and route
# Characterization only: timing may fail here, the figures are read from the report.
nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" \
  --json "$out/$top.json" --out-of-context --pre-pack "$out/clocks.py" \
  --placer static --seed 1 --timing-allow-fail \
  --report "$out/report.json" -l "$out/pnr.log" -q

# achieved frequency
python3 "$(dirname "$0")/fmax.py" "$out/report.json" ${clocks//,/ }
