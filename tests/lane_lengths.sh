#!/usr/bin/env bash
# ============================================================================
# lane_lengths.sh
# Lane testbench at other list lengths, top testbench at 20
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/lane_lengths}
LENGTHS=${LENGTHS:-"12 16 20"}
RUNS=${RUNS:-"workload bubbles qam strong counts reset vectors clip"}
TOP_LENGTHS=${TOP_LENGTHS:-"20"}
TOP_RUNS=${TOP_RUNS:-"workload abort"}
PERIOD_NS=1.111
KIT_VERILOG=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
failures=0

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

# prepare DIR LENGTH: a copy of the RTL with only LIST_LEN changed, and the
# kit's memory and clock gate models
prepare() {
  local dir=$1 length=$2
  rm -rf "$dir"
  mkdir -p "$dir/rtl" "$dir/models"

  cp rtl/*.sv "$dir/rtl/"
  sed -i -E "s/^(  localparam int LIST_LEN +=) [0-9]+;/\1 $length;/" "$dir/rtl/mdet_pkg.sv"
  if ! grep -Eq "^  localparam int LIST_LEN += $length;" "$dir/rtl/mdet_pkg.sv" ||
     [ "$(diff rtl/mdet_pkg.sv "$dir/rtl/mdet_pkg.sv" | grep -c '^>')" -gt 1 ]; then
    fail "LIST_LEN $length: could not set LIST_LEN in the copy of mdet_pkg.sv"
    return 1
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
    return 1
  fi
}

# run_bench DIR LABEL RUN ARGS...: one run of a built bench, which passes on
# a last line of BENCH PASS with no failure before it
run_bench() {
  local dir=$1 label=$2 run=$3
  shift 3
  local log=$dir/$run.log
  local start
  start=$(date +%s%N)
  timeout 120 "$dir/obj/bench" +test=$run "$@" +period_ns=$PERIOD_NS > "$log" 2>&1
  local code=$?
  local milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] ||
     grep -Eq 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    fail "$label run $run (exit $code), see $log"
  else
    printf 'pass %-16s %-9s %6d ms\n' "$label" "$run" "$milliseconds"
  fi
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
# Lane, one build per length
# ----------------------------------------------------------------------------

for length in $LENGTHS; do
  dir=$BUILD/len$length
  prepare "$dir" "$length" || continue

  python3 model/gen_lane_vectors.py --list-len "$length" --out "$dir/lane_vectors.hex" \
    || { fail "LIST_LEN $length: vector generator"; continue; }

  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module mdet_lane_tb --Mdir "$dir/obj" -o bench \
    "$dir/rtl/mdet_pkg.sv" "$dir/rtl/mdet_sram.sv" "$dir/rtl/mdet_clock_gate.sv" \
    "$dir"/rtl/mdet_lane*.sv "$dir/models/fakeram_256x128.v" "$dir/models/asap7_seq_l.v" \
    tb/mdet_lane_tb.sv > "$dir/build.log" 2>&1 \
    || { fail "LIST_LEN $length: build, see $dir/build.log"; continue; }

  for run in $RUNS; do
    run_bench "$dir" "LIST_LEN $length" "$run" +vectors="$dir/lane_vectors.hex"
  done
done

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# Above 16 candidates the dispatcher's pacing lowers ready, which no run at
# the committed length reaches. The RTL files are those of the top's design
# file, in its order.
top_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/mdet.json"))["files"]))') \
  || { fail "designs/mdet.json: no file list"; top_files=""; }

for length in $TOP_LENGTHS; do
  [ -n "$top_files" ] || break
  dir=$BUILD/top_len$length
  prepare "$dir" "$length" || continue

  sources=()
  for pattern in $top_files; do
    sources+=("$dir"/$pattern)
  done

  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module mdet_tb --Mdir "$dir/obj" -o bench \
    "$dir/models/fakeram_256x128.v" "$dir/models/asap7_seq_l.v" "${sources[@]}" \
    tb/mdet_ref_pkg.sv tb/mdet_tb.sv > "$dir/build.log" 2>&1 \
    || { fail "top at LIST_LEN $length: build, see $dir/build.log"; continue; }

  for run in $TOP_RUNS; do
    run_bench "$dir" "top LIST_LEN $length" "$run"
  done
done

if [ $failures -ne 0 ]; then
  echo "$failures failures"
  exit 1
fi
echo "all lengths passed"
