# ============================================================================
# global_place.tcl : timing- and routability-driven global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/3_scan.odb
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Target density
# The placeable area is what the rows leave after the macros and their halos.
# The target sits 10 points above the cells' share of it, so routability
# inflation has room and the logic still clusters along the bin flow.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set density [expr {min(0.85, $cell_area / $row_area + 0.10)}]
puts [format "rows %.1f um2, cells %.1f um2, target density %.3f" $row_area $cell_area $density]

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_placement -timing_driven -routability_driven -density $density

save_stage 4_place
