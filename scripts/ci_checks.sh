#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends on a pass/fail count line.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-8}"
log_dir="build/ci"
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="$log_dir/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

for level in uoc_bank uoc_fill klamath_uoc; do
  step "function-$level" signoff run "signoff/$level.toml" -j "$jobs" \
    --only "${CI_FUNCTION_CHECKS:-lock,design,bench}" --out "build/ci/signoff/$level-function"
done

step "place-uoc_bank" make place-uoc_bank

step "early-uoc_bank" signoff run signoff/uoc_bank.toml -j "$jobs" \
  --early "$(make -s --no-print-directory placed-db-uoc_bank)" --out build/ci/signoff/uoc_bank-early
for level in uoc_fill klamath_uoc; do
  step "early-$level" make "synth-$level"
  step "early-$level-run" signoff run "signoff/$level.toml" -j "$jobs" \
    --early "$(make -s --no-print-directory synth-netlist-$level)" --out "build/ci/signoff/$level-early"
done

step "floorplan-check" make check-floorplan

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
