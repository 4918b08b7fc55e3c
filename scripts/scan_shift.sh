#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh    Scan shift simulation of a stitched database
# =============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
time_limit=${SCAN_TIMEOUT:-3600}
odb=build/cdeq_slice/5_stitch.odb
chains=""
fault=""
simulator=iverilog
keep=0

fail() {
  echo "scan_shift: FAIL ($*)"
  exit 1
}

usage() {
  echo "usage: scripts/scan_shift.sh [ODB] [--chains FILE] [--fault swap|cut]"
  echo "                             [--simulator iverilog|verilator] [--keep]"
  echo "  ODB          stitched or later database (default $odb)"
  echo "  --chains     chain list (default scan_chains.txt beside the database)"
  echo "  --fault      break the chains in the netlist copy and expect a FAIL"
  echo "  --simulator  Icarus (four-state, default) or Verilator (two-state)"
  echo "  --keep       keep the work folder with the netlist and logs"
}

while [ $# -gt 0 ]; do
  case $1 in
    --chains)    chains=${2:-}; shift ;;
    --fault)     fault=${2:-}; shift ;;
    --simulator) simulator=${2:-}; shift ;;
    --keep)      keep=1 ;;
    --help)      usage; exit 0 ;;
    -*)          usage; fail "unknown argument $1" ;;
    *)           odb=$1 ;;
  esac
  shift
done
case $fault in
  ""|swap|cut) ;;
  *) fail "unknown fault '$fault'" ;;
esac
case $simulator in
  verilator|iverilog) ;;
  *) fail "unknown simulator '$simulator'" ;;
esac

cd "$root"
[ -n "$chains" ] || chains=$(dirname "$odb")/scan_chains.txt

# Tools and inputs
tools="openroad timeout awk sed"
if [ $simulator = verilator ]; then
  tools="$tools verilator make"
else
  tools="$tools iverilog vvp"
fi
for tool in $tools; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Icarus 12 leaves the delayed timing-check nets of the cell models undriven
if [ $simulator = iverilog ]; then
  iverilog_major=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
  [ "${iverilog_major:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later needed, found '$(iverilog -V 2>&1 | head -1)'"
fi

cell_dir=$flow_home/platforms/asap7/verilog/stdcell
cell_models=$(ls $cell_dir/asap7sc7p5t_*_RVT_*.v 2> /dev/null)
[ $(echo "$cell_models" | grep -c .) -eq 5 ] || fail "expected five RVT cell model files in $cell_dir"
for file in "$odb" "$chains" $cell_dir/empty.v models/fakeram7_64x256.sv models/fakeregfile_128x64.sv \
    tb/scan/cdeq_scan_tb.sv tb/scan/write_netlist.tcl tests/faults/scan_chain_fault.tcl; do
  [ -f "$file" ] || fail "missing $file"
done

work=${SCAN_WORK:-$(mktemp -d "${TMPDIR:-/tmp}/scan_shift.XXXXXX")}
mkdir -p "$work"
if [ $keep -eq 0 ] && [ -z "${SCAN_WORK:-}" ]; then
  trap 'rm -rf "$work"' EXIT
fi

# -----------------------------------------------------------------------------
# Chain list
# -----------------------------------------------------------------------------

awk '
  /^#/ || /^[[:space:]]*$/ { next }
  $1 == "chain" && NF == 10 && $3 == "clock" && $5 == "flops" && $7 == "in" && $9 == "out" {
    length_of[$2] = $6
    clock_of[$2] = $4
    next
  }
  NF == 3 && $1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ {
    if ($2 != members[$1]) {
      printf "position %s of chain %s out of order at line %d\n", $2, $1, NR
      bad++
    }
    members[$1]++
    next
  }
  {
    printf "unparsed line %d: %s\n", NR, $0
    bad++
  }
  END {
    for (chain = 0; chain < 8; chain++) {
      if (!(chain in length_of)) {
        printf "no header for chain %d\n", chain
        bad++
      } else if (length_of[chain] != members[chain]) {
        printf "chain %d header gives %d flops, %d listed\n", chain, length_of[chain], members[chain]
        bad++
      } else {
        printf "length %d %d %s\n", chain, length_of[chain], clock_of[chain]
      }
    }
    exit bad > 0
  }
' "$chains" > "$work/chains.txt"
status=$?
if [ $status -ne 0 ]; then
  grep -v '^length' "$work/chains.txt" | head -10
  fail "cannot use $chains"
fi
plusargs=$(awk '{ printf "+length%d=%d ", $2, $3 }' "$work/chains.txt")
listed=$(awk '{ total += $3 } END { print total }' "$work/chains.txt")

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

SCAN_ODB=$odb SCAN_CHAINS=$chains SCAN_NETLIST=$work/netlist.v SCAN_FAULT=$fault \
SCAN_FAULT_SCRIPT=tests/faults/scan_chain_fault.tcl \
  timeout 600 openroad -exit -no_init -threads 1 -log "$work/openroad.log" tb/scan/write_netlist.tcl > /dev/null 2>&1
status=$?
grep 'scan_chain_fault' "$work/openroad.log"
[ $status -eq 0 ] && [ -s "$work/netlist.v" ] || fail "openroad could not write the netlist, see $work/openroad.log"
grep -q '^\[ERROR' "$work/openroad.log" && fail "openroad reported an error, see $work/openroad.log"
[ $(grep -c '^scan_order: chain [0-7] ' "$work/openroad.log") -eq 8 ] || fail "no order result for every chain in $work/openroad.log"

# The kit models only the RVT flavour, and every other flavour of a cell
# has the same function, so the netlist is mapped onto the RVT names.
sed -E 's/^( *[A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1_ASAP7_75t_R /' "$work/netlist.v" > "$work/netlist_rvt.v"

# Spare flops stay off the chains (specification, section 11.7) until an
# ECO uses them, and the chain list then holds them
spares=$(grep -oE '^ *SDFHx[0-9]+_ASAP7_75t_R spare_[0-9]+_flop_[0-9]+ ' "$work/netlist_rvt.v" \
  | awk '{ print $2 }' | grep -cvxF -f <(awk 'NF == 3 { print $3 }' "$chains"))
flops=$(grep -cE '^ *SDFHx[0-9]+_ASAP7_75t_R ' "$work/netlist_rvt.v")
flops=$((flops - spares))
[ "$flops" -eq "$listed" ] || fail "netlist holds $flops scan flops besides $spares spares, $chains lists $listed"
sed -i -E 's/^( *)SDFH(x[0-9]+)_ASAP7_75t_R /\1cdeq_scan_sdfh\2 /' "$work/netlist_rvt.v"
echo "scan_shift: $odb, $flops scan flops in 8 chains, $spares spare flops off them, $simulator"

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

sources="tb/scan/cdeq_scan_tb.sv tb/scan/cdeq_scan_cells.sv $work/netlist_rvt.v models/fakeram7_64x256.sv models/fakeregfile_128x64.sv $cell_models $cell_dir/empty.v"

if [ $simulator = verilator ]; then
  # Three build jobs and one simulation thread keep within four threads
  timeout $time_limit verilator --binary --timing -O1 --build-jobs 3 --verilate-jobs 1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
    --top-module cdeq_scan_tb -Mdir "$work/obj" $sources > "$work/build.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "Verilator build timed out after $time_limit s"
  [ $status -eq 0 ] && [ -x "$work/obj/Vcdeq_scan_tb" ] || fail "Verilator build failed, see $work/build.log"
  timeout $time_limit "$work/obj/Vcdeq_scan_tb" $plusargs > "$work/sim.log" 2>&1
  status=$?
else
  iverilog -g2012 -o "$work/scan.vvp" -s cdeq_scan_tb $sources > "$work/build.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || grep -q ': error' "$work/build.log"; then
    fail "iverilog could not compile the netlist, see $work/build.log"
  fi
  timeout $time_limit vvp -n "$work/scan.vvp" $plusargs > "$work/sim.log" 2>&1
  status=$?
fi
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -ne 0 ] && fail "simulation exited with $status, see $work/sim.log"

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

passed=0
while read -r word chain length clock; do
  shift_line=$(grep "^scan: chain $chain " "$work/sim.log")
  order_line=$(grep "^scan_order: chain $chain " "$work/openroad.log")
  [ -n "$shift_line" ] || fail "no result for chain $chain in $work/sim.log"
  echo "scan_shift: ${shift_line#scan: } on $clock"
  echo "scan_shift:   order ${order_line#scan_order: chain $chain }"
  if [[ $shift_line == *" PASS "* ]] && [[ $order_line == *" PASS "* ]]; then
    passed=$((passed + 1))
  fi
done < "$work/chains.txt"

if [ $passed -eq 8 ] && grep -q '^SCAN RESULT PASS' "$work/sim.log"; then
  echo "scan_shift: PASS (8 of 8 chains shift and match the list)"
  exit 0
fi
echo "scan_shift: FAIL ($passed of 8 chains pass)"
exit 1
