# ============================================================================
# eco.tcl : post-route hold ECO on extracted parasitics
# ============================================================================
#
# Hold is repaired at global route on estimated wires. Extraction of the
# routed block reads a few paths shorter than the estimate, most of all the
# chain inputs, whose port budgets leave the least hold room. This stage
# repairs slew and capacitance, and hold at FF, on the extracted parasitics
# and routes the block again. The hold margin covers the change of the wires
# in that route and the block's hold in the test top's flat timing. Only new
# and resized cells may move. A database with no endpoint under the margin
# and no pin over its slew limit is written unchanged.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_common.tcl

set hold_margin_ps 20
if {[info exists ::env(ECO_HOLD_MARGIN_PS)]} {
  set hold_margin_ps $::env(ECO_HOLD_MARGIN_PS)
}

read_db $build_dir/10_droute.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Extracted parasitics and the operating mode's constraints
# The SDC places the port delays from the register clock arrivals, so the
# parasitics are read before it, and again after it for its loads.
proc time_with {spef} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints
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

# Both modes at once, with scan enable free, on the parasitics of the
# routed block extracted in a session of its own. Test mode stays at 0, as in
# the earlier stages.
time_with $build_dir/10_droute.spef
unset_case_analysis [get_ports scan_en]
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

# Every signal net is routed again on its guides
# A detailed route that keeps the existing wires stopped on untouched pins
# without an access point (DRT-1231) and, tried again in the same session,
# left shorts on its worker boundaries. The unchanged guides keep the new
# route close to the old one.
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
puts "signal wires removed: $destroyed"

# Parasitics of the nets that the repairs change
# On read SPEF alone the resizer re-estimates no net that it changes: the
# half of a split net that keeps the name keeps the old net's whole
# extracted wire, and a new net has none (run R15: a flop timed driving
# 7.5 fF for 0.6 fF, its hold 15 ps too good). With a placement estimate in
# place it estimates each changed net on its Steiner tree, and the
# extraction read over the estimate keeps every other net as routed. The
# global route is no source here: the guides stored with the block miss a
# few pins, and repair_design stops on such a net (RSZ-0074). repair_timing
# takes a block with wires for one to estimate from the global route too,
# which is why the wires go first.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/10_droute.spef
}

# Slew and capacitance repair on the extracted wires
# The routed wires of a few high-fanout nets load their drivers more than the
# global route did (53 pins over 320 ps at SS in run R12). The margin covers
# the change of the wires in the route below.
repair_design -slew_margin 10 -cap_margin 10

# Hold repair on the extracted wires
# Hold buffers stay out of SLVT, as in the earlier stages.
set_dont_use {*_ASAP7_75t_SL}
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 2 -max_utilization 80
unset_dont_use {*_ASAP7_75t_SL}
set hold_repaired [expr {1e12 * [sta::worst_slack_scene [sta::find_scene [lindex $corners end]] min]}]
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

puts "ECO cells added: [llength $fresh]"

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

# Operating mode, as sign-off times it
time_with $build_dir/10_eco.spef
report_stage 10_eco
set setup_func [expr {1e12 * [sta::worst_slack_scene [sta::find_scene [lindex $corners 0]] max]}]
set hold_func  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene [lindex $corners end]] min]}]

# Both modes, as the repair saw them
unset_case_analysis [get_ports scan_en]
set hold_both [expr {1e12 * [sta::worst_slack_scene [sta::find_scene [lindex $corners end]] min]}]
puts "hold endpoints under $hold_margin_ps ps after the ECO: [hold_misses $hold_margin_ps]"
puts "pins over their slew limit after the ECO: [sta::max_slew_violation_count]"

# Extracted figures beside sign-off's names
set lines [list \
  [format "%-28s %+.1f ps" setup_slack_func_[lindex $corners 0] $setup_func] \
  [format "%-28s %+.1f ps" hold_slack_func_[lindex $corners end] $hold_func] \
  [format "%-28s %+.1f ps" hold_slack_both_[lindex $corners end] $hold_both] \
  [format "%-28s %+.1f ps" "hold_slack_both_[lindex $corners end] repair" $hold_repaired]]
set out [open $build_dir/10_eco.rpt a]
puts $out \n[join $lines \n]
close $out
puts [join $lines \n]
