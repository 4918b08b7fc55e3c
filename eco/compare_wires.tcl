# ============================================================================
# compare_wires.tcl : wiring and cell differences between two databases
# ============================================================================

set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/wire_shapes.tcl

proc load_block {path} {
  if {![file exists $path]} {
    error "compare_wires: no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

set before [load_block $::env(ECO_COMPARE_BEFORE)]
set after  [load_block $::env(ECO_COMPARE_AFTER)]

set listed {}
set list_file [open $::env(ECO_ROUTE_NETS)]
foreach line [split [read $list_file] \n] {
  set name [string trim $line]
  if {$name ne "" && [string index $name 0] ne "#"} {
    dict set listed $name 1
  }
}
close $list_file

set lines {}
proc report {line} {
  lappend ::lines $line
  puts $line
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

# Signal wire, special wires, type and pins of a net, as lists that compare
# equal exactly when nothing of the net changed
proc net_shapes {net} {
  set shapes {}
  if {[$net getWire] ne "NULL"} {
    set shapes [wire_shapes [$net getWire]]
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set box_xy [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [list svia [$via getName] {*}$box_xy]
      } else {
        lappend shapes [list sbox [[$box getTechLayer] getName] {*}$box_xy]
      }
    }
  }
  return [lsort $shapes]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}

proc net_kind {net} {
  return [list [$net getSigType] special=[$net isSpecial] wire=[$net getWireType]]
}

# Layers that a shape is drawn on
proc shape_layers {block shape} {
  if {[lindex $shape 0] in {via svia}} {
    return [via_layers $block [lindex $shape 1]]
  }
  return [list [lindex $shape 1]]
}

proc count_shapes {shapes} {
  set counts {}
  foreach shape $shapes {
    dict incr counts $shape
  }
  return $counts
}

set names {}
foreach net [$before getNets] {
  dict set names [$net getName] 1
}
foreach net [$after getNets] {
  dict set names [$net getName] 1
}

set differing  {}
set unlisted   {}
set layer_added   {}
set layer_removed {}
foreach name [lsort [dict keys $names]] {
  set old [$before findNet $name]
  set new [$after findNet $name]
  set old_shapes {}
  set new_shapes {}
  set notes {}
  if {$old eq "NULL"} {
    lappend notes "new net"
  } else {
    set old_shapes [net_shapes $old]
  }
  if {$new eq "NULL"} {
    lappend notes "net removed"
  } else {
    set new_shapes [net_shapes $new]
  }
  if {$old ne "NULL" && $new ne "NULL"} {
    if {[net_kind $old] ne [net_kind $new]} {
      lappend notes "[net_kind $old] -> [net_kind $new]"
    }
    if {[net_pins $old] ne [net_pins $new]} {
      lappend notes "pins changed"
    }
  }
  if {$old_shapes eq $new_shapes && ![llength $notes]} {
    continue
  }

  # Shapes added and removed, counted by layer
  set old_counts [count_shapes $old_shapes]
  set new_counts [count_shapes $new_shapes]
  set added   0
  set removed 0
  set layers  {}
  dict for {shape count} $new_counts {
    set extra [expr {$count - ([dict exists $old_counts $shape] ? [dict get $old_counts $shape] : 0)}]
    if {$extra > 0} {
      incr added $extra
      foreach layer [shape_layers $after $shape] {
        dict incr layer_added $layer $extra
        dict set layers $layer 1
      }
    }
  }
  dict for {shape count} $old_counts {
    set missing [expr {$count - ([dict exists $new_counts $shape] ? [dict get $new_counts $shape] : 0)}]
    if {$missing > 0} {
      incr removed $missing
      foreach layer [shape_layers $before $shape] {
        dict incr layer_removed $layer $missing
        dict set layers $layer 1
      }
    }
  }
  set status listed
  if {![dict exists $listed $name]} {
    set status UNLISTED
    lappend unlisted $name
  }
  lappend differing $name
  report [format "%-8s %-48s added %4d  removed %4d  layers %-24s %s" \
    $status $name $added $removed [lsort [dict keys $layers]] [join $notes ", "]]
}

# ----------------------------------------------------------------------------
# Cells and pins
# ----------------------------------------------------------------------------

# Every cell, fill included, must keep its master, place and status
proc cell_table {block} {
  set table {}
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $table
}

set old_cells [cell_table $before]
set new_cells [cell_table $after]
set cell_changes {}
dict for {name entry} $old_cells {
  if {![dict exists $new_cells $name]} {
    lappend cell_changes "$name removed"
  } elseif {[dict get $new_cells $name] ne $entry} {
    lappend cell_changes "$name $entry -> [dict get $new_cells $name]"
  }
}
dict for {name entry} $new_cells {
  if {![dict exists $old_cells $name]} {
    lappend cell_changes "$name added"
  }
}
foreach change [lrange $cell_changes 0 19] {
  report "cell     $change"
}

proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $boxes]
}

set pin_changes 0
foreach bterm [$before getBTerms] {
  set other [$after findBTerm [$bterm getName]]
  if {$other eq "NULL" || [pin_boxes $bterm] ne [pin_boxes $other]} {
    incr pin_changes
    report "pin      [$bterm getName] changed"
  }
}
if {[llength [$before getBTerms]] != [llength [$after getBTerms]]} {
  incr pin_changes
  report "pin      count [llength [$before getBTerms]] -> [llength [$after getBTerms]]"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

report ""
report [format "%-6s %8s %8s" layer added removed]
set all_layers [lsort -unique [concat [dict keys $layer_added] [dict keys $layer_removed]]]
foreach layer $all_layers {
  set added   [expr {[dict exists $layer_added $layer] ? [dict get $layer_added $layer] : 0}]
  set removed [expr {[dict exists $layer_removed $layer] ? [dict get $layer_removed $layer] : 0}]
  report [format "%-6s %8d %8d" $layer $added $removed]
}
report ""
report "nets compared      [dict size $names]"
report "nets differing     [llength $differing]"
report "unlisted differing [llength $unlisted]"
report "cells changed      [llength $cell_changes] of [dict size $old_cells]"
report "pins changed       $pin_changes"
report "layers touched     $all_layers"

if {[info exists ::env(ECO_COMPARE_REPORT)]} {
  set out [open $::env(ECO_COMPARE_REPORT) w]
  puts $out [join $lines \n]
  close $out
}

if {[llength $unlisted] || [llength $cell_changes] || $pin_changes} {
  error "compare_wires: [llength $unlisted] unlisted nets differ\
    ([lrange $unlisted 0 9]), [llength $cell_changes] cells and $pin_changes pins changed"
}
puts "compare_wires: only listed nets differ"
