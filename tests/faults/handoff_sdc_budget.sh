#!/usr/bin/env bash
# =============================================================================
# handoff_sdc_budget.sh : FFT input budget 10 ps late in the hand-off
# =============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -ne 2 ]; then
  echo "usage: tests/faults/handoff_sdc_budget.sh BUILD_DIR GRADE"
  exit 1
fi
build_dir=$1
grade=$2
cd "$root"

sdc=$build_dir/handoff/cdeq_slice_${grade}_func_SS.sdc
marker="# FFT input budget moved 10 ps by tests/faults/handoff_sdc_budget.sh"

if [ ! -f "$sdc" ]; then
  echo "handoff_sdc_budget: missing $sdc"
  exit 1
fi

# A second run leaves the fault as it is
if grep -qxF "$marker" "$sdc"; then
  echo "handoff_sdc_budget: $sdc already holds the fault"
  exit 0
fi

# The -max input delay of the FFT bins goes up by 10 ps
awk -v marker="$marker" '
  /^set_input_delay .* -max +-?[0-9.]+ \[get_ports \{fft_valid fft_sop fft_data\*\}\]$/ {
    for (i = 1; i < NF; i++) {
      if ($i == "-max") {
        $(i + 1) = sprintf("%.2f", $(i + 1) + 10)
        break
      }
    }
    print
    print marker
    moved++
    next
  }
  { print }
  END { if (moved != 1) exit 1 }
' "$sdc" > "$sdc.fault" || {
  rm -f "$sdc.fault"
  echo "handoff_sdc_budget: no single FFT input -max delay in $sdc"
  exit 1
}
mv -f "$sdc.fault" "$sdc"
grep -B 1 -xF "$marker" "$sdc"
