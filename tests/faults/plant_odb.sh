#!/usr/bin/env bash
# =============================================================================
# plant_odb.sh    Plant a fault script into a database in place
# =============================================================================

set -u -o pipefail

if [ $# -ne 2 ]; then
  echo "usage: tests/faults/plant_odb.sh DATABASE FAULT_SCRIPT"
  exit 1
fi
database=$1
script=$2
for input in "$database" "$script" tests/faults/plant_odb.tcl; do
  [ -f "$input" ] || { echo "plant_odb: missing $input"; exit 1; }
done

PLANT_DB=$database PLANT_SCRIPT=$script \
  openroad -exit -no_init -threads 1 tests/faults/plant_odb.tcl > "$database.plant.log" 2>&1
status=$?
grep -v -E '^(OpenROAD |Features |This program |Components |\[INFO|$)' "$database.plant.log"
[ $status -eq 0 ] && grep -q '^plant_odb: written' "$database.plant.log" || {
  echo "plant_odb: openroad failed with $status, see $database.plant.log"
  exit 1
}
