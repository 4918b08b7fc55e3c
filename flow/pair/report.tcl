# ============================================================================
# report.tcl : pair stage report
# ============================================================================

# Cell count, worst slack at SS and FF, the clock arrival at both slices and
# the chain paths across the seam, in BUILD/STAGE.rpt
proc report_pair {stage} {
  global build_dir corners
  set block [ord::get_db_block]
  set file $build_dir/$stage.rpt

  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
      incr cells
    }
  }
  set lines [list [format "%-18s %d" cells $cells]]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach side {max min} label {setup hold} {
      lappend lines [format "%-18s %.1f ps, total %.1f ps" "${label}_$corner" \
        [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
    }
  }
  # Clock arrival at the slice pins, latest at the slow corner and earliest
  # at the fast one
  foreach clock {clk clk_reg} {
    foreach inst {u_north u_south} {
      set pin [get_pins $inst/$clock]
      lappend lines [format "%-18s late %.1f ps, early %.1f ps" "arrival_$inst/$clock" \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }

  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]

  # Chain across the seam, both directions
  set setup_corner [lindex $corners 0]
  set hold_corner  [lindex $corners end]
  foreach {from to} {u_north/chain_s_sum* u_south/chain_n_sum* \
                     u_south/chain_n_curv* u_north/chain_s_curv* \
                     u_south/chain_n_count* u_north/chain_s_count* \
                     u_south/chain_n_commit* u_north/chain_s_commit*} {
    report_checks -through [get_pins $to] -path_delay max -scenes $setup_corner \
      -format full_clock_expanded -digits 1 >> $file
    report_checks -through [get_pins $to] -path_delay min -scenes $hold_corner \
      -format full_clock_expanded -digits 1 >> $file
  }
  report_checks -path_delay max -scenes $setup_corner -group_path_count 5 \
    -format end -digits 1 >> $file
  report_checks -path_delay min -scenes $hold_corner -group_path_count 5 \
    -format end -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
