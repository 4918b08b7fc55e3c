# ============================================================================
# drc_eco.tcl : listed nets routed again on the routed block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_common.tcl

read_db $build_dir/10_eco.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Nets to route again
# Each line of the list names the nets of one marker that the router's own
# check passed and sign-off's routing check found, with the run that found it.
set names {}
set handle [open $::env(DRC_ECO_NETS)]
foreach line [split [read $handle] \n] {
  set line [string trim [regsub {#.*} $line {}]]
  foreach name $line {
    if {[$block findNet $name] eq "NULL"} {
      error "drc_eco: no net $name in the routed block"
    }
    lappend names $name
  }
}
close $handle
puts "nets to route again: [llength $names]"

if {![llength $names]} {
  save_stage 10_drc
  return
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

# Wires of the listed nets removed, every other wire kept
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

foreach strip $seam_strips {
  lassign $strip layer_name x1 y1 x2 y2
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
}

# Detailed route; any marker stops the stage
set drc_report $build_dir/10_drc_route.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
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
  write_db $build_dir/10_drc_failed.odb
  error "DRC ECO route left $markers violations, see $drc_report"
}
check_antennas

save_stage 10_drc
