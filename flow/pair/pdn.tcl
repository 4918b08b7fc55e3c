# ============================================================================
# pdn.tcl : ring grid joined to the slices' M9 straps
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 straps
# The slice's straps are taken from its abstract and continued over the
# whole die at the same pitch. That puts one more VSS strap in the west ring
# and one more VDD strap in the east ring. M9 carries the slices' whole
# current from the bumps, so each slice pin gets a group of three pair
# straps where the pins leave room, else one. The deck allows no M9 wider
# than 2.0 um, and wide M9 needs 1.0 um of spacing.
set m9_boxes {}
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M9" && [$box yMin] == 0 \
          && [$box yMax] == [$slice_master getHeight]} {
        lappend m9_boxes [list [$box xMin] [$box xMax] [$mterm getSigType]]
      }
    }
  }
}
set m9_boxes [lsort -integer -index 0 $m9_boxes]
lassign [lindex $m9_boxes 0] first_x1 first_x2 first_type
set second_x1 [lindex $m9_boxes 1 0]
set m9_width  [expr {double($first_x2 - $first_x1) / $dbu}]
set m9_pitch  [expr {2.0 * ($second_x1 - $first_x1) / $dbu}]
set m9_first  [expr {$ring + double($first_x1 + $first_x2) / 2 / $dbu}]
set m9_offset [expr {fmod($m9_first, $m9_pitch / 2)}]
set m9_steps  [expr {round(($m9_first - $m9_offset) / ($m9_pitch / 2))}]
set m9_starts [expr {$m9_steps % 2 == 0 ? $first_type : \
  ($first_type eq "POWER" ? "GROUND" : "POWER")}]
set m9_strap_width 2.0
set m9_group_step  3.0
set m9_spacing     1.0
if {$m9_pitch / 2 >= 2 * $m9_group_step + $m9_strap_width + $m9_spacing} {
  set m9_group {-1 0 1}
} else {
  set m9_group {0}
}
puts [format "M9 straps  %d x %.3f um on %.3f um pins, pitch %.3f um, first at %.3f um (%s)" \
  [llength $m9_group] $m9_strap_width $m9_width $m9_pitch $m9_offset $m9_starts]

# M8 straps
# Pair straps run in the gaps between the slice's own M8 straps, which are
# obstructions in its abstract, so they cross the slices and tie the M9
# straps together as well as feeding the ring. Each is as wide as its gap
# allows with the 1.0 um spacing that the deck asks of wide M8.
set m8_bands {}
foreach box [$slice_master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M8"} {
    lappend m8_bands [list [$box yMin] [$box yMax]]
  }
}
set m8_bands [lsort -integer -index 0 $m8_bands]
set m8_max_width 1.6
set m8_spacing   1.05
set m8_period    [expr {double([lindex $m8_bands 2 0] - [lindex $m8_bands 0 0]) / $dbu}]
set core_y       [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set m8_offsets   {}
set m8_slice_offsets {}
set m8_widths    {}
foreach lower [lrange $m8_bands 0 1] upper [lrange $m8_bands 1 2] {
  set gap [expr {double([lindex $upper 0] - [lindex $lower 1]) / $dbu}]
  set width [expr {min($m8_max_width, floor(($gap - 2 * $m8_spacing) / 0.08) * 0.08)}]
  if {$width < 1.0} {
    error [format "M8 gap of %.3f um in the slice is too narrow" $gap]
  }
  set centre [expr {$ring + double([lindex $lower 1] + [lindex $upper 0]) / 2 / $dbu}]
  lappend m8_offsets [expr {fmod($centre - $core_y, $m8_period)}]
  lappend m8_slice_offsets [expr {fmod($centre - $ring, $m8_period)}]
  lappend m8_widths $width
}
puts [format "M8 straps  pitch %.3f um, VSS %.2f um wide at %.3f um, VDD %.2f um wide at %.3f um" \
  $m8_period [lindex $m8_widths 0] [lindex $m8_offsets 0] [lindex $m8_widths 1] [lindex $m8_offsets 1]]

# Ring grid
# Rails, M5 and M6 follow the slice's pattern. M7 straps exist only in the
# rings, where they join M6 to M8, and pdngen cuts them over the slices. Their
# phase puts one pair in each side ring.
define_pdn_grid -name ring -voltage_domains CORE -pins M9
add_pdn_stripe -grid ring -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid ring -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid ring -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset 1.5 -starts_with GROUND
add_pdn_stripe -grid ring -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset 0.513 -starts_with GROUND
add_pdn_stripe -grid ring -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 \
  -offset 0.6 -starts_with GROUND
foreach net_name {VSS VDD} offset $m8_offsets width $m8_widths {
  add_pdn_stripe -grid ring -layer M8 -width $width -pitch $m8_period \
    -offset $offset -nets $net_name -extend_to_boundary
}
set m9_first_net [expr {$m9_starts eq "POWER" ? "VDD" : "VSS"}]
set m9_other_net [expr {$m9_starts eq "POWER" ? "VSS" : "VDD"}]
foreach net_name [list $m9_first_net $m9_other_net] \
        centre [list $m9_offset [expr {$m9_offset + $m9_pitch / 2}]] {
  foreach step $m9_group {
    set offset [expr {$centre + $step * $m9_group_step}]
    if {$offset - $m9_strap_width / 2 < 0} {
      continue
    }
    add_pdn_stripe -grid ring -layer M9 -width $m9_strap_width -pitch $m9_pitch \
      -offset $offset -nets $net_name -extend_to_boundary
  }
}
add_pdn_connect -grid ring -layers {M1 M2}
add_pdn_connect -grid ring -layers {M2 M5}
add_pdn_connect -grid ring -layers {M5 M6}
add_pdn_connect -grid ring -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid ring -layers {M7 M8}
add_pdn_connect -grid ring -layers {M8 M9} -cut_pitch 0.114

# Slice grid
# The outer straps of each group over the slices, if any, and vias from the
# pair's M8 straps to them and to the slices' M9 supply pins
define_pdn_grid -macro -cells cdeq_slice -name slice -voltage_domains CORE \
  -grid_over_boundary
foreach net_name [list $m9_first_net $m9_other_net] \
        centre [list [expr {$m9_offset - $ring}] [expr {$m9_offset - $ring + $m9_pitch / 2}]] {
  foreach step [lsearch -all -inline -not $m9_group 0] {
    set offset [expr {fmod($centre + $step * $m9_group_step + $m9_pitch, $m9_pitch)}]
    add_pdn_stripe -grid slice -layer M9 -width $m9_strap_width -pitch $m9_pitch \
      -offset $offset -nets $net_name
  }
}
# The slice is not a whole number of M8 periods tall, so the ring's M8
# straps miss the gaps of u_north. Each slice gets M8 straps of its own in
# its gaps, which over u_south lie on the ring's.
foreach net_name {VSS VDD} offset $m8_slice_offsets width $m8_widths {
  add_pdn_stripe -grid slice -layer M8 -width $width -pitch $m8_period \
    -offset $offset -nets $net_name
}
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch 0.114

pdngen

# M9 straps on the slice pins
# pdngen keeps its straps off the slices' M9 pins and ends the others at
# their last via, so every strap over the slices is drawn again here from
# die edge to die edge, the middle one of a group over the pin. The bumps then
# land on the pair's own wires wherever they sit.
set m9_layer [[ord::get_db_tech] findLayer M9]
set m9_half  [expr {[to_dbu $m9_strap_width] / 2}]
set m9_drawn 0
foreach net_name {VDD VSS} type {POWER GROUND} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  foreach strap $m9_boxes {
    lassign $strap x1 x2 strap_type
    if {$strap_type ne $type} {
      continue
    }
    foreach step $m9_group {
      set centre [expr {[to_dbu $ring] + ($x1 + $x2) / 2 + $step * [to_dbu $m9_group_step]}]
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m9_layer \
            && [$box xMin] + [$box xMax] == 2 * $centre} {
          odb::dbSBox_destroy $box
        }
      }
      odb::dbSBox_create $swire $m9_layer [expr {$centre - $m9_half}] 0 \
        [expr {$centre + $m9_half}] $die_y2 STRIPE
      incr m9_drawn
    }
  }
}
puts "M9 straps drawn over the slices: $m9_drawn"
