#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build="${BUILD:-build}"
work="$build/checks/xprop"
stdcell="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
rm -rf "$work"
mkdir -p "$work"

# SOURCES
# Each argument stands in for the design file of the same name, e.g. a copy under build/ with a fault.
if [ -f designs/klamath_uoc.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/klamath_uoc.json"))["files"]))')
else
  rtl=(rtl/*.sv)
fi
source scripts/replace_sources.sh
if ! replace_sources rtl "$@"; then
  echo "XPROP FAIL"
  exit 1
fi
for file in "${rtl[@]}"; do
  if [ ! -f "$file" ]; then
    echo "xprop: missing $file"
    echo "XPROP FAIL"
    exit 1
  fi
done
printf '%s\n' "${rtl[@]}" >"$work/files.txt"

# The clock gate wrapper instantiates ICGx1_ASAP7_75t_R, whose kit model needs altos_latch from INVBUF.
cells=("$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v")

# COMPILE AND RUN
if ! iverilog -g2012 -o "$work/xprop.vvp" -s klamath_uoc_xprop_tb tb/klamath_uoc_xprop_tb.sv "${rtl[@]}" \
    tb/models/fakeram7_64x256.sv tb/models/fakeram7_256x32.sv "${cells[@]}" >"$work/compile.log" 2>&1; then
  grep -v "sorry:" "$work/compile.log" | head -20
  echo "XPROP FAIL"
  exit 1
fi
if ! timeout 600 vvp -n "$work/xprop.vvp" >"$work/simulation.log" 2>&1; then
  tail -n 5 "$work/simulation.log"
  echo "xprop: the simulation stopped before its end"
  echo "XPROP FAIL"
  exit 1
fi
grep -v "finish called" "$work/simulation.log"
if ! grep -qx "XPROP PASS" "$work/simulation.log" || grep -q "XPROP FAIL" "$work/simulation.log"; then
  grep -qx "XPROP FAIL" "$work/simulation.log" || echo "XPROP FAIL"
  exit 1
fi
