#!/usr/bin/env bash
# =============================================================================
# check_insertion.sh : clock insertion delay of a routed slice
# =============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build_dir=${BUILD_DIR:-build/cdeq_slice}
grade_sdc=${GRADE_SDC:-}
sdc=constraints/cdeq_slice_func.sdc
out_dir=""
threads=${NUM_THREADS:-4}
time_limit=${CHECK_TIMEOUT:-1800}
fault=0

fail() {
  echo "check_insertion: FAIL ($*)"
  exit 1
}

usage() {
  echo "usage: scripts/check_insertion.sh [BUILD_DIR] --grade FILE [--sdc FILE] [--out DIR] [--threads N]"
  echo "                                    [--fault]"
  echo "  BUILD_DIR  slice build holding final.odb and final.spef (default $build_dir)"
  echo "  --grade    speed grade file read ahead of the constraints (default GRADE_SDC, required)"
  echo "  --sdc      functional constraints (default $sdc)"
  echo "  --out      folder for the log (default BUILD_DIR/checks)"
  echo "  --fault    add 250 ps to the clock root cell and expect a FAIL"
}

while [ $# -gt 0 ]; do
  case $1 in
    --grade)   grade_sdc=${2:-}; shift ;;
    --sdc)     sdc=${2:-}; shift ;;
    --out)     out_dir=${2:-}; shift ;;
    --threads) threads=${2:-}; shift ;;
    --fault)   fault=1 ;;
    --help)    usage; exit 0 ;;
    -*)        usage; fail "unknown argument $1" ;;
    *)         build_dir=$1 ;;
  esac
  shift
done
[[ $threads =~ ^[0-9]+$ ]] || fail "--threads needs a number"
[ -n "$grade_sdc" ] || fail "no speed grade, give --grade or GRADE_SDC"

cd "$root"
[ -n "$out_dir" ] || out_dir=$build_dir/checks

# Tools and inputs
for tool in openroad timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$build_dir/final.odb" "$build_dir/final.spef" "$grade_sdc" "$sdc" flow/common.tcl; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out_dir" || fail "cannot create $out_dir"
log=$out_dir/check_insertion$([ $fault -eq 1 ] && echo _fault).log

# Measure at SS
DESIGN=cdeq_slice BUILD_DIR=$build_dir CORNERS=SS FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
  GRADE_SDC=$grade_sdc INSERTION_DB=$build_dir/final.odb INSERTION_SPEF=$build_dir/final.spef \
  INSERTION_SDC=$sdc INSERTION_FAULT=$fault timeout $time_limit \
  openroad -exit -no_init -threads "$threads" scripts/check_insertion.tcl > "$log" 2>&1
status=$?
grep '^check_insertion:' "$log"
[ $status -eq 124 ] && fail "openroad timed out after $time_limit s, see $log"
summary=$(grep -c '^check_insertion: \(PASS\|FAIL\) ' "$log")
[ "$summary" -eq 1 ] || fail "no result line from openroad (exit $status), see $log"
grep -q '^check_insertion: FAIL ' "$log" && exit 1
[ $status -eq 0 ] || fail "openroad exited with $status after its result, see $log"
exit 0
