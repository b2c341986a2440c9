#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh
# Flat timing across the hierarchy, by corner and mode
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
CHECKS=${CHECKS:-$BUILD/checks}
THREADS=${THREADS:-3}
release=A0
corners="slow fast"
modes="func shift"
top_netlist=""
lane_netlist=""
top_spef=""
lane_spef=""
use_spef=1
ideal=0
fault=""

while [ $# -gt 0 ]; do
  case $1 in
    --release)      release=$2; shift 2 ;;
    --corner)       corners=$2; shift 2 ;;
    --mode)         modes=$2; shift 2 ;;
    --top-netlist)  top_netlist=$2; shift 2 ;;
    --lane-netlist) lane_netlist=$2; shift 2 ;;
    --top-spef)     top_spef=$2; shift 2 ;;
    --lane-spef)    lane_spef=$2; shift 2 ;;
    --no-spef)      use_spef=0; shift ;;
    --ideal-clocks) ideal=1; shift ;;
    --fault)        fault=$2; shift 2 ;;
    *)
      echo "usage: $0 [--release A0|B0] [--corner slow|fast] [--mode func|shift] [--top-netlist FILE.v|FILE.odb]" \
           "[--lane-netlist FILE.v|FILE.odb] [--top-spef FILE] [--lane-spef FILE] [--no-spef]" \
           "[--ideal-clocks] [--fault derate]"
      exit 2 ;;
  esac
done

fail() {
  echo "FAIL flat_timing $release: $*"
  exit 1
}

# B0's databases lie in each level's round folder.
case $release in
  A0) round="" ;;
  B0) round=_b0 ;;
  *)  fail "unknown release" ;;
esac
top_netlist=${top_netlist:-$BUILD/mdet$round/final/mdet.v}
lane_netlist=${lane_netlist:-$BUILD/mdet_lane$round/final/mdet_lane.v}

case $fault in
  ""|derate) ;;
  *) fail "unknown fault $fault" ;;
esac
for tool in sta openroad; do
  command -v $tool > /dev/null || fail "$tool not found"
done

work=$CHECKS/flat_timing$round${fault:+_$fault}
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

netlist_of() {
  local source=$1 name=$2
  [ -f "$source" ] || fail "$source not found"
  if [[ $source == *.odb ]]; then
    NETLIST_ODB=$source NETLIST_OUT=$work/$name.v \
      openroad -no_init -no_splash -exit tests/write_netlist.tcl > "$work/$name.write.log" 2>&1 \
      || fail "could not write $source as Verilog, see $work/$name.write.log"
    echo "$work/$name.v"
  else
    echo "$source"
  fi
}

top_v=$(netlist_of "$top_netlist" mdet) || { echo "$top_v"; exit 1; }
lane_v=$(netlist_of "$lane_netlist" mdet_lane) || { echo "$lane_v"; exit 1; }

# ----------------------------------------------------------------------------
# One run a corner and mode
# ----------------------------------------------------------------------------

failed=0
runs=0
figures=""
for corner in $corners; do
  case $corner in slow|fast) ;; *) fail "unknown corner $corner" ;; esac
  corner_top_spef=""
  corner_lane_spef=""
  if [ $use_spef -eq 1 ]; then
    corner_top_spef=${top_spef:-$BUILD/mdet$round/final/mdet_$corner.spef}
    corner_lane_spef=${lane_spef:-$BUILD/mdet_lane$round/final/mdet_lane_$corner.spef}
    for file in "$corner_top_spef" "$corner_lane_spef"; do
      [ -f "$file" ] || fail "$file not found"
    done
  fi
  for mode in $modes; do
    case $mode in func|shift) ;; *) fail "unknown mode $mode" ;; esac
    log=$work/${corner}_$mode.log
    start=$SECONDS

    # RELEASE is set for A0 too, so that one left in the shell never times
    # A0 at B0's period.
    RELEASE=$release MODE=$mode FLAT_CORNER=$corner FLAT_TOP_NETLIST=$top_v FLAT_LANE_NETLIST=$lane_v \
      FLAT_TOP_SPEF=$corner_top_spef FLAT_LANE_SPEF=$corner_lane_spef FLAT_IDEAL_CLOCKS=$ideal \
      FLAT_FAULT=$fault FLAT_REPORT=$work/${corner}_$mode.rpt \
      timeout 3600 sta -no_init -no_splash -threads "$THREADS" -exit tests/flat_timing.tcl > "$log" 2>&1
    code=$?
    runs=$((runs + 1))
    grep -v -E '^(Warning|Error)' "$log" | grep -E '^ |^flat timing of|^(PASS|FAIL) flat_timing'
    figures+=$(grep -E '^FIGURES ' "$log" | tail -1)$'\n'
    verdict=$(grep -E '^(PASS|FAIL) flat_timing' "$log" | tail -1)
    if [ $code -ne 0 ] && [[ $verdict != FAIL* ]]; then
      echo "FAIL flat_timing $release $corner $mode: sta stopped with code $code after $((SECONDS - start)) s, see $log"
      grep -E '^Error' "$log" | head -3
      failed=$((failed + 1))
    elif [[ $verdict != PASS* ]]; then
      failed=$((failed + 1))
    fi
  done
done

# ----------------------------------------------------------------------------
# Verdict over the runs
# ----------------------------------------------------------------------------

summary=$(awk '$1 == "FIGURES" {
    setup = (n == 0 || $2 < setup) ? $2 : setup
    hold = (n == 0 || $3 < hold) ? $3 : hold
    spread = (n == 0 || $4 > spread) ? $4 : spread
    n++
  }
  END { if (n) printf "worst setup WNS %+.1f ps, worst hold WNS %+.1f ps, largest port register spread %.1f ps (no limit set)", setup, hold, spread }' <<< "$figures")
if [ $failed -eq 0 ]; then
  echo "PASS flat_timing $release: $runs runs ($(echo $corners) by $(echo $modes)), $summary"
else
  echo "FAIL flat_timing $release: $failed of $runs runs failed${summary:+, $summary}"
fi
[ $failed -eq 0 ]
