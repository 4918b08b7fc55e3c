#!/usr/bin/env bash
# =============================================================================
# pair_flat_timing.sh : flat timing of the test top, by mode and corner
# =============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
pair_dir=${PAIR_BUILD_DIR:-build/cdeq_pair}
slice_dir=${PAIR_SLICE:-build/cdeq_slice/handoff}
grade_sdc=${GRADE_SDC:-}
modes="func shift"
corners="SS FF"
out_dir=""
threads=${NUM_THREADS:-4}
time_limit=${CHECK_TIMEOUT:-1800}
fault=""

fail() {
  echo "pair_flat_timing: FAIL ($*)"
  exit 1
}

usage() {
  echo "usage: scripts/pair_flat_timing.sh --grade FILE [--pair DIR] [--slice DIR] [--modes LIST]"
  echo "                                   [--corners LIST] [--out DIR] [--threads N] [--fault seam]"
  echo "  --grade    speed grade file read ahead of the constraints (default GRADE_SDC, required)"
  echo "  --pair     pair build with final.v or 1_synth.v (default $pair_dir)"
  echo "  --slice    slice hand-off with cdeq_slice.v and cdeq_slice.spef (default $slice_dir)"
  echo "  --modes    modes to time (default \"$modes\")"
  echo "  --corners  SS for setup, FF for hold (default \"$corners\")"
  echo "  --out      folder for reports and logs (default PAIR/checks)"
  echo "  --fault    seam: add 1.5 ns on the southbound seam nets and expect a FAIL"
}

while [ $# -gt 0 ]; do
  case $1 in
    --grade)   grade_sdc=${2:-}; shift ;;
    --pair)    pair_dir=${2:-}; shift ;;
    --slice)   slice_dir=${2:-}; shift ;;
    --modes)   modes=${2:-}; shift ;;
    --corners) corners=${2:-}; shift ;;
    --out)     out_dir=${2:-}; shift ;;
    --threads) threads=${2:-}; shift ;;
    --fault)   fault=${2:-}; shift ;;
    --help)    usage; exit 0 ;;
    *)         usage; fail "unknown argument $1" ;;
  esac
  shift
done
case $fault in
  ""|seam) ;;
  *) fail "unknown fault '$fault'" ;;
esac
[[ $threads =~ ^[0-9]+$ ]] || fail "--threads needs a number"
[ -n "$modes" ] && [ -n "$corners" ] || fail "no modes or corners given"
[ -n "$grade_sdc" ] || fail "no speed grade, give --grade or GRADE_SDC"

cd "$root"
[ -n "$out_dir" ] || out_dir=$pair_dir/checks

# Tools and inputs
for tool in sta timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
# The pair's parasitics belong to its final netlist, so the synthesized
# netlist is timed without them.
pair_spef=""
if [ -f "$pair_dir/final.v" ]; then
  pair_netlist=$pair_dir/final.v
  [ -f "$pair_dir/final.spef" ] || fail "missing $pair_dir/final.spef beside final.v"
  pair_spef=$pair_dir/final.spef
elif [ -f "$pair_dir/1_synth.v" ]; then
  pair_netlist=$pair_dir/1_synth.v
else
  fail "missing $pair_dir/final.v and $pair_dir/1_synth.v"
fi
for file in flow/common.tcl "$grade_sdc" "$slice_dir/cdeq_slice.v" "$slice_dir/cdeq_slice.spef"; do
  [ -f "$file" ] || fail "missing $file"
done
for mode in $modes; do
  [ -f "constraints/cdeq_pair_$mode.sdc" ] || fail "missing constraints/cdeq_pair_$mode.sdc"
done
mkdir -p "$out_dir" || fail "cannot create $out_dir"
echo "pair_flat_timing: pair $pair_netlist, parasitics ${pair_spef:-none}, slices $slice_dir/cdeq_slice.v"
echo "pair_flat_timing: grade $grade_sdc"

# One session a mode and corner
passed=""
failed=""
for mode in $modes; do
  for corner in $corners; do
    log=$out_dir/pair_flat_${mode}_$corner${fault:+_fault}.log
    DESIGN=cdeq_pair BUILD_DIR=$pair_dir CORNERS=$corner FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
      GRADE_SDC=$grade_sdc PAIR_NETLIST=$pair_netlist PAIR_SPEF=$pair_spef \
      SLICE_NETLIST=$slice_dir/cdeq_slice.v SLICE_SPEF=$slice_dir/cdeq_slice.spef \
      PAIR_SDC=constraints/cdeq_pair_$mode.sdc PAIR_MODE=$mode \
      PAIR_WORK=$out_dir PAIR_FAULT=$fault \
      timeout $time_limit sta -no_init -no_splash -threads "$threads" -exit scripts/pair_flat_timing.tcl \
      > "$log" 2>&1
    status=$?
    grep '^pair_flat_timing:' "$log"
    if [ $status -eq 0 ] && grep -q "^pair_flat_timing: $mode $corner PASS " "$log"; then
      passed="$passed $mode/$corner"
      continue
    fi
    if [ $status -eq 124 ]; then
      echo "pair_flat_timing: $mode $corner FAIL (timed out after $time_limit s, see $log)"
    elif ! grep -q "^pair_flat_timing: $mode $corner \(PASS\|FAIL\) " "$log"; then
      echo "pair_flat_timing: $mode $corner FAIL (sta ended without a result, exit $status, see $log)"
    fi
    failed="$failed $mode/$corner"
  done
done

grade=$(basename "$grade_sdc" .sdc)
if [ -z "$failed" ]; then
  echo "pair_flat_timing: PASS (setup at SS and hold at FF met in$passed, $grade)"
  exit 0
fi
echo "pair_flat_timing: FAIL ($grade, failing:$failed${passed:+, passing:$passed})"
exit 1
