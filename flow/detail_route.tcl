# ============================================================================
# detail_route.tcl : detailed route to zero violations
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_common.tcl

read_db $build_dir/9_groute.odb
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]

# Detailed route
set drc_report $build_dir/10_droute_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas

# Any marker left stops the stage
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
  write_db $build_dir/10_droute_failed.odb
  error "detailed route left $markers violations, see $drc_report"
}

save_stage 10_droute

# Timing on placement estimates, until extraction in the final stage
estimate_parasitics -placement
report_stage 10_droute
