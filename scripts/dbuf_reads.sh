#!/usr/bin/env bash
# =============================================================================
# dbuf_reads.sh    Delay buffer read enables during slice bench runs
# =============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
build_dir=${BUILD_DIR:-build/cdeq_slice}
out_dir=""
tests="workload delay_change correlator"
threads=3
build_limit=${DBUF_BUILD_TIMEOUT:-900}
fault=0

fail() {
  echo "dbuf_reads: FAIL ($*)"
  exit 1
}

usage() {
  echo "usage: scripts/dbuf_reads.sh [--out DIR] [--tests 'A B'] [--threads N] [--fault]"
  echo "  --out      work folder (default BUILD_DIR/checks/dbuf_reads, BUILD_DIR=$build_dir)"
  echo "  --tests    bench runs, each a +test= value (default '$tests')"
  echo "  --threads  build jobs (default $threads)"
  echo "  --fault    stick the bank 3 read select at 1 in a copy of the RTL and expect a FAIL"
}

while [ $# -gt 0 ]; do
  case $1 in
    --out)     out_dir=${2:-}; shift ;;
    --tests)   tests=${2:-}; shift ;;
    --threads) threads=${2:-}; shift ;;
    --fault)   fault=1 ;;
    --help)    usage; exit 0 ;;
    *)         usage; fail "unknown argument $1" ;;
  esac
  shift
done
[[ $threads =~ ^[1-9][0-9]*$ ]] || fail "--threads needs a number"
[ -n "$tests" ] || fail "no bench runs given"

cd "$root"
[ -n "$out_dir" ] || out_dir=$build_dir/checks/dbuf_reads

# Tools and inputs
for tool in verilator make python3 timeout sed cmp; do
  command -v $tool > /dev/null || fail "$tool not found"
done

design_json=${DESIGN_JSON:-designs/cdeq_slice.json}
signoff_toml=${SIGNOFF_TOML:-signoff/cdeq_slice.toml}
checker=tb/dbuf_read_check.sv
cell_models=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in $design_json $signoff_toml $checker $cell_models rtl/cdeq_delay_buffer.sv \
    tests/faults/dbuf_bank3_read_select.sed; do
  [ -f "$file" ] || fail "missing $file"
done

# Design, bench and macro model files as sign-off reads them
settings=$(python3 - "$design_json" "$signoff_toml" << 'EOF'
import json, sys, tomllib
design = json.load(open(sys.argv[1]))
signoff = tomllib.load(open(sys.argv[2], "rb"))
bench = design["bench"]
models = [model for macro in signoff["macro"] for model in macro["model"]]
print("rtl", *design["files"])
print("bench", *bench["files"])
print("models", *models)
print("top", bench["top"])
print("timescale", bench["timescale"])
print("seconds", bench["seconds"])
print("plusargs", *bench["plusargs"])
EOF
) || fail "cannot read $design_json and $signoff_toml"
setting() {
  echo "$settings" | sed -n "s/^$1 //p"
}
rtl_files=$(setting rtl)
bench_files=$(setting bench)
model_files=$(setting models)
bench_top=$(setting top)
timescale=$(setting timescale)
run_limit=$(setting seconds)
plusargs=$(setting plusargs)
[ -n "$rtl_files" ] && [ -n "$bench_files" ] && [ -n "$model_files" ] && [ -n "$bench_top" ] \
  && [ -n "$timescale" ] || fail "incomplete bench settings in $design_json"
[[ $run_limit =~ ^[0-9]+$ ]] || fail "no run time limit in $design_json"
for file in $rtl_files $bench_files $model_files; do
  [ -f "$file" ] || fail "missing $file"
done
for test in $tests; do
  [[ " $plusargs " == *" +test=$test "* ]] || fail "$design_json lists no run +test=$test"
done

mode=$([ $fault -eq 1 ] && echo fault || echo pass)
work=$out_dir/$mode
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# Fault copy
if [ $fault -eq 1 ]; then
  mkdir -p "$work/rtl"
  cp $rtl_files "$work/rtl/" || fail "cannot copy the RTL to $work/rtl"
  rtl_files=$(for file in $rtl_files; do echo "$work/rtl/$(basename "$file")"; done)
  buffer=$work/rtl/cdeq_delay_buffer.sv
  sed -i -f tests/faults/dbuf_bank3_read_select.sed "$buffer"
  cmp -s rtl/cdeq_delay_buffer.sv "$buffer" && fail "fault edit did not apply to $buffer"
  [ "$(grep -c 'assign read_select = (bank == 3) | (read_enable' "$buffer")" -eq 1 ] \
    || fail "fault edit gave an unexpected result in $buffer"
  echo "dbuf_reads: fault run, bank 3 read select stuck at 1 in $buffer"
fi

# Build
# The clock gate wrapper needs ICGx1_ASAP7_75t_R, taken here from the kit's
# Verilog model. The flags follow sign-off's bench build, except that the
# C++ is compiled without optimization: with the bench of release 1.2 one
# generated file holds 12 MB, which gcc -O1 did not compile within 15
# minutes and -O0 compiles in 75 s (sign-off compiles that file at -O0 too).
rm -rf "$work/obj"
timeout $build_limit verilator --timing --timescale $timescale -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
  -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe --prefix Vbench \
  --top-module $bench_top -o bench --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -Itb -Irtl \
  $model_files $cell_models $rtl_files $bench_files $checker > "$work/verilate.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "Verilator timed out after $build_limit s, see $work/verilate.log"
[ $status -eq 0 ] || fail "Verilator failed with $status, see $work/verilate.log"

timeout $build_limit make -s -C "$work/obj" -f Vbench.mk -j $threads OPT_FAST=-O0 OPT_GLOBAL=-O0 \
  OBJCACHE= > "$work/make.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "C++ build timed out after $build_limit s, see $work/make.log"
[ $status -eq 0 ] && [ -x "$work/obj/bench" ] || fail "C++ build failed with $status, see $work/make.log"
echo "dbuf_reads: bench built in $work with $(verilator --version | head -1)"

# Bench runs
passed=0
count=0
for test in $tests; do
  count=$((count + 1))
  log=$work/run.test=$test.log
  timeout $run_limit "$work/obj/bench" +verilator+seed+1 +test=$test +period_ns=1 > "$log" 2>&1
  status=$?
  bench_line=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
  check_line=$(grep -E '^DBUF_CHECK (PASS|FAIL) ' "$log" | sed 's/ (.*)$//')
  grep '^DBUF_CHECK violation' "$log" | head -3 | sed "s/^/dbuf_reads: $test: /"
  echo "dbuf_reads: $test: ${bench_line:-no BENCH line}, ${check_line:-no DBUF_CHECK line}"

  if [ $status -eq 124 ]; then
    echo "dbuf_reads: $test: timed out after $run_limit s, see $log"
  elif [ -z "$bench_line" ] || [ -z "$check_line" ]; then
    echo "dbuf_reads: $test: result line missing (exit $status), see $log"
  elif [ "$bench_line" = "BENCH PASS" ] && ! grep -q '^DBUF_CHECK FAIL' "$log"; then
    if [ $status -eq 0 ]; then
      passed=$((passed + 1))
    else
      echo "dbuf_reads: $test: bench exited with $status after its result, see $log"
    fi
  fi
done

# Result
if [ $passed -eq $count ]; then
  echo "dbuf_reads: PASS ($passed of $count runs)"
  exit 0
fi
echo "dbuf_reads: FAIL ($passed of $count runs pass)"
exit 1
