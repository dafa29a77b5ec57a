#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends on a pass/fail count line.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-6}"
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

results() {
  echo "build/flow/$1/results/asap7/$1/base/$2"
}

# Waits for a step started in the background and counts it like the others.
background_step() {
  local name="$1" pid="$2" start="$3"
  local log="$log_dir/$name.log"
  if wait "$pid"; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# FLOW SCRIPTS
step "stage-digest" python3 tests/test_stage_digest.py
step "budget-views" python3 tests/test_budget_views.py
step "write-budgets" python3 tests/test_write_budgets.py

# FLOW THROUGH PLACEMENT, IN THE BACKGROUND
# The partitions are placed side by side on eight cores while the function checks use the rest.
mkdir -p "$log_dir"
start_place=$SECONDS
make -j 2 place-uoc_bank place-uoc_fill >"$log_dir/place-partitions.log" 2>&1 &
place_pid=$!

# FUNCTION
step "ahb-crossing" scripts/ahb_crossing.sh
for level in uoc_bank uoc_fill klamath_uoc; do
  step "function-$level" signoff run "signoff/$level.toml" -j "$jobs" \
    --only lock,design,bench,coverage,mutants --out "build/ci/signoff/$level-function"
done

background_step "place-partitions" "$place_pid" "$start_place"
step "gate-uoc_bank" scripts/place_gate.sh uoc_bank
step "gate-uoc_fill" scripts/place_gate.sh uoc_fill
step "synth-klamath_uoc" make synth-klamath_uoc

# TOP FLOORPLAN, IN THE BACKGROUND
# The top is floorplanned on the partitions' placed views beside the early runs. Its placement, about four
# minutes more, would take CI past its 20 minutes, so the placed top is checked in check-own only.
start_top=$SECONDS
make floorplan-klamath_uoc >"$log_dir/build-floorplan-klamath_uoc.log" 2>&1 &
top_pid=$!

# CONSTRAINTS BEFORE ROUTING
step "early-uoc_bank" signoff run signoff/uoc_bank.toml -j "$jobs" \
  --early "$(results uoc_bank 3_place.odb)" --out build/ci/signoff/uoc_bank-early
step "early-uoc_fill" signoff run signoff/uoc_fill.toml -j "$jobs" \
  --early "$(results uoc_fill 1_2_yosys.v)" --out build/ci/signoff/uoc_fill-early
step "early-klamath_uoc" signoff run signoff/klamath_uoc.toml -j "$jobs" \
  --early "$(results klamath_uoc 1_2_yosys.v)" --out build/ci/signoff/klamath_uoc-early

# FLOORPLAN AND SCAN TARGETS
step "floorplan-uoc_bank" make check-floorplan-uoc_bank
step "floorplan-uoc_fill" make check-floorplan-uoc_fill
background_step "build-floorplan-klamath_uoc" "$top_pid" "$start_top"
step "floorplan-klamath_uoc" make check-floorplan-klamath_uoc CHECK_STAGE=floorplan

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
