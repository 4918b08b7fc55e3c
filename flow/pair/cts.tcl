# ============================================================================
# cts.tcl : clock roots at the seam and their arrival at the slices
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl

read_db $build_dir/3_place.odb
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock roots
# Each clock has one sink pin in each slice. A single strong buffer in the
# west ring, at the height halfway between the two pins, drives both, so the
# two slices see the same latency without a tree builder, which would place
# its own buffers unevenly. For clk that height is the seam.
set root_cell BUFx12f_ASAP7_75t_R
set root_x    4.0
foreach clock {clk clk_reg} {
  set sink_y {}
  foreach inst {u_north u_south} {
    set box [[[$block findInst $inst] findITerm $clock] getBBox]
    lappend sink_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  }
  set root_y [expr {([lindex $sink_y 0] + [lindex $sink_y 1]) / 2}]
  puts [format "%-8s root at y %.3f um, sinks at %.3f and %.3f um" \
    $clock $root_y {*}$sink_y]
  insert_buffer -buffer_cell $root_cell -net $clock -location [list $root_x $root_y] \
    -buffer_name ${clock}_root -net_name ${clock}_tree
}
detailed_placement
check_placement -verbose

# Arrivals at the slice clock pins
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_pair 4_cts

save_stage 4_cts
