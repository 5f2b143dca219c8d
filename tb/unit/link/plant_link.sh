#!/usr/bin/env bash
# ==========================================================================
# plant_link.sh  Planted faults that the link cases must catch
# ==========================================================================
# usage: tb/unit/link/plant_link.sh BUILD_DIR
set -uo pipefail

work=$1
root=$(pwd)
missed=0

plant() {
  local name=$1 file=$2 from=$3 to=$4 cases=$5
  local dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl tb Makefile "$dir"/
  mkdir -p "$dir/mk" "$dir/build/link"
  cp mk/link.mk "$dir/mk"/
  if ! grep -qF -- "$from" "$dir/$file"; then
    echo "MISSING $name: line not found in $file"
    missed=$((missed + 1))
    return
  fi
  python3 - "$dir/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PY
  make -s -C "$dir" sim-link > "$dir/build.log" 2>&1 || true
  local sim
  sim=$(ls "$dir"/build/link/sim-*/Vtb_link 2> /dev/null | head -1)
  if [ -z "$sim" ]; then
    echo "MISSED $name: did not build"
    missed=$((missed + 1))
    return
  fi
  if PYTHONPATH=$root/model python3 "$root/tb/unit/link/run_link.py" \
       --sim "$sim" --work "$dir/test" $cases > "$dir/run.log" 2>&1; then
    echo "MISSED $name: cases $cases passed"
    missed=$((missed + 1))
  else
    echo "CAUGHT $name: $(grep -m1 -A1 '^FAIL' "$dir/run.log" | tail -1 | sed 's/^ *//')"
  fi
}

# plain binary code instead of Gray code on the in-phase axis
plant gray rtl/common/gray_pkg.sv \
  'gi = li ^ (li >> 1);' 'gi = li;' random

# empty-frame period one cycle long
plant quiet rtl/link/framer.sv \
  "quiet <= 9'(QUIET_FIRST - QUIET_NEXT + 1);" "quiet <= 9'(QUIET_NEXT);" quiet

# no empty frame when a live flag falls between frames
plant mark rtl/link/framer.sv \
  'assign start_empty = boundary && (due ||' 'assign start_empty = boundary && (1'"'"'b0 ||' lock_gap

# long-window rate check too wide to see a 3 % slow clock
plant rate rtl/link/clock_monitor.sv \
  'parameter int LONG_MIN     = 254,' 'parameter int LONG_MIN     = 200,' clock_near

# CRC started from zero
plant crc rtl/link/framer.sv \
  'crc <= CRC_INIT;' "crc <= '0;" zero

# data pair sent least significant bit first
plant order rtl/link/link_tx.sv \
  '.D0   (link_word[4*j+3]),' '.D0   (link_word[4*j]),' light

echo "$missed planted faults missed"
[ "$missed" -eq 0 ]
