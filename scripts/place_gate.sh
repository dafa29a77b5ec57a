#!/usr/bin/env bash
# Runs the placement gate on a level's placed database and reads its log.
set -uo pipefail
cd "$(dirname "$0")/.."

level="$1"
work="build/flow/$level/results/asap7/$level/base"
export GATE_ODB="${2:-$work/3_place.odb}"
export GATE_SDC="${3:-flow/$level/constraints/$level.func.sdc}"
export GATE_LIBS="$(make -s --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/$level/config.mk" print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')"
log="build/gate/$level.log"
mkdir -p build/gate

for file in "$GATE_ODB" "$GATE_SDC"; do
  if [ ! -f "$file" ]; then
    echo "GATE FAIL missing $file"
    exit 1
  fi
done

openroad -no_init -exit -threads 4 scripts/place_gate.tcl >"$log" 2>&1
status=$?
cat "$log" | grep -E "^GATE|not found|unconstrained|Error|ERROR" | head -40

failed=0
if [ "$status" -ne 0 ]; then
  echo "GATE FAIL openroad exited with $status"
  failed=1
fi
if ! grep -q "^GATE check_setup end" "$log"; then
  echo "GATE FAIL the check did not run to its end"
  failed=1
fi
# Names that match nothing, read between the SDC's start and its end.
unmatched=$(sed -n '/^GATE reading/,/^GATE read done/p' "$log" | grep -c -i "not found")
if [ "$unmatched" -ne 0 ]; then
  echo "GATE FAIL $unmatched SDC names match nothing"
  failed=1
fi
unconstrained=$(sed -n '/^GATE check_setup begin/,/^GATE check_setup end/p' "$log" | grep -v "^GATE" | grep -c .)
if [ "$unconstrained" -ne 0 ]; then
  echo "GATE FAIL check_setup reported $unconstrained lines (unconstrained endpoints, unclocked or looped paths)"
  failed=1
fi
if [ "$failed" -ne 0 ]; then
  echo "GATE FAIL $level"
  exit 1
fi
echo "GATE PASS $level"
