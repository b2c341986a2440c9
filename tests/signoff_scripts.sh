#!/usr/bin/env bash
# ============================================================================
# signoff_scripts.sh
# Project sign-off scripts, one verdict line each
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--release A0|B0] [--bad-inputs]"
  exit 2
}

release=A0
bad_inputs=0
while [ $# -gt 0 ]; do
  case $1 in
    --release)    [ $# -gt 1 ] || usage; release=$2; shift 2 ;;
    --bad-inputs) bad_inputs=1; shift ;;
    *)            usage ;;
  esac
done
case $release in
  A0) round="" ;;
  B0) round=_b0 ;;
  *)  usage ;;
esac

# Inputs are the release's final views unless named, and a checkpoint
# (.odb) serves for a netlist too. B0 keeps its logs apart from A0's.
export BUILD=${BUILD:-build}
export CHECKS=${CHECKS:-$BUILD/checks}
[ "$release" = B0 ] && CHECKS=$CHECKS/b0
LANE_NETLIST=${LANE_NETLIST:-$BUILD/mdet_lane$round/final/mdet_lane.v}
TOP_NETLIST=${TOP_NETLIST:-$BUILD/mdet$round/final/mdet.v}
LANE_SYNTH=${LANE_SYNTH:-$BUILD/mdet_lane/1_synth.v}
TOP_SYNTH=${TOP_SYNTH:-$BUILD/mdet/1_synth.v}
LANE_ODB=${LANE_ODB:-$BUILD/mdet_lane$round/12_final.odb}
LANE_FLOORPLAN=${LANE_FLOORPLAN:-$BUILD/mdet_lane/2_floorplan.odb}
LANE_SCAN=${LANE_SCAN:-$BUILD/mdet_lane/4_scan.odb}
TOP_ODB=${TOP_ODB:-$BUILD/mdet$round/12_final.odb}
POWER_REPORT=${POWER_REPORT:-$BUILD/signoff/mdet_lane$round/power/instances.tsv}
FLAT_ARGS=${FLAT_ARGS:-}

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
  check "flat_timing" "" tests/flat_timing.sh --release $release \
    --top-netlist "$TOP_NETLIST" --lane-netlist "$LANE_NETLIST" $FLAT_ARGS
  check "slvt_share mdet_lane" "" tests/slvt_share.sh --release $release --level mdet_lane --odb "$LANE_ODB"
  check "slvt_share mdet" "" tests/slvt_share.sh --release $release --level mdet --odb "$TOP_ODB"
  check "sram_power" "" tests/sram_power.py --report "$POWER_REPORT"
fi

# B0 keeps A0's RTL, synthesis netlists and floorplan, so the scripts that
# read only those run in the A0 set.
if [ $bad_inputs -eq 0 ] && [ "$release" = A0 ]; then
  check "fourstate mdet_lane" "" tests/fourstate.sh --level mdet_lane --netlist "$LANE_SYNTH"
  check "fourstate mdet" "" tests/fourstate.sh --level mdet --netlist "$TOP_SYNTH" --lane-netlist "$LANE_SYNTH"
  check "check_outline" "" tests/check_outline.sh "$LANE_FLOORPLAN"
fi

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each script is shown once on an input that it must reject: a cut chain
# link and a flop held at X, cells three times slower, every cell swapped
# to SLVT, and in the A0 set alone a missing reset and an X on a beat
# valid, the lane after scan insertion in place of its floorplan, and a
# report with one SRAM clock gated. The ungated report must pass beside it.
if [ $bad_inputs -eq 1 ]; then
  check "scan_shift cut link" "of [0-9]+ chains" tests/scan_shift.sh --level mdet_lane --netlist "$LANE_NETLIST" --fault link
  check "scan_shift X flop" "of [0-9]+ chains" tests/scan_shift.sh --level mdet_lane --netlist "$LANE_NETLIST" --fault x
  check "flat_timing slow cells" "setup WNS -" tests/flat_timing.sh --release $release --corner slow --mode func \
    --top-netlist "$TOP_NETLIST" --lane-netlist "$LANE_NETLIST" $FLAT_ARGS --fault derate
  check "slvt_share all SLVT" "SLVT" tests/slvt_share.sh --release $release --level mdet_lane --odb "$LANE_ODB" --fault slvt
fi

if [ $bad_inputs -eq 1 ] && [ "$release" = A0 ]; then
  check "fourstate no reset" " [1-9][0-9]* llr_data samples not 0" tests/fourstate.sh --level mdet_lane --netlist "$LANE_SYNTH" --fault noreset
  check "fourstate X valid" " [1-9][0-9]* unknown control samples" \
    tests/fourstate.sh --level mdet_lane --netlist "$LANE_SYNTH" --fault xvalid
  check "check_outline after scan" "utilization" tests/check_outline.sh "$LANE_SCAN"
  check "sram_power gated" "below the floor" tests/sram_power.py --report tests/cases/sram_power_gated.tsv
  check "sram_power ungated" "" tests/sram_power.py --report tests/cases/sram_power_ungated.tsv
fi

echo "$release: $passed passed, $failed failed"
[ $failed -eq 0 ]
