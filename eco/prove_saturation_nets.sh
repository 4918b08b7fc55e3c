#!/bin/sh
# ============================================================================
# prove_saturation_nets.sh    Proves the nets listed for the SATURATION ECO
# ============================================================================
set -eu

usage="usage: eco/prove_saturation_nets.sh NETLIST WORK_DIR [ODB]"
netlist=${1:?$usage}
work=${2:?$usage}
odb=${3:-}
eco=$(cd "$(dirname "$0")" && pwd)
list=$eco/saturation_nets.txt
mkdir -p "$work"

targets=$(awk '!/^#/ && NF { print $1 }' "$list" | sort -u)
if [ -z "$targets" ]; then
  echo "prove_saturation_nets: no nets in $list" >&2
  exit 2
fi

# One prover run per target module, every listed net named with its output
failed=0
for target in $targets; do
  set --
  for pair in $(awk -v target="$target" '!/^#/ && $1 == target { print $2 "=" $3 }' "$list"); do
    set -- "$@" --net "$pair"
  done
  if [ -n "$odb" ]; then
    set -- "$@" --odb "$odb"
  fi

  if python3 "$eco/prove_nets.py" --netlist "$netlist" --target "$eco/targets/$target.sv" \
       --work "$work/$target" --jobs 2 "$@" > "$work/$target.txt" 2>&1; then
    echo "prove_saturation_nets: $target PASS ($(tail -n 1 "$work/$target.txt"))"
  else
    status=$?
    echo "prove_saturation_nets: $target FAIL with exit $status, see $work/$target.txt"
    grep -E '^(FAILED|prove_nets: ERROR)' "$work/$target.txt" || true
    failed=1
  fi
done

exit $failed
