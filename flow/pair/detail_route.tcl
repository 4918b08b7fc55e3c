# ============================================================================
# detail_route.tcl : pair detailed route
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/5_groute.odb

set drc_report $build_dir/6_droute_drc.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer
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
save_stage 6_droute
if {$markers > 0} {
  error "detailed route left $markers violations, see $drc_report"
}
