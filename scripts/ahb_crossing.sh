#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build="${BUILD:-build}"
work="$build/checks/ahb_crossing"
stdcell="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
rm -rf "$work"
mkdir -p "$work"

# SOURCES
# Each argument stands in for the design file of the same name, e.g. a copy under build/ with a fault.
rtl=(rtl/uoc_sync.sv rtl/uoc_clock_gate.sv rtl/uoc_csr_counter.sv rtl/uoc_csr.sv rtl/uoc_ahb_slave.sv)
source scripts/replace_sources.sh
if ! replace_sources rtl "$@"; then
  echo "CROSSING FAIL"
  exit 1
fi

# The clock gate wrapper instantiates ICGx1_ASAP7_75t_R, whose kit model needs altos_latch from INVBUF.
cells=("$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v")
for file in "${rtl[@]}" "${cells[@]}"; do
  if [ ! -f "$file" ]; then
    echo "ahb crossing: missing $file"
    echo "CROSSING FAIL"
    exit 1
  fi
done

# COMPILE AND RUN
if ! iverilog -g2012 -o "$work/crossing.vvp" -s ahb_crossing_tb tests/crossing/ahb_crossing_tb.sv "${rtl[@]}" \
    "${cells[@]}" >"$work/compile.log" 2>&1; then
  grep -v "sorry:" "$work/compile.log" | head -20
  echo "CROSSING FAIL"
  exit 1
fi
if ! timeout 600 vvp -n "$work/crossing.vvp" >"$work/simulation.log" 2>&1; then
  tail -n 5 "$work/simulation.log"
  echo "ahb crossing: the simulation stopped before its end"
  echo "CROSSING FAIL"
  exit 1
fi
grep -v "finish called" "$work/simulation.log" | tail -n 40
if ! grep -qx "CROSSING PASS" "$work/simulation.log" || grep -q "CROSSING FAIL" "$work/simulation.log"; then
  grep -qx "CROSSING FAIL" "$work/simulation.log" || echo "CROSSING FAIL"
  exit 1
fi
