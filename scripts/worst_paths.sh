#!/usr/bin/env bash
# =============================================================================
# worst_paths.sh : worst setup and hold paths of a routed slice
# =============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build_dir=${BUILD_DIR:-build/cdeq_slice}
grade_sdc=${GRADE_SDC:-}
modes="func shift"
endpoints=1
out_dir=""
threads=${NUM_THREADS:-4}
time_limit=${CHECK_TIMEOUT:-1800}

fail() {
  echo "worst_paths: FAIL ($*)"
  exit 1
}

usage() {
  echo "usage: scripts/worst_paths.sh [BUILD_DIR] --grade FILE [--modes LIST] [--endpoints N] [--out DIR]"
  echo "                               [--threads N]"
  echo "  BUILD_DIR    slice build holding final.odb and final.spef (default $build_dir)"
  echo "  --grade      speed grade file read ahead of the constraints (default GRADE_SDC, required)"
  echo "  --modes      modes to report (default \"$modes\")"
  echo "  --endpoints  worst distinct endpoints a check (default $endpoints)"
  echo "  --out        folder for paths, reports and logs (default BUILD_DIR/checks/worst_paths)"
}

while [ $# -gt 0 ]; do
  case $1 in
    --grade)     grade_sdc=${2:-}; shift ;;
    --modes)     modes=${2:-}; shift ;;
    --endpoints) endpoints=${2:-}; shift ;;
    --out)       out_dir=${2:-}; shift ;;
    --threads)   threads=${2:-}; shift ;;
    --help)      usage; exit 0 ;;
    -*)          usage; fail "unknown argument $1" ;;
    *)           build_dir=$1 ;;
  esac
  shift
done
[[ $threads =~ ^[0-9]+$ ]] || fail "--threads needs a number"
[[ $endpoints =~ ^[1-9][0-9]*$ ]] || fail "--endpoints needs a positive number"
[ -n "$modes" ] || fail "no modes given"
[ -n "$grade_sdc" ] || fail "no speed grade, give --grade or GRADE_SDC"

cd "$root"
[ -n "$out_dir" ] || out_dir=$build_dir/checks/worst_paths

# Tools and inputs
for tool in openroad timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$build_dir/final.odb" "$build_dir/final.spef" "$grade_sdc" flow/common.tcl; do
  [ -f "$file" ] || fail "missing $file"
done
for mode in $modes; do
  [ -f "constraints/cdeq_slice_$mode.sdc" ] || fail "missing constraints/cdeq_slice_$mode.sdc"
done
mkdir -p "$out_dir" || fail "cannot create $out_dir"
summary=$out_dir/worst_paths.txt
rm -f "$summary"

# One session a mode and corner, setup at SS and hold at FF
found=""
for mode in $modes; do
  for pair in setup:SS hold:FF; do
    check=${pair%:*}
    corner=${pair#*:}
    name=${mode}_${check}_$corner
    log=$out_dir/$name.log
    rm -f "$out_dir/$name.txt" "$out_dir/$name.rpt"
    DESIGN=cdeq_slice BUILD_DIR=$build_dir CORNERS=$corner FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
      GRADE_SDC=$grade_sdc WORST_DB=$build_dir/final.odb WORST_SPEF=$build_dir/final.spef \
      WORST_SDC=constraints/cdeq_slice_$mode.sdc WORST_MODE=$mode WORST_CHECK=$check \
      WORST_ENDPOINTS=$endpoints WORST_BLOCKS=$out_dir/$name.txt WORST_REPORT=$out_dir/$name.rpt \
      timeout $time_limit openroad -exit -no_init -threads "$threads" scripts/worst_paths.tcl \
      > "$log" 2>&1
    status=$?
    [ $status -eq 124 ] && fail "$mode $check $corner timed out after $time_limit s, see $log"
    result=$(grep "^worst_paths: $mode $check $corner \(found\|FAIL\) " "$log")
    [ -n "$result" ] || fail "$mode $check $corner ended without a result (exit $status), see $log"
    if [ $status -ne 0 ] || ! grep -q " found " <<< "$result"; then
      echo "$result"
      fail "$mode $check $corner (exit $status), see $log"
    fi
    if grep -q '^\[ERROR ' "$log"; then
      fail "$mode $check $corner: $(grep -m1 '^\[ERROR ' "$log"), see $log"
    fi
    for file in "$out_dir/$name.txt" "$out_dir/$name.rpt"; do
      [ -s "$file" ] || fail "$mode $check $corner wrote no $file, see $log"
    done
    tee -a "$summary" < "$out_dir/$name.txt"
    slack=$(sed -n '1s/.*slack \([-+][0-9.]*\) ps$/\1/p' "$out_dir/$name.txt")
    [ -n "$slack" ] || fail "no slack in the first line of $out_dir/$name.txt"
    found="$found${found:+, }$mode $check $corner $slack ps"
  done
done

echo "worst_paths: done ($(basename "$grade_sdc" .sdc), $found)" | tee -a "$summary"
exit 0
