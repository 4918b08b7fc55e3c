#!/usr/bin/env bash
# =============================================================================
# timing.sh : extracted timing at every corner and mode
# =============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=build/cdeq_slice/final.odb
spef=""
spef_dir=""
out_dir=""
corners="SS TT FF"
modes="func shift"
jobs=3
threads=2
time_limit=${CHECK_TIMEOUT:-1800}

fail() {
  echo "timing: FAIL ($*)"
  exit 1
}

usage() {
  echo "usage: eco/timing.sh [--db FILE] [--spef FILE | --spef-dir DIR] [--out DIR]"
  echo "                     [--corners LIST] [--modes LIST] [--jobs N] [--threads N]"
  echo "  --db        routed database (default $database)"
  echo "  --spef      parasitics for every corner"
  echo "  --spef-dir  folder holding CORNER.spef, as sign-off writes them"
  echo "              (with neither, the database is extracted first)"
  echo "  --out       folder for reports and logs (default DB's folder/timing)"
  echo "  --corners   default \"$corners\""
  echo "  --modes     default \"$modes\""
  echo "  --jobs      sessions at a time (default $jobs)"
  echo "  --threads   threads a session (default $threads)"
}

while [ $# -gt 0 ]; do
  case $1 in
    --db)       database=${2:-}; shift ;;
    --spef)     spef=${2:-}; shift ;;
    --spef-dir) spef_dir=${2:-}; shift ;;
    --out)      out_dir=${2:-}; shift ;;
    --corners)  corners=${2:-}; shift ;;
    --modes)    modes=${2:-}; shift ;;
    --jobs)     jobs=${2:-}; shift ;;
    --threads)  threads=${2:-}; shift ;;
    --help)     usage; exit 0 ;;
    *)          usage; fail "unknown argument $1" ;;
  esac
  shift
done
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "--jobs needs a positive number"
[[ $threads =~ ^[1-9][0-9]*$ ]] || fail "--threads needs a positive number"
[ -n "$corners" ] && [ -n "$modes" ] || fail "no corners or no modes given"
[ -z "$spef" ] || [ -z "$spef_dir" ] || fail "give --spef or --spef-dir, not both"

cd "$root"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
for tool in openroad timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$database" ] || fail "missing $database"
database=$(realpath "$database")
[ -n "$out_dir" ] || out_dir=$(dirname "$database")/timing
mkdir -p "$out_dir" || fail "cannot create $out_dir"
out_dir=$(realpath "$out_dir")
for mode in $modes; do
  [ -f "constraints/cdeq_slice_$mode.sdc" ] || fail "missing constraints/cdeq_slice_$mode.sdc"
done

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
# The flow's extraction stage sets the same via resistances as sign-off.
if [ -z "$spef" ] && [ -z "$spef_dir" ]; then
  spef=$out_dir/$(basename "$database" .odb).spef
  echo "timing: extracting $database"
  start=$SECONDS
  DESIGN=cdeq_slice BUILD_DIR=$out_dir CORNERS=SS EXTRACT_DB=$database EXTRACT_SPEF=$spef \
    timeout "$time_limit" openroad -exit -no_init -no_splash -threads "$threads" flow/extract.tcl \
    > "$out_dir/extract.log" 2>&1 || fail "extraction failed, see $out_dir/extract.log"
  [ -s "$spef" ] || fail "extraction wrote no $spef"
  echo "timing: extracted in $((SECONDS - start)) s"
fi

spef_of() {
  if [ -n "$spef" ]; then
    echo "$spef"
  else
    echo "$spef_dir/$1.spef"
  fi
}
for corner in $corners; do
  [ -f "$(spef_of "$corner")" ] || fail "missing $(spef_of "$corner")"
done

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

session() {
  local mode=$1 corner=$2
  local folder=$out_dir/${mode}_$corner
  local start=$SECONDS
  rm -rf "$folder"
  mkdir -p "$folder"
  TIMING_DB=$database TIMING_SPEF=$(realpath "$(spef_of "$corner")") TIMING_CORNER=$corner \
    TIMING_MODE=$mode TIMING_OUT=$folder \
    timeout "$time_limit" openroad -exit -no_init -no_splash -threads "$threads" eco/timing.tcl \
    > "$folder/timing.log" 2>&1
  echo $? > "$folder/status"
  echo $((SECONDS - start)) > "$folder/seconds"
}

start=$SECONDS
running=0
for mode in $modes; do
  for corner in $corners; do
    if [ $running -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
    echo "timing: $mode $corner started"
    session "$mode" "$corner" &
    running=$((running + 1))
  done
done
wait

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

table=$out_dir/timing.txt
failed=""
{
  echo "database  $database"
  printf "%-6s %-6s %10s %10s %10s %8s\n" mode corner "setup ps" "hold ps" endpoints seconds
  for mode in $modes; do
    for corner in $corners; do
      folder=$out_dir/${mode}_$corner
      log=$folder/timing.log
      result=$(grep -E "^timing: $mode $corner (done|FAIL) " "$log" 2>/dev/null)
      status=$(cat "$folder/status" 2>/dev/null || echo none)
      if [ "$status" != 0 ] || ! grep -q " done " <<< "$result" || grep -q '^\[ERROR ' "$log" \
          || [ ! -s "$folder/summary.tsv" ]; then
        [ -n "$result" ] || result=$(grep -m1 -E '^(Error|\[ERROR)' "$log" 2>/dev/null)
        [ "$status" = 124 ] && result="timed out after $time_limit s"
        printf "%-6s %-6s FAIL %s\n" "$mode" "$corner" "${result:-no result, exit $status}"
        failed="$failed $mode/$corner"
        continue
      fi
      if ! [[ $result =~ setup\ ([-+][0-9.]+)\ ps,\ hold\ ([-+][0-9.]+)\ ps,\ ([0-9]+)\ endpoints ]]; then
        printf "%-6s %-6s FAIL unparsed result: %s\n" "$mode" "$corner" "$result"
        failed="$failed $mode/$corner"
        continue
      fi
      printf "%-6s %-6s %10s %10s %10s %8s\n" "$mode" "$corner" "${BASH_REMATCH[1]}" \
        "${BASH_REMATCH[2]}" "${BASH_REMATCH[3]}" "$(cat "$folder/seconds")"
    done
  done
  echo
  printf "%-6s %-6s %-6s %-12s %10s  %s\n" mode corner check group "slack ps" endpoint
  for mode in $modes; do
    for corner in $corners; do
      summary=$out_dir/${mode}_$corner/summary.tsv
      [ -s "$summary" ] || continue
      while IFS=$'\t' read -r row_mode row_corner check group slack endpoint; do
        printf "%-6s %-6s %-6s %-12s %+10.1f  %s\n" "$row_mode" "$row_corner" "$check" "$group" \
          "$slack" "$endpoint"
      done < "$summary"
    done
  done
} > "$table"
cat "$table"

[ -z "$failed" ] || fail "failed:$failed, see the logs in $out_dir"
echo "timing: done in $((SECONDS - start)) s, table in $table"
exit 0
