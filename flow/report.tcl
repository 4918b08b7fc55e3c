# ============================================================================
# report.tcl : timing, area and threshold mix after placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/7_detail.odb
read_constraints
estimate_parasitics -placement

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report $build_dir/7_report.txt

# Cells by kind
set cells      0
set cell_area  0.0
set taps       0
set tap_area   0.0
set slvt       0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set die  [$block getDieArea]
set core_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]

# Summary
set out [open $report w]
puts $out "design      $design at [join $corners { }], [file tail $::env(SDC_FUNC)]"
puts $out [format "outline     %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] \
  [expr {double([$die dy]) / $dbu}]]
puts $out [format "cells       %d (%.1f um2), taps %d (%.1f um2), macros %.1f um2" \
  $cells $cell_area $taps $tap_area $macro_area]
puts $out [format "utilization %.2f %%" \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $out [format "slvt        %d cells, %.2f %%" $slvt [expr {100.0 * $slvt / max(1, $cells)}]]
puts $out [format "wns         %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $out [format "tns         %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
close $out

# Paths
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts [exec cat $report]
