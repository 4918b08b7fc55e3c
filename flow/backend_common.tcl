# ============================================================================
# backend_common.tcl : stage report and legalization for the back end
# ============================================================================

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------

# Writes BUILD_DIR/STAGE.rpt and echoes it to the log. Setup is read at SS
# and hold at FF when both corners are loaded.
proc report_stage {stage} {
  global build_dir corners

  set block [ord::get_db_block]
  set cells 0
  set slvt  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }

  set setup_corner [lindex $corners 0]
  set hold_corner  [lindex $corners end]
  set lines {}
  lappend lines [format "%-18s %d" cells $cells]
  lappend lines [format "%-18s %d (%.1f %%)" slvt $slvt [expr {100.0 * $slvt / max(1, $cells)}]]
  foreach {label corner side} [list setup $setup_corner max hold $hold_corner min] {
    set scene [sta::find_scene $corner]
    lappend lines [format "%-18s %.1f ps" "${label}_wns_$corner" \
      [expr {1e12 * [sta::worst_slack_scene $scene $side]}]]
    lappend lines [format "%-18s %.1f ps" "${label}_tns_$corner" \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
  }

  # Register clock pins only, as the port budgets count them
  foreach clock {clk clk_reg} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
      continue
    }
    foreach corner $corners {
      set times {}
      dict for {pin by_corner} $pins {
        if {[dict exists $by_corner $corner]} {
          lappend times [dict get $by_corner $corner]
        }
      }
      set low  [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      lappend lines [format "%-18s mean %.1f, min %.1f, max %.1f, spread %.1f ps" \
        "latency_${clock}_$corner" [expr {1e12 * [dict get $means $corner]}] \
        [expr {1e12 * $low}] [expr {1e12 * $high}] [expr {1e12 * ($high - $low)}]]
    }
  }

  set out [open $build_dir/$stage.rpt w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]

  report_checks -path_delay max -scenes $setup_corner -group_path_count 3 \
    -fields {slew cap fanout} -digits 1 >> $build_dir/$stage.rpt
  report_checks -path_delay min -scenes $hold_corner -group_path_count 3 \
    -digits 1 >> $build_dir/$stage.rpt
  report_clock_skew -setup -scenes $setup_corner -digits 1 >> $build_dir/$stage.rpt
  report_clock_skew -hold -scenes $hold_corner -digits 1 >> $build_dir/$stage.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    >> $build_dir/$stage.rpt
}

# ----------------------------------------------------------------------------
# Legalization around the channel
# ----------------------------------------------------------------------------

# As in detailed placement, the channel's partial blockage is lifted around
# the placer and its check, which take it for a full one, and restored with
# the same density afterwards.
proc with_channel_open {body} {
  set block [ord::get_db_block]
  set partial {}
  foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density > 0 && $density < 100 && ![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend partial [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $density]
      odb::dbBlockage_destroy $blockage
    }
  }
  uplevel 1 $body
  foreach area $partial {
    lassign $area x1 y1 x2 y2 density
    [odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setMaxDensity $density
  }
}

# ----------------------------------------------------------------------------
# Physical-only cells
# ----------------------------------------------------------------------------

# Names of the filler and tap masters, which the netlists leave out
proc physical_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}
