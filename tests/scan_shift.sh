#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Shift simulation through every scan chain of a level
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
      echo "usage: $0 [--level mdet_lane|mdet] [--netlist FILE.v|FILE.odb]" \
           "[--lane-netlist FILE.v|FILE.odb] [--fault link|x]"
      exit 2 ;;
  esac
done

fail() {
  echo "FAIL scan_shift $level: $*"
  exit 1
}

case $level in
  mdet_lane) define=LEVEL_LANE ;;
  mdet)      define=LEVEL_MDET ;;
  *)         fail "unknown level" ;;
esac
case $fault in
  ""|link|x) ;;
  *) fail "unknown fault $fault" ;;
esac
netlist=${netlist:-$BUILD/$level/final/$level.v}
lane_netlist=${lane_netlist:-$BUILD/mdet_lane/final/mdet_lane.v}

work=$CHECKS/scan_shift_$level${fault:+_$fault}
rm -rf "$work"
mkdir -p "$work"

for tool in openroad iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# A checkpoint is written out as Verilog first.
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

netlists=$(netlist_of "$netlist" "$level") || { echo "$netlists"; exit 1; }
if [ "$level" = mdet ]; then
  lane=$(netlist_of "$lane_netlist" mdet_lane) || { echo "$lane"; exit 1; }
  netlists="$netlists $lane"
fi

python3 tests/cell_models.py --out "$work/cells.v" > /dev/null || fail "cell models could not be prepared"

# ----------------------------------------------------------------------------
# Chains from the netlist
# ----------------------------------------------------------------------------

trace_args=()
for file in $netlists; do
  trace_args+=(--netlist "$file")
done
if [ -n "$fault" ]; then
  trace_args+=(--fault "$fault" --fault-out "$work/scan_fault.vh")
fi
# the top's last chain runs on hclk
if [ "$level" = mdet ]; then
  trace_args+=(--hclk-chain 35)
fi
python3 tests/scan_chains.py --top "$level" "${trace_args[@]}" \
  --models "$work/cells.v" --models tests/sram_model.v --out "$work/chains.txt" > "$work/trace.log" 2>&1
traced=$?
cat "$work/trace.log"
[ $traced -eq 0 ] || fail "chains do not trace, see $work/chains.txt"
chains=$(head -1 "$work/trace.log")

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

defines=(-D"$define")
[ -n "$fault" ] && defines+=(-DSCAN_FAULT -I"$work")
iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb "${defines[@]}" \
  "$work/cells.v" tests/sram_model.v $netlists tests/scan_shift_tb.sv > "$work/compile.log" 2>&1 \
  || fail "compile failed, see $work/compile.log"

start=$SECONDS
timeout 7200 vvp -n "$work/shift.vvp" +chains="$work/chains.txt" > "$work/shift.log" 2>&1
code=$?
grep -E '^chain|^SHIFT' "$work/shift.log" | head -40
verdict=$(grep -E '^SHIFT (PASS|FAIL)' "$work/shift.log" | tail -1)
[ $code -eq 0 ] || fail "simulation stopped with code $code after $((SECONDS - start)) s, see $work/shift.log"
[ -n "$verdict" ] || fail "no verdict in $work/shift.log"
[[ $verdict == "SHIFT PASS"* ]] || fail "${verdict#SHIFT FAIL }, see $work/shift.log"

echo "PASS scan_shift $level: $chains; ${verdict#SHIFT PASS }, $((SECONDS - start)) s"
