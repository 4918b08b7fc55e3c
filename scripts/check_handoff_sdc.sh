#!/usr/bin/env bash
# =============================================================================
# check_handoff_sdc.sh : hand-off constraints against the project's
# =============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build_dir=${BUILD_DIR:-build/cdeq_slice}
grade_sdc=${GRADE_SDC:-}
handoff_dir=""
modes="func shift"
corners="SS TT FF"
out_dir=""
threads=${NUM_THREADS:-4}
jobs=1
time_limit=${CHECK_TIMEOUT:-1800}

fail() {
  echo "check_handoff_sdc: FAIL ($*)"
  exit 1
}

usage() {
  echo "usage: scripts/check_handoff_sdc.sh [BUILD_DIR] --grade FILE [--handoff DIR] [--modes LIST]"
  echo "                                    [--corners LIST] [--out DIR] [--threads N] [--jobs N]"
  echo "  BUILD_DIR  slice build holding final.odb and final.spef (default $build_dir)"
  echo "  --grade    speed grade file, constraints/cdeq_grade_GRADE.sdc (default GRADE_SDC, required)"
  echo "  --handoff  folder with cdeq_slice_GRADE_MODE_CORNER.sdc (default BUILD_DIR/handoff)"
  echo "  --modes    modes to compare (default \"$modes\")"
  echo "  --corners  corners to compare (default \"$corners\")"
  echo "  --out      folder for tables and logs (default BUILD_DIR/checks/handoff_sdc)"
  echo "  --jobs     modes and corners compared at once, two sessions each (default $jobs)"
}

while [ $# -gt 0 ]; do
  case $1 in
    --grade)   grade_sdc=${2:-}; shift ;;
    --handoff) handoff_dir=${2:-}; shift ;;
    --modes)   modes=${2:-}; shift ;;
    --corners) corners=${2:-}; shift ;;
    --out)     out_dir=${2:-}; shift ;;
    --threads) threads=${2:-}; shift ;;
    --jobs)    jobs=${2:-}; shift ;;
    --help)    usage; exit 0 ;;
    -*)        usage; fail "unknown argument $1" ;;
    *)         build_dir=$1 ;;
  esac
  shift
done
[[ $threads =~ ^[0-9]+$ ]] || fail "--threads needs a number"
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "--jobs needs a number"
[ -n "$modes" ] || fail "no modes given"
[ -n "$corners" ] || fail "no corners given"
[ -n "$grade_sdc" ] || fail "no speed grade, give --grade or GRADE_SDC"
[[ $(basename "$grade_sdc") =~ ^cdeq_grade_([0-9]+)\.sdc$ ]] \
  || fail "$grade_sdc is not named cdeq_grade_GRADE.sdc"
grade=${BASH_REMATCH[1]}

cd "$root"
[ -n "$handoff_dir" ] || handoff_dir=$build_dir/handoff
[ -n "$out_dir" ] || out_dir=$build_dir/checks/handoff_sdc

# Tools and inputs
for tool in openroad timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in flow/common.tcl scripts/check_handoff_sdc.tcl "$grade_sdc" "$build_dir/final.odb" \
    "$build_dir/final.spef"; do
  [ -f "$file" ] || fail "missing $file"
done
for mode in $modes; do
  [ -f "constraints/cdeq_slice_$mode.sdc" ] || fail "missing constraints/cdeq_slice_$mode.sdc"
done
[ -d "$handoff_dir" ] || fail "missing $handoff_dir"
mkdir -p "$out_dir" || fail "cannot create $out_dir"

# Every SDC of the folder belongs to a grade, mode and corner that the
# project defines, so that judging each grade in turn judges them all
for sdc in "$handoff_dir"/*.sdc; do
  [ -e "$sdc" ] || continue
  name=$(basename "$sdc")
  if ! [[ $name =~ ^cdeq_slice_([0-9]+)_(func|shift)_(SS|TT|FF)\.sdc$ ]] \
      || [ ! -f "constraints/cdeq_grade_${BASH_REMATCH[1]}.sdc" ]; then
    fail "$sdc belongs to no grade, mode and corner of the project"
  fi
done

session() {
  local mode=$1 corner=$2 side=$3 sdc=$4 reference=$5
  DESIGN=cdeq_slice BUILD_DIR=$build_dir CORNERS=$corner FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    GRADE_SDC=$grade_sdc HANDOFF_CHECK_SIDE=$side HANDOFF_CHECK_MODE=$mode HANDOFF_CHECK_SDC=$sdc \
    HANDOFF_CHECK_TABLE=$out_dir/${side}_${mode}_$corner.txt HANDOFF_CHECK_REFERENCE=$reference \
    HANDOFF_CHECK_ROWS=${reference:+$out_dir/rows_${mode}_$corner.txt} \
    timeout $time_limit openroad -exit -no_init -threads "$threads" scripts/check_handoff_sdc.tcl \
    > "$out_dir/${side}_${mode}_$corner.log" 2>&1
}

# One mode and corner: the project's SDC first, then the hand-off SDC
# compared with it. The result file holds exactly one PASS or FAIL line.
compare() {
  local mode=$1 corner=$2
  local sdc=$handoff_dir/cdeq_slice_${grade}_${mode}_$corner.sdc
  local result=$out_dir/result_${mode}_$corner.txt
  local log=$out_dir/handoff_${mode}_$corner.log
  rm -f "$result" "$out_dir"/*_${mode}_$corner.txt
  if [ ! -r "$sdc" ]; then
    echo "check_handoff_sdc: $mode $corner FAIL (missing or unreadable $sdc)" > "$result"
    return
  fi
  local outside
  outside=$(grep -v '^[[:space:]]*#' "$sdc" \
    | grep -m 1 -E '\$|\{\*\}|\[expr|at_mean_arrival|reference_pin|^[[:space:]]*(source|proc|set|if|foreach)[[:space:]]')
  if [ -n "$outside" ]; then
    echo "check_handoff_sdc: $mode $corner FAIL ($sdc is not self-contained: $outside)" > "$result"
    return
  fi

  session $mode $corner project "constraints/cdeq_slice_$mode.sdc" ""
  local status=$?
  if [ $status -ne 0 ] || [ ! -s "$out_dir/project_${mode}_$corner.txt" ]; then
    local reason="project session wrote no table"
    [ $status -eq 124 ] && reason="project session timed out after $time_limit s"
    echo "check_handoff_sdc: $mode $corner FAIL ($reason, see $out_dir/project_${mode}_$corner.log)" > "$result"
    return
  fi

  session $mode $corner handoff "$sdc" "$out_dir/project_${mode}_$corner.txt"
  status=$?
  grep "^check_handoff_sdc: $mode $corner \(PASS\|FAIL\) " "$log" > "$result"
  if [ $status -eq 124 ]; then
    echo "check_handoff_sdc: $mode $corner FAIL (hand-off session timed out after $time_limit s, see $log)" > "$result"
  elif [ "$(wc -l < "$result")" -ne 1 ]; then
    echo "check_handoff_sdc: $mode $corner FAIL (hand-off session ended without one result, see $log)" > "$result"
  elif [ $status -ne 0 ] && grep -q ' PASS ' "$result"; then
    echo "check_handoff_sdc: $mode $corner FAIL (hand-off session exited with $status, see $log)" > "$result"
  fi
}

for mode in $modes; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    compare $mode $corner &
  done
done
wait

# Table and verdict
table=$out_dir/handoff_sdc.txt
{
  printf "%-5s %-6s %-5s %-6s %-6s %10s %10s %10s  %s\n" mode corner group side check \
    project hand-off difference "worst port (project)"
  for mode in $modes; do
    for corner in $corners; do
      [ -s "$out_dir/rows_${mode}_$corner.txt" ] && cat "$out_dir/rows_${mode}_$corner.txt"
    done
  done
} > "$table"
cat "$table"

passed=0
slacks=0
failed=""
for mode in $modes; do
  for corner in $corners; do
    result=$out_dir/result_${mode}_$corner.txt
    if [ ! -s "$result" ]; then
      line="check_handoff_sdc: $mode $corner FAIL (no result)"
    else
      line=$(cat "$result")
    fi
    echo "$line"
    if [[ $line =~ ^check_handoff_sdc:\ $mode\ $corner\ PASS\ \(([0-9]+)\  ]]; then
      passed=$((passed + 1))
      slacks=$((slacks + BASH_REMATCH[1]))
    else
      failed="$failed${failed:+; }$mode $corner: ${line#check_handoff_sdc: $mode $corner FAIL (}"
      failed=${failed%)}
    fi
  done
done

if [ -z "$failed" ]; then
  echo "check_handoff_sdc: PASS ($slacks group slacks of the hand-off SDC within 1 ps of the project SDC," \
    "grade $grade, modes $modes at $corners)"
  exit 0
fi
echo "check_handoff_sdc: FAIL (grade $grade: $failed)"
exit 1
