# ============================================================================
# eco.tcl : post-route hold ECO on extracted parasitics
# ============================================================================
#
# Hold is repaired at global route on estimated wires. Extraction of the
# routed block reads a few paths shorter than the estimate, most of all the
# chain inputs, whose port budgets leave the least hold room. This stage
# repairs slew and capacitance, and hold at FF, on the extracted parasitics
# and routes the block again. The hold margin covers the change of the wires
# in that route (up to 14.7 ps at an SRAM write-data pin in run R12) and the
# block's hold in the test top's flat timing. Only new and resized cells may
# move. A database with no endpoint under the margin and no pin over its
# slew limit is written unchanged.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_common.tcl

set hold_margin_ps 20
if {[info exists ::env(ECO_HOLD_MARGIN_PS)]} {
  set hold_margin_ps $::env(ECO_HOLD_MARGIN_PS)
}

read_db $build_dir/10_droute.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Parasitics of the routed block, extracted in a session of its own
proc time_with {spef} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Hold endpoints under the margin, over the loaded corners (FF binds)
proc hold_misses {margin_ps} {
  set count 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack eq "inf"} {
      continue
    }
    if {![string is double -strict $slack]} {
      error "unreadable hold slack '$slack' at [get_full_name $pin]"
    }
    if {$slack < $margin_ps} {
      incr count
    }
  }
  return $count
}

time_with $build_dir/10_droute.spef
report_stage 10_eco_before
set misses [hold_misses $hold_margin_ps]
puts "hold endpoints under $hold_margin_ps ps at [lindex $corners end]: $misses"
set slew_misses [sta::max_slew_violation_count]
puts "pins over their slew limit: $slew_misses"

if {$misses == 0 && $slew_misses == 0} {
  puts "no ECO needed"
  save_stage 10_eco
  return
}

# Cells and their places before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Seam strips held back from the global router, as in the global-route stage
set seam_depth [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set die_top    [[$block getDieArea] yMax]
set seam_strips {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {[$layer getDirection] ne "VERTICAL"} {
    continue
  }
  if {([$box yMin] == 0 && [$box yMax] <= $seam_depth) \
      || ([$box yMax] == $die_top && [$box yMin] >= $die_top - $seam_depth)} {
    lappend seam_strips [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
puts "seam strips held back: [llength $seam_strips]"

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

# Slew and capacitance repair on the extracted wires
# The routed wires of a few high-fanout nets load their drivers more than the
# global route did (53 pins over 320 ps at SS in run R12). The margin covers
# the change of the wires in the route below.
repair_design -slew_margin 10 -cap_margin 10

# Hold repair on the extracted wires; nets that the repair changes lose their
# extracted parasitics and are timed without wire until the check below.
# Hold buffers stay out of SLVT, as in the earlier stages.
set_dont_use {*_ASAP7_75t_SL}
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 2 -max_utilization 80
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $dont_use_cells

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst isFixed]} {
    continue
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# New cells keep two sites from their neighbours, for pin access
set fresh {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend fresh [$inst getName]
  }
}
if {[llength $fresh]} {
  set_placement_padding -instances [get_cells $fresh] -left 2 -right 2
}
with_channel_open {
  detailed_placement
  check_placement -verbose
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every signal net is routed again on its guides
# A detailed route that keeps the existing wires stopped on untouched pins
# without an access point (DRT-1231) and, tried again in the same session,
# left shorts on its worker boundaries. The unchanged guides keep the new
# route close to the old one.
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO cells added: $added, signal wires removed: $destroyed"

global_route -end_incremental

foreach strip $seam_strips {
  lassign $strip layer_name x1 y1 x2 y2
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
}

# Detailed route; any marker stops the stage
set drc_report $build_dir/10_eco_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
check_antennas
set markers 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] \n] {
    if {[string match violation* [string trim $line]]} {
      incr markers
    }
  }
  close $report
}
puts "router violations: $markers"
if {$markers > 0} {
  write_db $build_dir/10_eco_failed.odb
  error "ECO route left $markers violations, see $drc_report"
}
save_stage 10_eco

# Timing again on a new extraction, after the database is written
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_eco.spef
time_with $build_dir/10_eco.spef
report_stage 10_eco
puts "hold endpoints under $hold_margin_ps ps after the ECO: [hold_misses $hold_margin_ps]"
puts "pins over their slew limit after the ECO: [sta::max_slew_violation_count]"
