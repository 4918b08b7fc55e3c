# ============================================================================
# congestion.tcl : global route of the placed design
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/7_detail.odb
read_constraints

# The global router closes every vertical edge above a gcell that holds an
# obstruction, so the 0.1 um seam strips on the vertical layers would cut the
# whole bottom gcell row off. They are left out of this estimate only, and
# the database is not written.
set block [ord::get_db_block]
set seam_top [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getDirection] eq "VERTICAL" && [$box yMin] == 0 \
      && [$box yMax] <= $seam_top} {
    odb::dbObstruction_destroy $obstruction
  }
}

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
file delete -force $build_dir/7_congestion.rpt
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $build_dir/7_congestion.rpt
report_worst_slack -max -digits 1

# An empty report means no overflow
if {![file exists $build_dir/7_congestion.rpt]} {
  close [open $build_dir/7_congestion.rpt w]
}
