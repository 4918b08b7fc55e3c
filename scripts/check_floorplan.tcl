# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set failures 0
set checks   0

proc result {item passed detail} {
  global failures checks
  incr checks
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s  %-28s %s" [expr {$passed ? "pass" : "FAIL"}] $item $detail]
}

proc finish {} {
  global failures checks
  puts [format "check_floorplan: %d of %d items failed" $failures $checks]
  exit [expr {$failures > 0}]
}

# Inputs
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/cdeq_slice"}]
set database  [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? \
  $::env(CHECK_DB) : "$build_dir/7_detail.odb"}]
set common_script [file join [file dirname [info script]] .. flow common.tcl]
foreach input [list $database $common_script] {
  if {![file readable $input]} {
    result input 0 "cannot read $input"
    finish
  }
}
if {[catch {read_db $database} message]} {
  result input 0 "cannot read $database: $message"
  finish
}
result input 1 $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc on_grid {value offset pitch} {
  set steps [expr {($value - $offset) / $pitch}]
  return [expr {abs($steps - round($steps)) < 1e-3}]
}

# Targets
set release_width      198.72
set release_height     99.36
set rows_per_step      8
set channel_width      20.0
set channel_tolerance  0.5
set halo_x             2.16
set halo_y             1.08
set channel_density    0.35
set seam_depth         0.1
set m8_clearance       0.5
set m4_offset          0.012
set m4_pitch           0.048
set m7_offset          0.016
set m7_pitch           0.064
set max_chain_length   1000

set die [$block getDieArea]
set core [$block getCoreArea]
set width  [um [$die dx]]
set height [um [$die dy]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

result outline_ratio [expr {[$die dx] == 2 * [$die dy]}] \
  [format "die %.3f x %.3f um" $width $height]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set row_dbu    [expr {round($row_height * $dbu)}]
result core_rows [expr {[$core xMin] == [$die xMin] && [$core xMax] == [$die xMax] \
  && [$core yMin] == [$die yMin] + $row_dbu && [$core yMax] == [$die yMax] - $row_dbu}] \
  [format "rows from %.3f to %.3f um, one row clear of the north and south edges" \
    [um [$core yMin]] [um [$core yMax]]]

set rows [expr {$height / $row_height}]
result height_rows [expr {abs($rows - round($rows)) < 1e-6 && \
  int(round($rows)) % $rows_per_step == 0}] \
  [format "%.0f rows of %.3f um" $rows $row_height]

set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline is release 1.2's, sized once at 52% of the synthesized area
# of the 1.0 GHz grade and fixed since, so that both grades drop into one
# array. The utilization at the floorplan is reported.
set synth_property [odb::dbDoubleProperty_find $block floorplan_cell_area]
if {$synth_property eq "NULL"} {
  result utilization 0 "the database holds no synthesized cell area"
} else {
  set synth_area [$synth_property getValue]
  set utilization [expr {($synth_area + $macro_area) / ($width * $height)}]
  result utilization [expr {[near $width $release_width 1e-3] && [near $height $release_height 1e-3]}] \
    [format "outline %.2f x %.2f um, release 1.2's %.2f x %.2f um, %.2f %% at floorplan (cells %.1f um2, macros %.1f um2), %.2f %% placed" \
      $width $height $release_width $release_height [expr {100 * $utilization}] \
      $synth_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc by_x {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

set banks   [lsort -command by_x [instances_of fakeram7_64x256]]
set buffers [lsort -command by_x [instances_of fakeregfile_128x64]]
result macro_count [expr {[llength $banks] == 2 && [llength $buffers] == 4}] \
  "[llength $banks] coefficient banks, [llength $buffers] delay buffer macros"

# Every M4 signal pin of a macro must sit on an M4 track. With the LEF's pin
# offsets this holds when the origin's y is a multiple of 0.048 um.
foreach inst [concat $banks $buffers] {
  set off_track 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set centre [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr pins
    if {![on_grid $centre $m4_offset $m4_pitch]} {
      incr off_track
    }
  }
  set location [$inst getLocation]
  result macro_on_track [expr {$pins > 0 && $off_track == 0}] \
    [format "%s origin (%.3f, %.3f), %d of %d pins off the M4 tracks" \
      [$inst getName] [um [lindex $location 0]] [um [lindex $location 1]] $off_track $pins]
  result macro_fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "[$inst getName] [$inst getPlacementStatus]"
}

if {[llength $banks] == 2} {
  lassign $banks west_bank east_bank
  result bank_orientation [expr {[$west_bank getOrient] eq "MY" && [$east_bank getOrient] eq "R0"}] \
    "[$west_bank getName] [$west_bank getOrient] (pins east), [$east_bank getName] [$east_bank getOrient] (pins west)"
  set top_gaps {}
  foreach bank $banks {
    lappend top_gaps [expr {[$core yMax] - [[$bank getBBox] yMax]}]
  }
  result bank_north [expr {[tcl::mathfunc::min {*}$top_gaps] >= 0 \
    && [tcl::mathfunc::max {*}$top_gaps] < round($m4_pitch * $dbu)}] \
    [format "both banks against the top row, %s um below it" \
      [lmap gap $top_gaps {um $gap}]]
  set channel_x1 [[$west_bank getBBox] xMax]
  set channel_x2 [[$east_bank getBBox] xMin]
  set channel_y1 [[$west_bank getBBox] yMin]
  set channel [um [expr {$channel_x2 - $channel_x1}]]
  result bank_channel [near $channel $channel_width $channel_tolerance] \
    [format "channel %.3f um" $channel]
}
set orientations {}
set south 1
foreach inst $buffers {
  lappend orientations [$inst getOrient]
  set gap [expr {[[$inst getBBox] yMin] - [$core yMin]}]
  if {$gap < 0 || $gap >= round($m4_pitch * $dbu)} {
    set south 0
  }
}
result buffer_orientation [expr {[llength $buffers] > 0 && [lsort -unique $orientations] eq "MY"}] \
  "delay buffer orientations $orientations (pins east)"
result buffer_south $south "delay buffer macros on the bottom row"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No row inside a macro's halo, and once the cells are legalized, no cell.
# A global placement still overlaps, so its cells are only counted.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && \
      ([[$inst getBBox] xMin] % $site_width != 0 || \
       [[$inst getBBox] yMin] % round($row_height * $dbu) != 0)} {
    set legal 0
    break
  }
}
set macro_boxes {}
foreach inst [concat $banks $buffers] {
  set box [$inst getBBox]
  lappend macro_boxes [list \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}
proc in_halo {box} {
  global macro_boxes
  foreach halo $macro_boxes {
    lassign $halo x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      return 1
    }
  }
  return 0
}
set cells_in_halo 0
set cell_names {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [in_halo [$inst getBBox]]} {
    incr cells_in_halo
    lappend cell_names [$inst getName]
  }
}
set rows_in_halo 0
foreach row [$block getRows] {
  if {[in_halo [$row getBBox]]} {
    incr rows_in_halo
  }
}
set intruders [expr {$legal ? $cells_in_halo + $rows_in_halo : $rows_in_halo}]
result macro_halos [expr {$intruders == 0}] \
  [format "%d rows and %d %s cells inside the %.2f x %.2f um halos %s" \
    $rows_in_halo $cells_in_halo [expr {$legal ? "legalized" : "globally placed"}] \
    $halo_x $halo_y [lrange $cell_names 0 3]]

# Channel blockage and density
if {[info exists channel_x1]} {
  set partial 0
  set mouth 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= $channel_x1 && [$box xMax] <= $channel_x2} {
      if {[$box yMin] >= $channel_y1 && [$blockage getMaxDensity] > 0 \
          && [$blockage getMaxDensity] < 100} {
        set partial 1
      }
      if {[$box yMax] <= $channel_y1 && [$box yMax] > $channel_y1 - round(10 * $dbu) \
          && [$blockage isSoft]} {
        set mouth 1
      }
    }
  }
  result channel_blockages [expr {$partial && $mouth}] \
    "partial blockage in the channel $partial, soft blockage at its mouth $mouth"

  set channel_cells 0.0
  set channel_rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x1 [expr {max([$box xMin], $channel_x1)}]
    set x2 [expr {min([$box xMax], $channel_x2)}]
    if {$x2 > $x1 && [$box yMin] >= $channel_y1} {
      set channel_rows [expr {$channel_rows + [um [expr {$x2 - $x1}]] * [um [$box dy]]}]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller] \
        || [[$inst getMaster] getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $channel_x1 && [$box xMax] <= $channel_x2 && [$box yMin] >= $channel_y1} {
      set channel_cells [expr {$channel_cells + [um [$box getDX]] * [um [$box getDY]]}]
    }
  }
  set density [expr {$channel_rows > 0 ? $channel_cells / $channel_rows : 1.0}]
  result channel_density [expr {$density <= $channel_density}] \
    [format "%.1f um2 of cells on %.1f um2 of rows, %.1f %% (limit %.0f %%)" \
      $channel_cells $channel_rows [expr {100 * $density}] [expr {100 * $channel_density}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

proc pin_layer {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc plain_name {bterm} {
  return [string map {\\ {}} [$bterm getName]]
}

set wrong_side {}
set wrong_layer {}
set unplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [plain_name $bterm]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
    lappend unplaced $name
    continue
  }
  switch -regexp -- $name {
    {^ifft_}     { set side east;  set layers {M4} }
    {^chain_n_}  { set side north; set layers {M5} }
    {^chain_s_}  { set side south; set layers {M5} }
    {^(fft_|err_|reg_|scan_|test_mode|clk|clk_reg|rst_n|rst_reg_n)} {
      set side west; set layers {M4}
    }
    default      { set side unknown; set layers {} }
  }
  if {[pin_side $bterm] ne $side} {
    lappend wrong_side "$name ([pin_side $bterm])"
  }
  foreach layer [pin_layer $bterm] {
    if {$layer ni $layers} {
      lappend wrong_layer "$name ($layer)"
    }
  }
}
result pins_placed [expr {[llength $unplaced] == 0}] \
  "$signal_pins signal pins, unplaced: [lrange $unplaced 0 4]"
result pin_sides [expr {[llength $wrong_side] == 0}] \
  "[llength $wrong_side] off their edge [lrange $wrong_side 0 4]"
result pin_layers [expr {[llength $wrong_layer] == 0}] \
  "[llength $wrong_layer] on another layer [lrange $wrong_layer 0 4]"

set clock [$block findBTerm clk]
if {$clock eq "NULL"} {
  result clock_pin 0 "no port clk"
} else {
  set box [$clock getBBox]
  set clock_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  result clock_pin [expr {[pin_side $clock] eq "west" && [near $clock_y [expr {$height / 2}] 0.1]}] \
    [format "clk at y %.3f um on the %s edge, middle %.3f um" $clock_y [pin_side $clock] \
      [expr {$height / 2}]]
}

# Pins keep clear of the supply straps on their layer
set supply_boxes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M4 M5 M6}} {
        lappend supply_boxes [list [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set pin_clearance [expr {round(0.032 * $dbu)}]
set touching {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      foreach strap $supply_boxes {
        lassign $strap strap_layer x1 y1 x2 y2
        if {$strap_layer eq $layer && [$box xMin] < $x2 + $pin_clearance \
            && [$box xMax] > $x1 - $pin_clearance && [$box yMin] < $y2 + $pin_clearance \
            && [$box yMax] > $y1 - $pin_clearance} {
          lappend touching [plain_name $bterm]
        }
      }
    }
  }
}
result pins_clear_of_straps [expr {[llength $touching] == 0}] \
  "[llength $touching] pins within 0.032 um of a supply strap [lrange $touching 0 4]"

# Outgoing bins leave at the height of the incoming ones
set order_misses 0
set order_pins 0
foreach bterm [$block getBTerms] {
  set name [plain_name $bterm]
  if {![string match ifft_* $name]} {
    continue
  }
  incr order_pins
  set partner [$block findBTerm [string range [$bterm getName] 1 end]]
  if {$partner eq "NULL" || [[$partner getBBox] yMin] != [[$bterm getBBox] yMin] \
      || [pin_layer $partner] ne [pin_layer $bterm]} {
    incr order_misses
  }
}
result bin_order [expr {$order_pins > 0 && $order_misses == 0}] \
  "$order_misses of $order_pins east pins not level with their west bin pin"

# Chain partners: same x, layer and width on the opposite edge
set chain_misses {}
set chain_pairs 0
set chain_x {}
foreach bterm [$block getBTerms] {
  set name [plain_name $bterm]
  if {![string match chain_n_* $name]} {
    continue
  }
  incr chain_pairs
  set partner [$block findBTerm [regsub {^chain_n_} [$bterm getName] chain_s_]]
  if {$partner eq "NULL"} {
    lappend chain_misses "$name (no partner)"
    continue
  }
  set north [$bterm getBBox]
  set south [$partner getBBox]
  lappend chain_x [list [$north xMin] [$north xMax]]
  if {[$north xMin] != [$south xMin] || [$north xMax] != [$south xMax] \
      || [pin_layer $bterm] ne [pin_layer $partner] \
      || [pin_side $bterm] ne "north" || [pin_side $partner] ne "south"} {
    lappend chain_misses $name
  }
}
result chain_partners [expr {$chain_pairs > 0 && [llength $chain_misses] == 0}] \
  "$chain_pairs north pins, [llength $chain_misses] unmatched [lrange $chain_misses 0 4]"

# ----------------------------------------------------------------------------
# Routing layers, seam and M7 reservation
# ----------------------------------------------------------------------------

set settings [read [open $common_script]]
set min_layer ""
set max_layer ""
regexp {set min_routing_layer\s+(\S+)} $settings -> min_layer
regexp {set max_routing_layer\s+(\S+)} $settings -> max_layer
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach layer [pin_layer $bterm] {
    if {[$bterm getSigType] ni {POWER GROUND} && $layer in {M8 M9}} {
      incr high_pins
    }
  }
}
result routing_layers [expr {$min_layer eq "M2" && $max_layer eq "M7" && $high_pins == 0}] \
  "flow routes signals on $min_layer to $max_layer, $high_pins signal pins above M7"

# Merge obstruction spans along one edge of one layer
proc edge_spans {layer_name y1 y2} {
  global block
  set spans {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer_name} {
      continue
    }
    if {[$box yMin] <= $y1 && [$box yMax] >= $y2} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x1 x2
    if {[llength $merged] && $x1 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x2)}]
    } else {
      lappend merged [list $x1 $x2]
    }
  }
  return $merged
}

set seam [expr {round($seam_depth * $dbu)}]
foreach layer {M2 M3 M4 M5 M6 M7} {
  set problems {}
  foreach {edge y1 y2} [list south [$die yMin] [expr {[$die yMin] + $seam}] \
                             north [expr {[$die yMax] - $seam}] [$die yMax]] {
    set spans [edge_spans $layer $y1 $y2]
    set gaps {}
    set x [$die xMin]
    foreach span $spans {
      lassign $span x1 x2
      if {$x1 > $x} {
        lappend gaps [list $x $x1]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < [$die xMax]} {
      lappend gaps [list $x [$die xMax]]
    }
    if {$layer ne "M5"} {
      if {[llength $gaps]} {
        lappend problems "$edge has [llength $gaps] openings"
      }
      continue
    }
    # M5 opens at the chain pins and nowhere else
    set unexplained 0
    foreach gap $gaps {
      lassign $gap g1 g2
      set holds 0
      foreach pin $chain_x {
        if {[lindex $pin 0] >= $g1 && [lindex $pin 1] <= $g2} {
          incr holds
        }
      }
      if {$holds != 1} {
        incr unexplained
      }
    }
    if {$unexplained || [llength $gaps] != [llength $chain_x]} {
      lappend problems "$edge has [llength $gaps] openings for [llength $chain_x] chain pins"
    }
  }
  result seam_$layer [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems ", "] : \
      "blocked $seam_depth um deep along north and south"}]
}

# Every third M7 track, from the west edge, is blocked over the full height
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] == [$die yMin] \
      && [$box yMax] == [$die yMax]} {
    lappend reserved [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set phases {}
set off_track 0
foreach x $reserved {
  if {![on_grid $x $m7_offset $m7_pitch]} {
    incr off_track
  } else {
    lappend phases [expr {int(round(($x - $m7_offset) / $m7_pitch)) % 3}]
  }
}
set phases [lsort -unique $phases]
set tracks [expr {int(floor(($width - $m7_offset) / $m7_pitch)) + 1}]
set expected 0
if {[llength $phases] == 1} {
  for {set track [lindex $phases 0]} {$track < $tracks} {incr track 3} {
    if {$m7_offset + $track * $m7_pitch + 0.016 <= $width} {
      incr expected
    }
  }
}
result m7_reservation [expr {[llength $phases] == 1 && $off_track == 0 && \
  [llength [lsort -unique $reserved]] == $expected}] \
  "[llength $reserved] of $tracks M7 tracks blocked, $off_track off track, phases $phases"

# No supply shape on a reserved track
set reserved_spans {}
foreach x $reserved {
  lappend reserved_spans [list [expr {round(($x - 0.016) * $dbu)}] [expr {round(($x + 0.016) * $dbu)}]]
}
set reserved_spans [lsort -integer -index 0 $reserved_spans]
proc hits_reserved {x1 x2} {
  global reserved_spans
  foreach span $reserved_spans {
    if {[lindex $span 0] >= $x2} {
      return 0
    }
    if {[lindex $span 1] > $x1} {
      return 1
    }
  }
  return 0
}
proc via_of {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return $via
}

# Absolute shapes of one layer of a via
proc via_rects {sbox layer_name} {
  set via [via_of $sbox]
  if {$via eq "NULL"} {
    return {}
  }
  set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
  set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
  set rects {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
      lappend rects [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $rects
}

set supply_hits 0
set supply_m7 0
array set stacks {VDD 0 VSS 0}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set rects [via_rects $box M7]
      } elseif {[[$box getTechLayer] getName] eq "M7"} {
        set rects [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      } else {
        set rects {}
      }
      if {[$box isVia] && [llength $rects]} {
        incr stacks($net_name)
      }
      foreach rect $rects {
        incr supply_m7
        if {[hits_reserved [lindex $rect 0] [lindex $rect 2]]} {
          incr supply_hits
        }
      }
    }
  }
}
result m8_joined [expr {$stacks(VDD) > 0 && $stacks(VSS) > 0}] \
  "M6 to M8 stack vias: VDD $stacks(VDD), VSS $stacks(VSS)"
result m7_supply_clear [expr {$supply_hits == 0}] \
  "$supply_hits of $supply_m7 supply shapes on M7 touch a reserved track"

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set m8_close 0
set m8_count 0
set m9_short 0
set m9_count 0
set m9_pins 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      switch [[$box getTechLayer] getName] {
        M8 {
          incr m8_count
          if {[$box yMin] - [$die yMin] < round($m8_clearance * $dbu) || \
              [$die yMax] - [$box yMax] < round($m8_clearance * $dbu)} {
            incr m8_close
          }
        }
        M9 {
          incr m9_count
          if {[$box yMin] != [$die yMin] || [$box yMax] != [$die yMax]} {
            incr m9_short
          }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {"M9" in [pin_layer $bterm]} {
      incr m9_pins
    }
  }
}
result m8_straps [expr {$m8_count > 0 && $m8_close == 0}] \
  "$m8_count M8 straps, $m8_close closer than $m8_clearance um to the north or south edge"
result m9_straps [expr {$m9_count > 0 && $m9_short == 0 && $m9_pins >= 2}] \
  "$m9_count M9 straps, $m9_short short of the edges, $m9_pins supply terminals on M9"

# Each macro reaches both supplies through vias onto its M4 bars
foreach inst [concat $banks $buffers] {
  set box [$inst getBBox]
  set reached {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set vias 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] || [$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax] \
            || [$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} {
          continue
        }
        set via [via_of $wire]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M4"} {
          incr vias
        }
      }
    }
    set iterm [$inst findITerm $net_name]
    if {$vias > 0 && $iterm ne "NULL" && [$iterm getNet] eq $net} {
      lappend reached $net_name
    }
  }
  result macro_supply [expr {[llength $reached] == 2}] "[$inst getName] joined to $reached"
}

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

set unplaced_cells 0
set std_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr std_cells
  if {![$inst isPlaced]} {
    incr unplaced_cells
  }
}
result cells_placed [expr {$unplaced_cells == 0}] "$unplaced_cells of $std_cells cells unplaced"

# Supply pins of every instance on VDD and VSS
set supply_pins 0
set loose_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend loose_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supplies [expr {$supply_pins > 0 && [llength $loose_supplies] == 0}] \
  "[llength $loose_supplies] of $supply_pins supply pins off VDD and VSS [lrange $loose_supplies 0 4]"

# Follow each chain from scan_in through SI pins and buffers to scan_out
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match SDF* $master]} {
    incr flops
    if {[string match SDF* $master]} {
      incr scan_flops
    }
  }
}
result scan_flops [expr {$flops > 0 && $scan_flops == $flops}] \
  "$scan_flops of $flops flops are scan flops"

# Next SI pin or scan_out port behind a net, through repair buffers and
# inverters, searched breadth first. Returns {flop SI-pin}, {port terminal}
# or nothing.
proc next_in_chain {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [plain_name $bterm]]} {
          return [list port $bterm]
        }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $iterm]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend next [$pin getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}

set chain_reports {}
set chain_fails 0
set chain_ports 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [plain_name $bterm]]} {
    continue
  }
  incr chain_ports
  set index [regsub {^scan_in} [plain_name $bterm] {}]
  set net [$bterm getNet]
  set length 0
  set ended ""
  set steps 0
  while {$net ne "NULL" && $steps < 20000} {
    incr steps
    lassign [next_in_chain $net] kind found
    if {$kind eq "port"} {
      set ended [regsub {^scan_out} [plain_name $found] {}]
      break
    }
    if {$kind ne "flop"} {
      break
    }
    incr length
    set net [[[$found getInst] findITerm QN] getNet]
  }
  if {$ended ne $index || $length == 0 || $length > $max_chain_length} {
    incr chain_fails
  }
  lappend chain_reports "$index:$length[expr {$ended eq $index ? "" : "->out$ended"}]"
}
result scan_chains [expr {$chain_ports > 0 && $chain_fails == 0}] \
  "$chain_ports chains (index:flops) [join $chain_reports { }], $chain_fails broken or over $max_chain_length"

finish
