#!/usr/bin/env bash
# ============================================================================
# b0_over_budget.sh
# B0 round on a planted level must stop on its budget
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# The level is the lane unless --top is given. The top's round also reads
# the lane's B0 views in mdet_lane_b0/final beside A0_DIR.
LEVEL=mdet_lane
CHECK=b0_over_budget
if [ "${1:-}" = "--top" ]; then
  LEVEL=mdet
  CHECK=b0_over_budget_top
elif [ $# -gt 0 ]; then
  echo "FAIL b0 over budget: unknown option $1"
  exit 1
fi

# A0_DIR holds the level's A0 12_final.odb and final/LEVEL_slow.spef.
A0_DIR=${A0_DIR:-build/$LEVEL}
WORK=${WORK:-build/checks/$CHECK}
rm -rf "$WORK"
mkdir -p "$WORK/start/final"

if ! A0_ODB=$A0_DIR/12_final.odb OUT=$WORK/start openroad -no_init -no_splash -exit tests/b0_over_budget.tcl \
    > "$WORK/plant.log" 2>&1; then
  echo "FAIL b0 over budget: the planted database was not written, see $WORK/plant.log"
  exit 1
fi
grep '^planted' "$WORK/plant.log"

# The round reads the start's own parasitics, which must be newer than it.
cp "$A0_DIR/final/${LEVEL}_slow.spef" "$WORK/start/final/"
touch "$WORK/start/final/${LEVEL}_slow.spef"

LEVEL=$LEVEL BUILD_DIR=$A0_DIR B0_START=$WORK/start/12_final.odb B0_DIR=$WORK/round B0_THREADS=${B0_THREADS:-4} \
  openroad -no_init -no_splash -exit flow/b0_eco.tcl > "$WORK/round.log" 2>&1
code=$?

if [ $code -ne 0 ] && grep -q 'FLW-0207' "$WORK/round.log"; then
  echo "PASS b0 over budget: $(grep -o 'FLW-0207\] .*' "$WORK/round.log" | head -1 | sed 's/\] / /')"
  exit 0
fi
echo "FAIL b0 over budget: the round ended with code $code without its budget error, see $WORK/round.log"
exit 1
