# ============================================================================
# wire_shapes.tcl : shapes of a routed net, patches included
# ============================================================================

# Layer, x and y of the point that a wire code at index refers back to, read
# as the wire decoder does: the first x, y and layer found walking back, with
# a junction jumping to the point it branches from.
proc wire_anchor {wire index} {
  set block [$wire getBlock]
  set tech  [$block getTech]
  set x     ""
  set y     ""
  set layer ""
  while {$index >= 0} {
    set code [$wire getOpcode $index]
    set data [$wire getData $index]
    switch [expr {$code & 0x1f}] {
      0 - 1 {
        if {$layer eq ""} {
          set layer [odb::dbTechLayer_getTechLayer $tech $data]
        }
      }
      2 {
        set index $data
        continue
      }
      4 {
        if {$x eq ""} {
          set x $data
        }
      }
      5 {
        if {$y eq ""} {
          set y $data
        }
      }
      7 - 8 {
        if {$layer eq ""} {
          if {($code & 0x1f) == 7} {
            set via [odb::dbVia_getVia $block $data]
          } else {
            set via [odb::dbTechVia_getTechVia $tech $data]
          }
          if {$code & 0x80} {
            set layer [$via getTopLayer]
          } else {
            set layer [$via getBottomLayer]
          }
        }
      }
    }
    if {$x ne "" && $y ne "" && $layer ne ""} {
      return [list $layer $x $y]
    }
    incr index -1
  }
  error "wire of net [[$wire getNet] getName]: no point before code $index"
}

# Patch rectangles of a wire, in the order of the wire, as offsets and as
# boxes. The path iterator leaves them out, and the decoder's getRect takes
# references that Tcl can't pass, so the codes are read directly.
proc wire_patches {wire} {
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} {
      continue
    }
    set offsets {}
    foreach step {0 1 2 3} {
      lappend offsets [$wire getData [expr {$index + $step}]]
    }
    lassign [wire_anchor $wire [expr {$index - 1}]] layer x y
    lassign $offsets dx1 dy1 dx2 dy2
    lappend patches [list $offsets $layer \
      [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    incr index 3
  }
  return $patches
}

# Every shape of a wire: {seg LAYER x1 y1 x2 y2}, {via VIA x y} and
# {patch LAYER x1 y1 x2 y2}
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set pshape   [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {[$shape isVia]} {
        set point [$pshape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] [$point getX] [$point getY]]
      } else {
        lappend shapes [list seg [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach patch [wire_patches $wire] {
    lassign $patch offsets layer x1 y1 x2 y2
    lappend shapes [list patch [$layer getName] $x1 $y1 $x2 $y2]
  }
  return $shapes
}

# Names of the layers that a via draws on, bottom metal, cut and top metal
proc via_layers {block via_name} {
  set via [[$block getTech] findVia $via_name]
  if {$via eq "NULL"} {
    set via [$block findVia $via_name]
  }
  if {$via eq "NULL"} {
    error "no via $via_name"
  }
  set names {}
  foreach box [$via getBoxes] {
    lappend names [[$box getTechLayer] getName]
  }
  return [lsort -unique $names]
}
