#!/usr/bin/env bash
# ============================================================================
# b0_over_budget.sh
# B0 round on a planted lane must stop on its budget
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# A0_DIR holds the A0 lane's 12_final.odb and final/mdet_lane_slow.spef.
A0_DIR=${A0_DIR:-build/mdet_lane}
WORK=${WORK:-build/checks/b0_over_budget}
rm -rf "$WORK"
mkdir -p "$WORK/start/final"

if ! A0_ODB=$A0_DIR/12_final.odb OUT=$WORK/start openroad -no_init -no_splash -exit tests/b0_over_budget.tcl \
    > "$WORK/plant.log" 2>&1; then
  echo "FAIL b0 over budget: the planted database was not written, see $WORK/plant.log"
  exit 1
fi
grep '^planted' "$WORK/plant.log"

# The round reads the start's own parasitics, which must be newer than it.
cp "$A0_DIR/final/mdet_lane_slow.spef" "$WORK/start/final/"
touch "$WORK/start/final/mdet_lane_slow.spef"

LEVEL=mdet_lane BUILD_DIR=$A0_DIR B0_START=$WORK/start/12_final.odb B0_DIR=$WORK/round B0_THREADS=${B0_THREADS:-4} \
  openroad -no_init -no_splash -exit flow/b0_eco.tcl > "$WORK/round.log" 2>&1
code=$?

if [ $code -ne 0 ] && grep -q 'FLW-0207' "$WORK/round.log"; then
  echo "PASS b0 over budget: $(grep -o 'FLW-0207\] .*' "$WORK/round.log" | head -1 | sed 's/\] / /')"
  exit 0
fi
echo "FAIL b0 over budget: the round ended with code $code without its budget error, see $WORK/round.log"
exit 1
