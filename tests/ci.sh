#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# step NAME COMMAND...: one check, its log and its verdict
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass $name $((SECONDS - start)) s" > "$logs/$name.result"
  else
    echo "FAIL $name $((SECONDS - start)) s" > "$logs/$name.result"
    tail -20 "$logs/$name.log" >> "$logs/$name.result"
  fi
}

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

function_checks() {
  step model python3 -m pytest -q tests/test_model.py
  step lane_bench signoff run signoff/mdet_lane.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_lane
  step lane_lengths bash tests/lane_lengths.sh
}

top_checks() {
  step top_bench signoff run signoff/mdet.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_top
}

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

# The lane through global placement with its floorplan checks, its early
# sign-off, then the views that the top's early run reads.
flow_checks() {
  step lane_flow make ci-flow
  step lane_early signoff run signoff/mdet_lane.toml --early build/mdet_lane/5_global_place.odb -j 2 --out build/signoff/ci_lane_early
  step lane_views make lane-views
  step top_synth make top-synth
  step top_early signoff run signoff/mdet.toml --early build/mdet/1_synth.v -j 2 --out build/signoff/ci_top_early
}

function_checks &
top_checks &
flow_checks &
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

passed=0
failed=0
for result in "$logs"/*.result; do
  cat "$result"
  if grep -q '^pass' "$result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
expected=9
if [ $((passed + failed)) -ne $expected ]; then
  echo "FAIL ci: $((passed + failed)) of $expected checks reported"
  failed=$((failed + expected - passed - failed))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
