#!/usr/bin/env bash
# =============================================================================
# check_spares.sh : spare cell clusters of a routed slice
# =============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build_dir=${BUILD_DIR:-build/cdeq_slice}
out_dir=""
threads=${NUM_THREADS:-4}
time_limit=${CHECK_TIMEOUT:-900}
fault=""

fail() {
  echo "check_spares: FAIL ($*)"
  exit 1
}

usage() {
  echo "usage: scripts/check_spares.sh [BUILD_DIR] [--out DIR] [--threads N] [--fault cluster|float]"
  echo "  BUILD_DIR  slice build holding 5_spares.odb and final.odb (default $build_dir)"
  echo "  --out      folder for the logs (default BUILD_DIR/checks)"
  echo "  --fault    cluster: delete spare_01, float: open one input of spare_01,"
  echo "             in a copy of final.odb, and expect a FAIL"
}

while [ $# -gt 0 ]; do
  case $1 in
    --out)     out_dir=${2:-}; shift ;;
    --threads) threads=${2:-}; shift ;;
    --fault)   fault=${2:-}; shift ;;
    --help)    usage; exit 0 ;;
    -*)        usage; fail "unknown argument $1" ;;
    *)         build_dir=$1 ;;
  esac
  shift
done
[[ $threads =~ ^[0-9]+$ ]] || fail "--threads needs a number"
case $fault in
  ""|cluster|float) ;;
  *) fail "unknown fault '$fault'" ;;
esac

cd "$root"
[ -n "$out_dir" ] || out_dir=$build_dir/checks
placed=$build_dir/5_spares.odb
database=$build_dir/final.odb
# An ECO's build lists the spares that it used
used=""
[ -f "$build_dir/12_patch_map.txt" ] && used=$build_dir/12_patch_map.txt

# Tools and inputs
for tool in openroad timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$placed" ] || fail "missing $placed"
[ -f "$database" ] || fail "missing $database"
mkdir -p "$out_dir" || fail "cannot create $out_dir"
tag=${fault:+_fault_$fault}
list=$out_dir/spares_placed.txt

# run MODE DATABASE LOG
run() {
  SPARES_MODE=$1 SPARES_DB=$2 SPARES_PLACEMENT=$list SPARES_USED=$used timeout $time_limit \
    openroad -exit -no_init -threads "$threads" scripts/check_spares.tcl > "$3" 2>&1
  local status=$?
  [ $status -eq 124 ] && fail "openroad timed out after $time_limit s, see $3"
  [ "$(grep -c '^check_spares: \(PASS\|FAIL\) ' "$3")" -eq 1 ] \
    || fail "no result line from openroad (exit $status), see $3"
  return $status
}

# Spares as inserted after global placement
rm -f "$list"
run list "$placed" "$out_dir/check_spares_list.log" \
  || fail "cannot list the spares of $placed, see $out_dir/check_spares_list.log"

# Fault copy
if [ -n "$fault" ]; then
  copy=$out_dir/final_fault_$fault.odb
  script=tests/faults/spare_cluster_deleted.tcl
  [ "$fault" = float ] && script=tests/faults/spare_input_floated.tcl
  cp "$database" "$copy" || fail "cannot copy $database"
  tests/faults/plant_odb.sh "$copy" "$script" || fail "fault $fault not planted"
  database=$copy
fi

# Check
log=$out_dir/check_spares$tag.log
run check "$database" "$log"
status=$?
grep '^miss:' "$log" | head -5
grep '^check_spares:' "$log"
grep -q '^check_spares: FAIL ' "$log" && exit 1
[ $status -eq 0 ] || fail "openroad exited with $status after its result, see $log"
exit 0
