# ============================================================================
# floorplan.tcl : outline, macros, pins, keep-outs, taps and grid
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_verilog $build_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# Synthesized area
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The outline is that of release 1.2, sized at the 1.0 GHz grade to 52% of
# the synthesized area and fixed since, so that the array plan takes the
# macro at both grades. It is twice as wide as tall, 46 groups of 8 rows
# (2.16 um) high. The rows stop one row short of the north and south edges,
# so no rail, well or cell meets the abutted copy at the seam, and the macros
# and the seam blockage keep clear of each other.
set row_height  0.270
set core_height [expr {46 * 8 * $row_height}]
set core_width  [expr {2 * $core_height}]
set row_y1      $row_height
set row_y2      [expr {$core_height - $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline    %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
  $core_width $core_height $cell_area $macro_area [expr {100 * $utilization}]]

# Kept in the database for the floorplan check
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 $row_y1 $core_width $row_y2] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
read_constraints

# Supply strap pattern
# Pins and via stacks keep clear of these straps, so they are set here. M5
# has half the M6 pitch, because a rail carries the current of a clock
# buffer no further than 1.35 um to its strap (the rail has 28 ohm/um).
set m5_width   0.12
set m5_spacing 0.072
set m5_pitch   2.7
set m5_offset  0.3
set m6_width   0.288
set m6_spacing 0.096
set m6_pitch   5.4
set m6_offset  0.513

# M7 tracks, of which every third is left to the top level
set m7_track_offset   0.016
set m7_track_pitch    0.064
set m7_reserved_phase 0

# Pins and macros
set macro_halo_x 2.16
set macro_halo_y 1.08
source $flow_dir/pins.tcl
source $flow_dir/macros.tcl

# Taps
# The checkerboard puts a tap every 50 um in each row, so no cell is more
# than 25 um from one. Rows cut short by a macro get a tap at each end.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source $flow_dir/pdn.tcl

# Keep-outs
# The routing blockages go in after the grid, because pdngen drops every via
# that meets one.
source $flow_dir/keepouts.tcl

save_stage 2_floorplan
