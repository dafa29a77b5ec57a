#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

level="${1:?usage: scripts/scan_shift.sh LEVEL [NETLIST.v | DATABASE.odb]}"
source_file="${2:-}"
build="${BUILD:-build}"
work="$build/checks/scan/$level"
stdcell="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"

# INPUT
# The routed database wins over the placed one, since routing repair adds buffers to the chains.
if [ -z "$source_file" ]; then
  results="$build/flow/$level/results/asap7/$level/base"
  if [ -f "$results/6_final.odb" ]; then
    source_file="$results/6_final.odb"
  else
    source_file="$(make -s --no-print-directory "placed-db-$level" 2>/dev/null || true)"
    [ -f "$source_file" ] || source_file="$results/3_place.odb"
  fi
fi
if [ ! -f "$source_file" ]; then
  echo "scan shift: no netlist or database for $level ($source_file)"
  echo "SCAN FAIL"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
echo "scan shift: $level from $source_file"

case "$source_file" in
  *.odb)
    netlist="$work/netlist.v"
    printf 'read_db %s\nwrite_verilog %s\n' "$source_file" "$netlist" >"$work/write_netlist.tcl"
    openroad -no_init -threads 4 -exit "$work/write_netlist.tcl" >"$work/write_netlist.log" 2>&1
    ;;
  *)
    netlist="$source_file"
    ;;
esac

# CHAINS
# Each partition owns scan_in[3:0] of its own ports, and the top owns bits 23 to 20 of its own.
case "$level" in
  klamath_uoc) chains="20,21,22,23" ;;
  *) chains="0,1,2,3" ;;
esac

if ! python3 scripts/scan_bench.py "$netlist" --top "$level" --chains "$chains" \
    --kit-sequential "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" --out "$work"; then
  echo "SCAN FAIL"
  exit 1
fi

# SIMULATION
# The kit's SEQ file draws specify warnings from Icarus, which ignores its timing.
models=(tb/models/fakeram7_64x256.sv tb/models/fakeram7_256x32.sv)
kit=()
for group in AO INVBUF OA SIMPLE; do
  kit+=("$stdcell"/asap7sc7p5t_${group}_RVT_TT_201020.v)
done
kit+=("$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$stdcell/empty.v")

if ! iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb "$work/scan_shift_tb.sv" \
    "$work/flop_wrappers.v" "$work/black_boxes.v" "$work/netlist_rvt.v" "${models[@]}" "${kit[@]}" \
    >"$work/compile.log" 2>&1; then
  grep -v "sorry:" "$work/compile.log" | head -20
  echo "SCAN FAIL"
  exit 1
fi
if ! timeout 1800 vvp -n "$work/scan_shift.vvp" >"$work/simulation.log" 2>&1; then
  tail -n 5 "$work/simulation.log"
  echo "scan shift: the simulation stopped before its end"
  echo "SCAN FAIL"
  exit 1
fi
grep -v "finish called" "$work/simulation.log"
if ! grep -qx "SCAN PASS" "$work/simulation.log" || grep -q "SCAN FAIL" "$work/simulation.log"; then
  grep -qx "SCAN FAIL" "$work/simulation.log" || echo "SCAN FAIL"
  exit 1
fi
