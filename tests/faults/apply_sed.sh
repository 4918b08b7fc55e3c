#!/usr/bin/env bash
# =============================================================================
# apply_sed.sh    Apply a fault edit to one file in place
# =============================================================================

set -u -o pipefail

if [ $# -ne 2 ]; then
  echo "usage: tests/faults/apply_sed.sh SED_FILE FILE"
  exit 1
fi
edit=$1
file=$2
for input in "$edit" "$file"; do
  [ -f "$input" ] || { echo "apply_sed: missing $input"; exit 1; }
done

# The edited file replaces the original rather than being written through
# it, so that a linked file is never changed at its source
sed -f "$edit" "$file" > "$file.fault" || { rm -f "$file.fault"; exit 1; }
if cmp -s "$file" "$file.fault"; then
  rm -f "$file.fault"
  echo "apply_sed: $edit changed nothing in $file"
  exit 1
fi
mv -f "$file.fault" "$file"
echo "apply_sed: $edit applied to $file"
