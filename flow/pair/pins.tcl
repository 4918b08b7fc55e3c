# ============================================================================
# pins.tcl : pair pins facing the slice pins they feed
# ============================================================================

# A port that feeds one slice pin takes that pin's layer, width and offset on
# the facing die edge, so every port net runs straight across the ring. The
# ports shared by both slices sit on the west edge at the seam, halfway
# between the two slices' pins.
set die_x2 [to_dbu $die_width]
set die_y2 [to_dbu $die_height]

# Shared ports, spaced like the slice's own side pins
set m4_offset 0.012
set m4_pitch  0.048
set seam_track [expr {$m4_offset + round(($seam_y - $m4_offset) / $m4_pitch) * $m4_pitch}]
set shared_slots {clk 0 scan_en 0.48 test_mode 0.96 clk_reg -0.96}

set placed 0
foreach bterm [$block getBTerms] {
  set name  [$bterm getName]
  set net   [$bterm getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }

  if {[dict exists $shared_slots $name]} {
    set y [expr {$seam_track + [dict get $shared_slots $name]}]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] \
      -pin_size {0.24 0.024} -force_to_die_boundary
    incr placed
    continue
  }
  if {[llength $sinks] != 1} {
    error "$name reaches [llength $sinks] slice pins"
  }

  # Slice pin in die coordinates
  set iterm [lindex $sinks 0]
  set inst_box [[$iterm getInst] getBBox]
  set pin_box  [$iterm getBBox]
  set layer    [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set x1 [$pin_box xMin]
  set y1 [$pin_box yMin]
  set x2 [$pin_box xMax]
  set y2 [$pin_box yMax]
  set width  [expr {double(max($x2 - $x1, $y2 - $y1)) / $dbu}]
  set across [expr {double(min($x2 - $x1, $y2 - $y1)) / $dbu}]
  set xc [expr {($x1 + $x2) / 2.0 / $dbu}]
  set yc [expr {($y1 + $y2) / 2.0 / $dbu}]

  if {$x1 == [$inst_box xMin]} {
    set location [list 0 $yc]
    set size [list $width $across]
  } elseif {$x2 == [$inst_box xMax]} {
    set location [list $die_width $yc]
    set size [list $width $across]
  } elseif {$y2 == [$inst_box yMax]} {
    set location [list $xc $die_height]
    set size [list $across $width]
  } elseif {$y1 == [$inst_box yMin]} {
    set location [list $xc 0]
    set size [list $across $width]
  } else {
    error "$name: slice pin [[$iterm getMTerm] getName] is on no edge"
  }
  place_pin -pin_name $name -layer [$layer getName] -location $location \
    -pin_size $size -force_to_die_boundary
  incr placed
}
puts "pins placed: $placed of [llength [$block getBTerms]]"
