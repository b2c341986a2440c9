#!/usr/bin/env bash
# ============================================================================
# signoff_scripts.sh
# Project sign-off scripts, one verdict line each
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

# Inputs are the final views unless named, and a checkpoint (.odb) serves
# for a netlist too.
export BUILD=${BUILD:-build}
export CHECKS=${CHECKS:-$BUILD/checks}
LANE_NETLIST=${LANE_NETLIST:-$BUILD/mdet_lane/final/mdet_lane.v}
TOP_NETLIST=${TOP_NETLIST:-$BUILD/mdet/final/mdet.v}
LANE_SYNTH=${LANE_SYNTH:-$BUILD/mdet_lane/1_synth.v}
TOP_SYNTH=${TOP_SYNTH:-$BUILD/mdet/1_synth.v}
LANE_ODB=${LANE_ODB:-$BUILD/mdet_lane/12_final.odb}
LANE_FLOORPLAN=${LANE_FLOORPLAN:-$BUILD/mdet_lane/2_floorplan.odb}
LANE_SCAN=${LANE_SCAN:-$BUILD/mdet_lane/4_scan.odb}
TOP_ODB=${TOP_ODB:-$BUILD/mdet/12_final.odb}
POWER_REPORT=${POWER_REPORT:-$BUILD/signoff/mdet_lane/power/instances.tsv}
FLAT_ARGS=${FLAT_ARGS:-}

bad_inputs=0
case ${1:-} in
  "")           ;;
  --bad-inputs) bad_inputs=1 ;;
  *)            echo "usage: $0 [--bad-inputs]"; exit 2 ;;
esac

logs=$CHECKS/logs
mkdir -p "$logs"
passed=0
failed=0

# check NAME PATTERN COMMAND...: one script, its log and one line. With a
# pattern the script is run on a bad input, and it passes only by failing
# with a FAIL line that matches the pattern.
check() {
  local name=$1 pattern=$2
  shift 2
  local log=$logs/${name// /_}.log
  local start=$SECONDS
  "$@" > "$log" 2>&1
  local code=$?
  local verdict
  verdict=$(grep -E '^(PASS|FAIL) ' "$log" | tail -1)
  local time="($((SECONDS - start)) s)"
  if [ -z "$pattern" ]; then
    if [ $code -eq 0 ] && [[ $verdict == PASS* ]]; then
      passed=$((passed + 1))
      echo "$verdict $time"
    else
      failed=$((failed + 1))
      echo "${verdict:-FAIL $name: no verdict, exit code $code} $time, see $log"
    fi
  elif [ $code -ne 0 ] && grep -E '^FAIL ' "$log" | grep -qE "$pattern"; then
    passed=$((passed + 1))
    echo "PASS $name, rejected: ${verdict#FAIL } $time"
  else
    failed=$((failed + 1))
    echo "FAIL $name, not rejected: ${verdict:-exit code $code} $time, see $log"
  fi
}

# ----------------------------------------------------------------------------
# Scripts on the current design
# ----------------------------------------------------------------------------

if [ $bad_inputs -eq 0 ]; then
  check "scan_shift mdet_lane" "" tests/scan_shift.sh --level mdet_lane --netlist "$LANE_NETLIST"
  check "scan_shift mdet" "" tests/scan_shift.sh --level mdet --netlist "$TOP_NETLIST" --lane-netlist "$LANE_NETLIST"
  check "fourstate mdet_lane" "" tests/fourstate.sh --level mdet_lane --netlist "$LANE_SYNTH"
  check "fourstate mdet" "" tests/fourstate.sh --level mdet --netlist "$TOP_SYNTH" --lane-netlist "$LANE_SYNTH"
  check "flat_timing" "" tests/flat_timing.sh --top-netlist "$TOP_NETLIST" --lane-netlist "$LANE_NETLIST" $FLAT_ARGS
  check "check_outline" "" tests/check_outline.sh "$LANE_FLOORPLAN"
  check "slvt_share mdet_lane" "" tests/slvt_share.sh --level mdet_lane --odb "$LANE_ODB"
  check "slvt_share mdet" "" tests/slvt_share.sh --level mdet --odb "$TOP_ODB"
  check "sram_power" "" tests/sram_power.py --report "$POWER_REPORT"
fi

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each script is shown once on an input that it must reject: a cut chain
# link and a flop held at X, a missing reset and an X on a beat valid, cells
# three times slower, the lane after scan insertion in place of its
# floorplan, every cell swapped to SLVT, and a report with one SRAM clock
# gated. The ungated report must pass beside it.
if [ $bad_inputs -eq 1 ]; then
  check "scan_shift cut link" "of [0-9]+ chains" tests/scan_shift.sh --level mdet_lane --netlist "$LANE_NETLIST" --fault link
  check "scan_shift X flop" "of [0-9]+ chains" tests/scan_shift.sh --level mdet_lane --netlist "$LANE_NETLIST" --fault x
  check "fourstate no reset" " [1-9][0-9]* llr_data samples not 0" tests/fourstate.sh --level mdet_lane --netlist "$LANE_SYNTH" --fault noreset
  check "fourstate X valid" " [1-9][0-9]* unknown control samples" \
    tests/fourstate.sh --level mdet_lane --netlist "$LANE_SYNTH" --fault xvalid
  check "flat_timing slow cells" "setup WNS -" tests/flat_timing.sh --corner slow --mode func \
    --top-netlist "$TOP_NETLIST" --lane-netlist "$LANE_NETLIST" $FLAT_ARGS --fault derate
  check "check_outline after scan" "utilization" tests/check_outline.sh "$LANE_SCAN"
  check "slvt_share all SLVT" "SLVT" tests/slvt_share.sh --level mdet_lane --odb "$LANE_ODB" --fault slvt
  check "sram_power gated" "below the floor" tests/sram_power.py --report tests/cases/sram_power_gated.tsv
  check "sram_power ungated" "" tests/sram_power.py --report tests/cases/sram_power_ungated.tsv
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
