#!/usr/bin/env bash
# ============================================================================
# fourstate.sh
# Four-state reset simulation of a synthesized level
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
CHECKS=${CHECKS:-$BUILD/checks}
level=mdet_lane
netlist=""
lane_netlist=""
fault=""

while [ $# -gt 0 ]; do
  case $1 in
    --level)        level=$2; shift 2 ;;
    --netlist)      netlist=$2; shift 2 ;;
    --lane-netlist) lane_netlist=$2; shift 2 ;;
    --fault)        fault=$2; shift 2 ;;
    *)
      echo "usage: $0 [--level mdet_lane|mdet] [--netlist FILE.v] [--lane-netlist FILE.v] [--fault noreset|xvalid]"
      exit 2 ;;
  esac
done

fail() {
  echo "FAIL fourstate $level: $*"
  exit 1
}

case $level in
  mdet_lane) define=LEVEL_LANE ;;
  mdet)      define=LEVEL_MDET ;;
  *)         fail "unknown level" ;;
esac
plusargs=()
case $fault in
  "")      ;;
  noreset) plusargs+=(+no_reset) ;;
  xvalid)  plusargs+=(+x_valid) ;;
  *)       fail "unknown fault $fault" ;;
esac
netlists=${netlist:-$BUILD/$level/1_synth.v}
if [ "$level" = mdet ]; then
  netlists="$netlists ${lane_netlist:-$BUILD/mdet_lane/1_synth.v}"
fi

work=$CHECKS/fourstate_$level${fault:+_$fault}
rm -rf "$work"
mkdir -p "$work"

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in $netlists; do
  [ -f "$file" ] || fail "$file not found"
done

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

python3 tests/cell_models.py --out "$work/cells.v" > /dev/null || fail "cell models could not be prepared"

iverilog -g2012 -o "$work/fourstate.vvp" -s fourstate_tb -D"$define" \
  "$work/cells.v" tests/sram_model.v $netlists tests/fourstate_tb.sv > "$work/compile.log" 2>&1 \
  || fail "compile failed, see $work/compile.log"

start=$SECONDS
timeout 3600 vvp -n "$work/fourstate.vvp" "${plusargs[@]}" > "$work/fourstate.log" 2>&1
code=$?
verdict=$(grep -E '^FOURSTATE (PASS|FAIL)' "$work/fourstate.log" | tail -1)
[ $code -eq 0 ] || fail "simulation stopped with code $code after $((SECONDS - start)) s, see $work/fourstate.log"
[ -n "$verdict" ] || fail "no verdict in $work/fourstate.log"
[[ $verdict == "FOURSTATE PASS"* ]] || fail "${verdict#FOURSTATE FAIL }"

echo "PASS fourstate $level: ${verdict#FOURSTATE PASS }, $((SECONDS - start)) s"
