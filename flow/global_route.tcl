# ============================================================================
# global_route.tcl : global route, timing repair on its parasitics
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_common.tcl

read_db $build_dir/8_cts.odb
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Seam strips held back
# The global router closes every vertical edge above a gcell that holds an
# obstruction, so the 0.1 um seam strips on M3, M5 and M7 would cut the top
# and bottom gcell rows off. They are taken out for the global route and put
# back before the database is written, so the detailed router keeps to them.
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

# Global route
# Any overflow stops the stage. The router writes its congestion report only
# when overflow is left, so an empty report means none.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
file delete -force $build_dir/9_congestion.rpt
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/9_congestion.rpt
if {![file exists $build_dir/9_congestion.rpt]} {
  close [open $build_dir/9_congestion.rpt w]
}

estimate_parasitics -global_routing
report_stage 9_groute_initial

# Repair on global-route parasitics
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 80
set_dont_use {*_ASAP7_75t_SL}
repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -max_utilization 80
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $dont_use_cells
with_channel_open {
  detailed_placement
}
global_route -end_incremental -congestion_report_file $build_dir/9_congestion.rpt

# Seam strips restored
foreach strip $seam_strips {
  lassign $strip layer_name x1 y1 x2 y2
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
}

check_antennas
estimate_parasitics -global_routing
report_stage 9_groute
save_stage 9_groute
