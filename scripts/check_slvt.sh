#!/usr/bin/env bash
# =============================================================================
# check_slvt.sh : SLVT share of a routed slice
# =============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build_dir=${BUILD_DIR:-build/cdeq_slice}
out_dir=""
threads=${NUM_THREADS:-4}
time_limit=${CHECK_TIMEOUT:-900}
fault=0

fail() {
  echo "check_slvt: FAIL ($*)"
  exit 1
}

usage() {
  echo "usage: scripts/check_slvt.sh [BUILD_DIR] [--out DIR] [--threads N] [--fault]"
  echo "  BUILD_DIR  slice build holding final.odb (default $build_dir)"
  echo "  --out      folder for the log (default BUILD_DIR/checks)"
  echo "  --fault    swap every other RVT and LVT cell to SLVT and expect a FAIL"
}

while [ $# -gt 0 ]; do
  case $1 in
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

cd "$root"
[ -n "$out_dir" ] || out_dir=$build_dir/checks
database=$build_dir/final.odb

# Tools and inputs
for tool in openroad timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$database" ] || fail "missing $database"
mkdir -p "$out_dir" || fail "cannot create $out_dir"
log=$out_dir/check_slvt$([ $fault -eq 1 ] && echo _fault).log

# Count
SLVT_DB=$database SLVT_FAULT=$fault timeout $time_limit \
  openroad -exit -no_init -threads "$threads" scripts/check_slvt.tcl > "$log" 2>&1
status=$?
grep '^check_slvt:' "$log"
[ $status -eq 124 ] && fail "openroad timed out after $time_limit s, see $log"
summary=$(grep -c '^check_slvt: \(PASS\|FAIL\) ' "$log")
[ "$summary" -eq 1 ] || fail "no result line from openroad (exit $status), see $log"
grep -q '^check_slvt: FAIL ' "$log" && exit 1
[ $status -eq 0 ] || fail "openroad exited with $status after its result, see $log"
exit 0
