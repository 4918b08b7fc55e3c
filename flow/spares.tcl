# ============================================================================
# spares.tcl : spare cell clusters on a grid after global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/5_stitch.odb
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# The flops take the master that most of the design's registers use
set register_masters {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    dict incr register_masters $name
  }
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $register_masters] 0]

# Role, master and count. The AO22 with the select inverter is the
# two-input multiplexer.
set cluster_cells [list \
  flop   $flop_master        2 \
  xor2   XOR2x2_ASAP7_75t_R  1 \
  xnor2  XNOR2x2_ASAP7_75t_R 1 \
  nand2  NAND2x2_ASAP7_75t_R 2 \
  nor2   NOR2x2_ASAP7_75t_R  2 \
  aoi22  AOI22x1_ASAP7_75t_R 1 \
  oai22  OAI22x1_ASAP7_75t_R 1 \
  mux    AO22x2_ASAP7_75t_R  1 \
  muxsel INVx2_ASAP7_75t_R   1 \
  buf    BUFx4_ASAP7_75t_R   2 \
  inv    INVx4_ASAP7_75t_R   2 \
]
set tie_master       TIELOx1_ASAP7_75t_R
set inputs_per_tie   12

set cluster_masters {}
set input_count 0
foreach {role master_name count} $cluster_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_masters [list ${role}_$index $master]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK" \
          && [$mterm getSigType] in {SIGNAL CLOCK}} {
        incr input_count
      }
    }
  }
}
set tie_count [expr {($input_count + $inputs_per_tie - 1) / $inputs_per_tie}]
for {set index 0} {$index < $tie_count} {incr index} {
  lappend cluster_masters [list tie_$index [$db findMaster $tie_master]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Macro halos and channel mouths are the hard and soft blockages. The
# channel's partial blockage admits clusters, since its rows need spares
# too. Every edge keeps a margin clear of the pins, and the chain pins keep
# a deeper strip along the north and south edges.
set die          [$block getDieArea]
set die_width    [to_um [$die xMax]]
set die_height   [to_um [$die yMax]]
set edge_margin  2.16
set strip_depth  5.4
set strip_reach  5.0

set keepouts {}
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {[$blockage isSoft] || $density <= 0 || $density >= 100} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set chain_x {}
foreach bterm [$block getBTerms] {
  if {[string match chain_* [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend chain_x [$box xMin] [$box xMax]
    }
  }
}
set chain_x [lsort -integer $chain_x]
set strip_x1 [expr {[lindex $chain_x 0] - [to_dbu $strip_reach]}]
set strip_x2 [expr {[lindex $chain_x end] + [to_dbu $strip_reach]}]
lappend keepouts [list $strip_x1 0 $strip_x2 [to_dbu $strip_depth]]
lappend keepouts [list $strip_x1 [to_dbu [expr {$die_height - $strip_depth}]] \
  $strip_x2 [$die yMax]]

set inside_x1 [to_dbu $edge_margin]
set inside_y1 [to_dbu $edge_margin]
set inside_x2 [to_dbu [expr {$die_width - $edge_margin}]]
set inside_y2 [to_dbu [expr {$die_height - $edge_margin}]]

# ----------------------------------------------------------------------------
# Rows and fixed cells
# ----------------------------------------------------------------------------

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Row segments and fixed cells, keyed by the row's y
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows_at]]

set fixed_at {}
proc add_fixed {x1 y1 x2 y2} {
  foreach y $::row_ys {
    if {$y < $y2 && $y + $::row_height > $y1} {
      dict lappend ::fixed_at $y [list $x1 $x2]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    add_fixed [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc overlaps {x1 y1 x2 y2 box} {
  lassign $box bx1 by1 bx2 by2
  return [expr {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1}]
}

# A row span is free if a row segment holds it and no fixed cell or
# keep-out meets it
proc span_free {x1 x2 y} {
  if {$x1 < $::inside_x1 || $x2 > $::inside_x2 || $y < $::inside_y1 \
      || $y + $::row_height > $::inside_y2} {
    return 0
  }
  if {![dict exists $::rows_at $y]} {
    return 0
  }
  set held 0
  foreach segment [dict get $::rows_at $y] {
    lassign $segment row_x1 row_x2
    if {$x1 >= $row_x1 && $x2 <= $row_x2} {
      set held 1
      break
    }
  }
  if {!$held} {
    return 0
  }
  if {[dict exists $::fixed_at $y]} {
    foreach span [dict get $::fixed_at $y] {
      if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} {
        return 0
      }
    }
  }
  foreach box $::keepouts {
    if {[overlaps $x1 $y $x2 [expr {$y + $::row_height}] $box]} {
      return 0
    }
  }
  return 1
}

proc row_orient {x y} {
  foreach segment [dict get $::rows_at $y] {
    lassign $segment row_x1 row_x2 orient
    if {$x >= $row_x1 && $x < $row_x2} {
      return $orient
    }
  }
  return R0
}

# ----------------------------------------------------------------------------
# Cluster shapes
# ----------------------------------------------------------------------------

# A cluster is packed into rows no wider than the shape's width. The narrow
# shapes fit the gaps between the delay buffer's register files.
proc pack {width_limit} {
  set rows {}
  set current {}
  set used 0
  foreach entry $::cluster_masters {
    set width [[lindex $entry 1] getWidth]
    if {$used + $width > $width_limit && [llength $current]} {
      lappend rows [list $used $current]
      set current {}
      set used 0
    }
    lappend current [list {*}$entry $used]
    incr used $width
  }
  lappend rows [list $used $current]
  return $rows
}

set shapes {}
foreach width_limit {5.0 3.4 2.1} {
  lappend shapes [pack [to_dbu $width_limit]]
}

proc shape_width {shape} {
  set widest 0
  foreach row $shape {
    set widest [expr {max($widest, [lindex $row 0])}]
  }
  return $widest
}

# The shape fits with its lower left corner at x, y
proc shape_fits {shape x y} {
  set row_index 0
  foreach row $shape {
    set row_y [expr {$y + $row_index * $::row_height}]
    if {![span_free $x [expr {$x + [lindex $row 0]}] $row_y]} {
      return 0
    }
    incr row_index
  }
  return 1
}

# Nearest fit to a centre point, in rings of growing Manhattan distance. A
# narrower shape must be 3 um closer to be taken.
set shape_penalty [to_dbu 3.0]
proc find_place {centre_x centre_y reach} {
  set step [expr {4 * $::site_width}]
  set best {}
  set penalty 0
  foreach shape $::shapes {
    set half_width  [expr {[shape_width $shape] / 2}]
    set half_height [expr {[llength $shape] * $::row_height / 2}]
    set candidates {}
    foreach y $::row_ys {
      set dy [expr {abs($y + $half_height - $centre_y)}]
      if {$dy > $reach} {
        continue
      }
      for {set dx 0} {$dx + $dy <= $reach} {incr dx $step} {
        foreach sign {1 -1} {
          set x [expr {$centre_x + $sign * $dx - $half_width}]
          set x [expr {$x - $x % $::site_width}]
          lappend candidates [list [expr {$dx + $dy}] $x $y]
          if {$dx == 0} {
            break
          }
        }
      }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance x y
      if {[llength $best] && $distance + $penalty >= [lindex $best 0]} {
        break
      }
      if {[shape_fits $shape $x $y]} {
        set best [list [expr {$distance + $penalty}] $x $y $shape $distance]
        break
      }
    }
    incr penalty $::shape_penalty
  }
  return [lrange $best 1 end]
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

set clock_net [$block findNet clk]
set clusters {}

proc insert_cluster {centre_x centre_y reach} {
  global block clusters clock_net
  set place [find_place $centre_x $centre_y $reach]
  if {![llength $place]} {
    return 0
  }
  lassign $place x y shape distance
  set cluster [format "spare_%02d" [llength $clusters]]

  set cells {}
  set row_index 0
  foreach row $shape {
    set row_y [expr {$y + $row_index * $::row_height}]
    foreach entry [lindex $row 1] {
      lassign $entry role master offset
      set inst [odb::dbInst_create $block $master ${cluster}_$role]
      $inst setOrient [row_orient [expr {$x + $offset}] $row_y]
      $inst setLocation [expr {$x + $offset}] $row_y
      $inst setPlacementStatus FIRM
      add_fixed [expr {$x + $offset}] $row_y \
        [expr {$x + $offset + [$master getWidth]}] [expr {$row_y + $::row_height}]
      dict set cells $role $inst
    }
    incr row_index
  }

  # Inputs tied low, a tie cell for every few inputs; flops on the clock
  set tie_nets {}
  dict for {role inst} $cells {
    if {[string match tie_* $role]} {
      set net [odb::dbNet_create $block ${cluster}_[string map {tie_ low_} $role]]
      [$inst findITerm L] connect $net
      lappend tie_nets $net
    }
  }
  set tied 0
  dict for {role inst} $cells {
    if {[string match tie_* $role]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
        continue
      }
      $iterm connect [lindex $tie_nets [expr {$tied / $::inputs_per_tie}]]
      incr tied
    }
  }

  # Supplies before dont_touch, which global_connect skips
  global_connect
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }

  # The flops stay free of dont_touch until the tree is built, which
  # would otherwise stop the tree builder
  dict for {role inst} $cells {
    if {![string match flop_* $role]} {
      $inst setDoNotTouch 1
    }
  }
  lappend clusters [list $cluster $x $y [shape_width $shape] [llength $shape] $distance]
  return 1
}

# Grid
# Clusters stand on a staggered grid, 13.5 um between grid rows and 27 um
# along them, with every other grid row shifted by half a step. No point of
# the plane is then more than 13.5 um (Manhattan) from a grid point, which
# leaves 6.5 um for the moves around macros and keep-outs.
set grid_step [to_dbu 13.5]
set reach     [to_dbu 6.0]
set grid_rows [expr {int(ceil($die_height / 13.5))}]
set grid_cols [expr {int(ceil($die_width / 27.0))}]
set offset_y  [expr {([$die yMax] - ($grid_rows - 1) * $grid_step) / 2}]
set offset_x  [expr {([$die xMax] - (2 * $grid_cols - 1) * $grid_step) / 2}]
set grid_points 0
set grid_missed 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < 2 * $grid_cols} {incr column} {
    if {($row + $column) % 2} {
      continue
    }
    set centre_x [expr {$offset_x + $column * $grid_step}]
    set centre_y [expr {$offset_y + $row * $grid_step}]
    if {$centre_x < 0 || $centre_x > [$die xMax]} {
      continue
    }
    incr grid_points
    if {![insert_cluster $centre_x $centre_y $reach]} {
      incr grid_missed
    }
  }
}
puts "spares: $grid_points grid points, [llength $clusters] clusters placed, $grid_missed left for the fill-in"

# ----------------------------------------------------------------------------
# Coverage fill-in
# ----------------------------------------------------------------------------

# Each row's uncovered spans, where a site centre is more than the limit
# from every cluster
set coverage_limit [to_dbu 20.0]

proc uncovered {} {
  global clusters rows_at row_ys coverage_limit
  set boxes {}
  foreach cluster $clusters {
    lassign $cluster name x y width height
    lappend boxes [list $x $y [expr {$x + $width}] [expr {$y + $height * $::row_height}]]
  }
  set gaps {}
  foreach y $row_ys {
    set centre_y [expr {$y + $::row_height / 2}]
    set covered {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set dy [expr {max(0, $y1 - $centre_y, $centre_y - $y2)}]
      if {$dy <= $coverage_limit} {
        set slack [expr {$coverage_limit - $dy}]
        lappend covered [list [expr {$x1 - $slack}] [expr {$x2 + $slack}]]
      }
    }
    set covered [lsort -integer -index 0 $covered]
    foreach segment [dict get $rows_at $y] {
      lassign $segment row_x1 row_x2
      set from [expr {$row_x1 + $::site_width / 2}]
      set to   [expr {$row_x2 - $::site_width / 2}]
      foreach span $covered {
        lassign $span x1 x2
        if {$x1 > $from} {
          break
        }
        set from [expr {max($from, $x2 + 1)}]
      }
      if {$from <= $to} {
        lappend gaps [list $from $centre_y $y]
      }
    }
  }
  return $gaps
}

set fill_in 0
while {[llength [set gaps [uncovered]]]} {
  lassign [lindex $gaps 0] gap_x gap_y
  if {![insert_cluster $gap_x $gap_y [to_dbu 15.0]]} {
    error [format "spares: no room for a cluster within 15 um of the site at %.3f %.3f" \
      [to_um $gap_x] [to_um $gap_y]]
  }
  incr fill_in
  if {$fill_in > 40} {
    error "spares: coverage not reached after 40 fill-in clusters"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set cluster_area 0
set spare_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    incr cluster_area [expr {[$master getWidth] * [$master getHeight]}]
    incr spare_cells
  }
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set report [open $build_dir/5_spares.txt w]
puts $report [format "clusters %d (%d on the grid, %d fill-in), cells %d, area %.2f um2, %.2f%% of %.1f um2" \
  [llength $clusters] [expr {[llength $clusters] - $fill_in}] $fill_in $spare_cells \
  [expr {double($cluster_area) / $dbu / $dbu}] [expr {100.0 * $cluster_area / $cell_area}] \
  [expr {double($cell_area) / $dbu / $dbu}]]
puts $report "flop master $flop_master"
foreach cluster $clusters {
  lassign $cluster name x y width height distance
  puts $report [format "%s  x %8.3f  y %7.3f  %5.3f x %d rows  moved %5.3f um" \
    $name [to_um $x] [to_um $y] [to_um $width] $height [to_um $distance]]
}
close $report
puts [exec head -2 $build_dir/5_spares.txt]

save_stage 5_spares
