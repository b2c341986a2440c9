#!/usr/bin/env bash
# ============================================================================
# touch_guard.sh
# The touch stage's guard must find each planted change
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# ODB is a routed database, the lane's routed ECO unless given.
ODB=${ODB:-build/mdet_lane/11_eco.odb}
WORK=${WORK:-build/checks/touch_guard}
mkdir -p "$WORK"
if [ ! -f "$ODB" ]; then
  echo "FAIL touch guard: $ODB does not exist"
  exit 1
fi
ODB=$ODB openroad -no_init -no_splash -exit tests/touch_guard.tcl > "$WORK/guard.log" 2>&1
code=$?
grep -E '^(pass|fail) ' "$WORK/guard.log"
cases=$(grep -cE '^pass ' "$WORK/guard.log")
fails=$(grep -cE '^fail ' "$WORK/guard.log")
# Nine cases: untouched, two twin searches, listed and unlisted swap,
# move, pin, added cell and the state after undoing them.
if [ $code -ne 0 ] || [ "$fails" -ne 0 ] || [ "$cases" -ne 9 ]; then
  echo "FAIL touch guard: exit $code, $cases cases passed, $fails failed, see $WORK/guard.log"
  exit 1
fi
echo "PASS touch guard: $cases cases"
