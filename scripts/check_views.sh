#!/usr/bin/env bash
# =============================================================================
# check_views.sh : Liberty views against the extracted slice
# =============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build_dir=${BUILD_DIR:-build/cdeq_slice}
grade_sdc=${GRADE_SDC:-}
corners="SS TT FF"
out_dir=""
threads=${NUM_THREADS:-4}
time_limit=${CHECK_TIMEOUT:-1800}

fail() {
  echo "check_views: FAIL ($*)"
  exit 1
}

usage() {
  echo "usage: scripts/check_views.sh [BUILD_DIR] --grade FILE [--corners LIST] [--out DIR] [--threads N]"
  echo "                              [--self | --fault]"
  echo "  BUILD_DIR  slice build holding views/ (default $build_dir)"
  echo "  --grade    speed grade file read ahead of the constraints (default GRADE_SDC, required)"
  echo "  --corners  corners to compare (default \"$corners\")"
  echo "  --out      folder for tables and logs (default BUILD_DIR/checks/views)"
  echo "  --self     compare each model with itself, which must pass"
  echo "  --fault    compare each model with a copy that has one setup arc 25 ps"
  echo "             higher, which must fail"
}

mode=netlist
while [ $# -gt 0 ]; do
  case $1 in
    --grade)   grade_sdc=${2:-}; shift ;;
    --corners) corners=${2:-}; shift ;;
    --out)     out_dir=${2:-}; shift ;;
    --threads) threads=${2:-}; shift ;;
    --self)    mode=self ;;
    --fault)   mode=fault ;;
    --help)    usage; exit 0 ;;
    -*)        usage; fail "unknown argument $1" ;;
    *)         build_dir=$1 ;;
  esac
  shift
done
[[ $threads =~ ^[0-9]+$ ]] || fail "--threads needs a number"
[ -n "$corners" ] || fail "no corners given"
[ -n "$grade_sdc" ] || fail "no speed grade, give --grade or GRADE_SDC"

cd "$root"
[ -n "$out_dir" ] || out_dir=$build_dir/checks/views
views_dir=$build_dir/views
mode_sdc=${VIEWS_SDC:-constraints/cdeq_slice_func.sdc}

# Tools and inputs
for tool in openroad timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in flow/common.tcl $views_dir/cdeq_slice.v $views_dir/cdeq_slice.spef \
    "$grade_sdc" $mode_sdc $views_dir/cdeq_slice.lef; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out_dir" || fail "cannot create $out_dir"

# One session a side and corner, the reference first and then the model
# compared with it. The self and fault runs take the model as reference.
run() {
  local corner=$1 side=$2 table=$3 reference=$4 fault=$5
  local log=$out_dir/${table%.txt}.log
  rm -f "$out_dir/$table"
  DESIGN=cdeq_slice BUILD_DIR=$build_dir CORNERS=$corner FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    GRADE_SDC=$grade_sdc VIEWS_DIR=$views_dir VIEWS_SDC=$mode_sdc VIEWS_WORK=$out_dir \
    VIEWS_SIDE=$side VIEWS_TABLE=$out_dir/$table \
    VIEWS_REFERENCE=${reference:+$out_dir/$reference} VIEWS_FAULT=$fault \
    timeout $time_limit openroad -exit -no_init -threads "$threads" scripts/check_views.tcl > "$log" 2>&1
  local status=$?
  grep '^check_views:' "$log"
  if [ $status -eq 124 ]; then
    echo "check_views: $corner FAIL ($side session timed out after $time_limit s, see $log)"
  elif [ -z "$reference" ] && { [ $status -ne 0 ] || [ ! -s "$out_dir/$table" ]; }; then
    echo "check_views: $corner FAIL ($side session wrote no table, see $log)"
    status=1
  elif [ -n "$reference" ] && ! grep -q "^check_views: $corner \(PASS\|FAIL\) " "$log"; then
    echo "check_views: $corner FAIL ($side session ended without a result, see $log)"
    status=1
  elif [ -n "$reference" ] && [ $status -eq 0 ] && ! grep -q "^check_views: $corner PASS " "$log"; then
    status=1
  fi
  return $status
}

passed=""
failed=""
for corner in $corners; do
  missing=""
  for model in cdeq_slice_$corner.lib cdeq_slice_${corner}_early.lib; do
    [ -f "$views_dir/$model" ] || missing="$missing $views_dir/$model"
  done
  if [ -n "$missing" ]; then
    echo "check_views: $corner FAIL (missing$missing)"
    failed="$failed $corner"
    continue
  fi
  case $mode in
    netlist)
      run $corner netlist netlist_$corner.txt "" 0 \
        && run $corner model model_$corner.txt netlist_$corner.txt 0 ;;
    self)
      run $corner model model_$corner.txt "" 0 \
        && run $corner model self_$corner.txt model_$corner.txt 0 ;;
    fault)
      run $corner model model_$corner.txt "" 0 \
        && run $corner model fault_$corner.txt model_$corner.txt 1 ;;
  esac
  if [ $? -eq 0 ]; then
    passed="$passed $corner"
  else
    failed="$failed $corner"
  fi
done

against=$([ $mode = netlist ] && echo "the extracted netlist" || echo "the model itself")
grade=$(basename "$grade_sdc" .sdc)
if [ -z "$failed" ]; then
  echo "check_views: PASS (port arcs within 10 ps of $against at$passed, $grade)"
  exit 0
fi
echo "check_views: FAIL (against $against, $grade, corners failing:$failed${passed:+, passing:$passed})"
exit 1
