# ============================================================================
# pdn.tcl : power grid from M1 rails to M9 supply pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Upper straps
# Strap offsets are centres, and each M5 and M6 pair starts with VSS. M8
# straps lie over every second M6 strap pair, VDD over a VDD strap and VSS
# over the VSS strap of the next pair, so short via stacks can join them.
# The outer straps stay at least 0.5 um from the north and south edges.
set m8_width   1.6
set m8_pitch   [expr {2 * $m6_pitch}]
set edge_clearance 0.5
set m6_vss_y   $m6_offset
set m6_vdd_y   [expr {$m6_offset + $m6_width + $m6_spacing}]
foreach {net_name m8_y} [list VDD [expr {$m6_vdd_y + $m6_pitch}] \
                              VSS [expr {$m6_vss_y + 2 * $m6_pitch}]] {
  set m8_offset($net_name) $m8_y
  set m8_count($net_name) [expr {int(floor(($core_height - $edge_clearance \
    - $m8_width / 2 - $m8_y) / $m8_pitch)) + 1}]
}

# M9 straps run the full height, so they join those of the abutted copies.
set m9_width   1.6
set m9_pitch   10.8
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
set m9_offset  5.4

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset -starts_with GROUND
foreach net_name {VDD VSS} {
  add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
    -offset $m8_offset($net_name) -number_of_straps $m8_count($net_name) -nets $net_name
}
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# A register file draws about 12 mA from the 8.4 um of its M4 supply bars.
# Crossed only by the core straps, one or two M5 straps and a via on each bar
# carried it, and the drop at the register files was 2.3% (run R04). Straps
# at 1.08 um over every macro put six to eight of each supply on a register
# file and about 30 on a bank.
define_pdn_grid -macro -cells $macro_masters -name sram -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch 1.08 -offset $m5_offset -starts_with GROUND
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# M6 to M8 via stacks
# Each stack is one M7 track wide and sits on a free track, so no supply
# shape lands on a track reserved for the top level. Cuts stand 0.08 um
# apart along the strap, which keeps the deck's 45 nm V6 spacing that
# pdngen's own arrays break. A stack on every third track (0.192 um) feeds
# the register files, which draw 12 mA each through three M8 straps, and
# took their drop from 7.7 to 6.2 mV in a regridding trial on run R06.
set via67       [$tech findVia VIA67]
set via78       [$tech findVia VIA78]
set stack_phase [expr {($m7_reserved_phase + 1) % 3}]
set stack_step  [expr {3 * $m7_track_pitch}]
set cut_pitch   0.08
set stacks 0
foreach net_name {VDD VSS} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set m6_boxes {}
  set m8_boxes {}
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      continue
    }
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    switch [[$box getTechLayer] getName] {
      M6 { lappend m6_boxes $rect }
      M8 { lappend m8_boxes $rect }
    }
  }
  foreach upper $m8_boxes {
    lassign $upper ux1 uy1 ux2 uy2
    foreach lower $m6_boxes {
      lassign $lower lx1 ly1 lx2 ly2
      if {$ly1 < $uy1 || $ly2 > $uy2} {
        continue
      }
      set x1 [expr {max($ux1, $lx1) + [to_dbu $edge_clearance]}]
      set x2 [expr {min($ux2, $lx2) - [to_dbu $edge_clearance]}]
      set y_mid [expr {($ly1 + $ly2) / 2}]
      set x [expr {$m7_track_offset + $stack_phase * $m7_track_pitch}]
      while {[to_dbu $x] < $x2} {
        set xc [to_dbu $x]
        if {$xc > $x1} {
          odb::dbSBox_create $swire [$tech findLayer M7] \
            [expr {$xc - [to_dbu 0.016]}] $ly1 [expr {$xc + [to_dbu 0.016]}] $ly2 STRIPE
          foreach offset {-1 0 1} {
            set yc [expr {$y_mid + $offset * [to_dbu $cut_pitch]}]
            odb::dbSBox_create $swire $via67 $xc $yc STRIPE
            odb::dbSBox_create $swire $via78 $xc $yc STRIPE
          }
          incr stacks
        }
        set x [expr {$x + $stack_step}]
      }
    }
  }
}
puts "M6 to M8 via stacks: $stacks"
