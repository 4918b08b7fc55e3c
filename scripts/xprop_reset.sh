#!/usr/bin/env bash
# =============================================================================
# xprop_reset.sh    Four-state output check after reset
# =============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
time_limit=${XPROP_TIMEOUT:-900}
fault=0
cycles=2000
keep=0

fail() {
  echo "xprop_reset: FAIL ($*)"
  exit 1
}

usage() {
  echo "usage: scripts/xprop_reset.sh [--fault] [--cycles N] [--keep]"
  echo "  --fault   copy the RTL, drop the reg_rdata reset, and expect a FAIL"
  echo "  --cycles  clk cycles of traffic after reset (default 2000)"
  echo "  --keep    keep the work folder and its logs"
}

while [ $# -gt 0 ]; do
  case $1 in
    --fault)  fault=1 ;;
    --cycles) cycles=${2:-}; shift ;;
    --keep)   keep=1 ;;
    --help)   usage; exit 0 ;;
    *)        usage; fail "unknown argument $1" ;;
  esac
  shift
done
[[ $cycles =~ ^[0-9]+$ ]] || fail "--cycles needs a number"

# Tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Icarus 12 rejects the labelled immediate assertions of the RTL
iverilog_major=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
[ "${iverilog_major:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later needed, found '$(iverilog -V 2>&1 | head -1)'"

cd "$root"
design_json=${DESIGN_JSON:-designs/cdeq_slice.json}
bench=tb/xprop/cdeq_xprop_tb.sv
cell_models=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in $design_json $bench $cell_models models/fakeram7_64x256.sv models/fakeregfile_128x64.sv; do
  [ -f "$file" ] || fail "missing $file"
done

rtl_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $design_json) \
  || fail "cannot read the file list of $design_json"
[ -n "$rtl_files" ] || fail "no RTL files in $design_json"
for file in $rtl_files; do
  [ -f "$file" ] || fail "missing $file"
done

work=${XPROP_WORK:-$(mktemp -d "${TMPDIR:-/tmp}/xprop_reset.XXXXXX")}
mkdir -p "$work"
if [ $keep -eq 0 ] && [ -z "${XPROP_WORK:-}" ]; then
  trap 'rm -rf "$work"' EXIT
fi

# Fault copy
sources=()
for file in $rtl_files; do
  sources+=("$file")
done
if [ $fault -eq 1 ]; then
  mkdir -p "$work/rtl"
  sources=()
  for file in $rtl_files; do
    cp "$file" "$work/rtl/"
    sources+=("$work/rtl/$(basename "$file")")
  done
  sed -i -f tests/faults/xprop_reg_rdata_reset.sed "$work/rtl/cdeq_regport.sv"
  cmp -s rtl/cdeq_regport.sv "$work/rtl/cdeq_regport.sv" && fail "fault edit did not apply"
  echo "xprop_reset: fault run, reg_rdata reset removed in a copy of cdeq_regport.sv"
fi

# Compile
# The cell file supplies ICGx1_ASAP7_75t_R behind cdeq_clock_gate. Icarus
# reports its edge-sensitive ifnone paths as unsupported and ignores them.
iverilog -g2012 -o "$work/xprop.vvp" -s cdeq_xprop_tb \
  $bench "${sources[@]}" models/fakeram7_64x256.sv models/fakeregfile_128x64.sv $cell_models \
  > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -q ': error' "$work/compile.log"; then
  grep ': error' "$work/compile.log" | head -20
  fail "iverilog could not compile the bench, see $work/compile.log"
fi

# Simulate
timeout $time_limit vvp -n "$work/xprop.vvp" +cycles=$cycles > "$work/sim.log" 2>&1
status=$?
grep '^xprop:' "$work/sim.log"
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -ne 0 ] && fail "vvp exited with $status, see $work/sim.log"

result=$(grep -c '^XPROP RESULT PASS' "$work/sim.log")
if [ "$result" -eq 1 ] && ! grep -q '^xprop: FAIL' "$work/sim.log"; then
  echo "xprop_reset: PASS"
  exit 0
fi
grep -q '^XPROP RESULT' "$work/sim.log" || fail "no result line in $work/sim.log"
echo "xprop_reset: FAIL"
exit 1
