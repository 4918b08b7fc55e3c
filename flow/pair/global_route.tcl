# ============================================================================
# global_route.tcl : pair global route and electrical repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints

# Seam nets
# The chain nets between the slices join where u_north's south pins land on
# u_south's north pins. The routers leave such nets alone, so each must be
# joined that way.
set seam_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getBTerms]]} {
    continue
  }
  set slice_pins 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr slice_pins
    }
  }
  if {$slice_pins == [llength [$net getITerms]] && $slice_pins == 2} {
    if {![$net isConnectedByAbutment]} {
      error "[$net getName] joins the slices but its pins do not abut"
    }
    incr seam_nets
  }
}
puts "seam nets joined by abutment: $seam_nets"

# Global route
# Any overflow stops the stage. The router writes its congestion report only
# when overflow is left.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
file delete -force $build_dir/5_congestion.rpt
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/5_congestion.rpt
if {[file exists $build_dir/5_congestion.rpt]} {
  error "global route left overflow, see $build_dir/5_congestion.rpt"
}
estimate_parasitics -global_routing

# Slew, capacitance and fanout
# Port timing is not repaired. Each port path has one buffer, and what it
# misses lies in the slice's own arcs.
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose

report_pair 5_groute
save_stage 5_groute
