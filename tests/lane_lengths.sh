#!/usr/bin/env bash
# ============================================================================
# lane_lengths.sh
# Runs the lane testbench at list lengths 12, 16 and 20
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/lane_lengths}
LENGTHS=${LENGTHS:-"12 16 20"}
RUNS=${RUNS:-"workload bubbles qam strong counts reset vectors clip"}
PERIOD_NS=1.111
KIT_VERILOG=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
failures=0

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

for tool in verilator python3; do
  command -v $tool > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done

# ----------------------------------------------------------------------------
# Committed vectors
# ----------------------------------------------------------------------------

mkdir -p "$BUILD"
python3 model/gen_lane_vectors.py --list-len 16 --out "$BUILD/lane_vectors_16.hex" \
  || fail "vector generator"
cmp -s "$BUILD/lane_vectors_16.hex" tests/cases/lane_vectors.hex \
  || fail "tests/cases/lane_vectors.hex differs from model/gen_lane_vectors.py output"

# ----------------------------------------------------------------------------
# One build per length
# ----------------------------------------------------------------------------

for length in $LENGTHS; do
  dir=$BUILD/len$length
  rm -rf "$dir"
  mkdir -p "$dir/rtl" "$dir/models"

  # RTL copy with only LIST_LEN changed
  cp rtl/*.sv "$dir/rtl/"
  sed -i -E "s/^(  localparam int LIST_LEN +=) [0-9]+;/\1 $length;/" "$dir/rtl/mdet_pkg.sv"
  if ! grep -Eq "^  localparam int LIST_LEN += $length;" "$dir/rtl/mdet_pkg.sv" ||
     [ "$(diff rtl/mdet_pkg.sv "$dir/rtl/mdet_pkg.sv" | grep -c '^>')" -gt 1 ]; then
    fail "LIST_LEN $length: could not set LIST_LEN in the copy of mdet_pkg.sv"
    continue
  fi

  # The kit's memory model ORs a write into the old word, and its clock gate
  # model exists only in the R flavour. Both are corrected in the build copy.
  sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' "$KIT_VERILOG/fakeram_256x128.v" \
    > "$dir/models/fakeram_256x128.v"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$KIT_VERILOG/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    > "$dir/models/asap7_seq_l.v"
  if grep -q "| (mem" "$dir/models/fakeram_256x128.v" ||
     ! grep -q "module ICGx1_ASAP7_75t_L" "$dir/models/asap7_seq_l.v"; then
    fail "LIST_LEN $length: could not prepare the memory and clock gate models"
    continue
  fi

  python3 model/gen_lane_vectors.py --list-len "$length" --out "$dir/lane_vectors.hex" \
    || { fail "LIST_LEN $length: vector generator"; continue; }

  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module mdet_lane_tb --Mdir "$dir/obj" -o bench \
    "$dir/rtl/mdet_pkg.sv" "$dir/rtl/mdet_sram.sv" "$dir/rtl/mdet_clock_gate.sv" \
    "$dir"/rtl/mdet_lane*.sv "$dir/models/fakeram_256x128.v" "$dir/models/asap7_seq_l.v" \
    tb/mdet_lane_tb.sv > "$dir/build.log" 2>&1 \
    || { fail "LIST_LEN $length: build, see $dir/build.log"; continue; }

  for run in $RUNS; do
    log=$dir/$run.log
    start=$(date +%s%N)
    timeout 120 "$dir/obj/bench" +test=$run +vectors="$dir/lane_vectors.hex" \
      +period_ns=$PERIOD_NS > "$log" 2>&1
    code=$?
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] ||
       grep -Eq 'BENCH FAIL|%Error|Assertion failed' "$log"; then
      fail "LIST_LEN $length run $run (exit $code), see $log"
    else
      printf 'pass LIST_LEN %-3s %-9s %6d ms\n' "$length" "$run" "$milliseconds"
    fi
  done
done

if [ $failures -ne 0 ]; then
  echo "$failures failures"
  exit 1
fi
echo "all lengths passed"
