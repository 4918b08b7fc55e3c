# ============================================================================
# keepouts.tcl : placement and routing blockages
# ============================================================================

# Macro halos
# The rows are cut back by the same halo when the taps go in. The global
# placer does not read rows, so it gets a hard blockage as well.
foreach inst [concat $banks $buffers] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - [to_dbu $macro_halo_x], 0)}] \
    [expr {max([$box yMin] - [to_dbu $macro_halo_y], 0)}] \
    [expr {min([$box xMax] + [to_dbu $macro_halo_x], [to_dbu $core_width])}] \
    [expr {min([$box yMax] + [to_dbu $macro_halo_y], [to_dbu $core_height])}]
}

# Coefficient channel
# Only the read registers and the write buffer belong between the banks, so
# the channel takes a partial blockage. Its mouth gets a soft blockage to keep
# the blender and the regenerator out of the opening.
set channel_max_density 35.0
set mouth_depth         4.32
set channel [odb::dbBlockage_create $block \
  [to_dbu [expr {$channel_x1 + $macro_halo_x}]] [to_dbu $channel_y1] \
  [to_dbu [expr {$channel_x2 - $macro_halo_x}]] [to_dbu $core_height]]
$channel setMaxDensity $channel_max_density
set mouth [odb::dbBlockage_create $block \
  [to_dbu $channel_x1] [to_dbu [expr {$channel_y1 - $mouth_depth}]] \
  [to_dbu $channel_x2] [to_dbu $channel_y1]]
$mouth setSoft

# Delay buffer gaps
foreach left [lrange $buffers 0 end-1] right [lrange $buffers 1 end] {
  set gap_x1 [[$left getBBox] xMax]
  set gap_x2 [[$right getBBox] xMin]
  set top    [[$left getBBox] yMax]
  set gap_mouth [odb::dbBlockage_create $block $gap_x1 $top $gap_x2 \
    [expr {$top + [to_dbu $mouth_depth]}]]
  $gap_mouth setSoft
}

# Seam blockage
# Signal routing stays 0.1 um clear of the north and south edges on every
# signal layer, so no wire meets a wire of the abutted copy. M5 opens only at
# the chain pins.
set seam_depth  0.1
set pin_opening 0.036
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  foreach {y1 y2} [list 0 $seam_depth [expr {$core_height - $seam_depth}] $core_height] {
    set x 0.0
    if {$layer_name eq "M5"} {
      foreach pin_x $chain_pin_x {
        odb::dbObstruction_create $block $layer [to_dbu $x] [to_dbu $y1] \
          [to_dbu [expr {$pin_x - $pin_opening}]] [to_dbu $y2]
        set x [expr {$pin_x + $pin_opening}]
      }
    }
    odb::dbObstruction_create $block $layer [to_dbu $x] [to_dbu $y1] \
      [to_dbu $core_width] [to_dbu $y2]
  }
}

# M7 reservation
# Every third M7 track (0.016 + 0.192k um from the west edge) is blocked over
# the whole slice and left to the nets of the top level.
set m7_layer      [$tech findLayer M7]
set m7_width      0.032
set reserved_x    [expr {$m7_track_offset + $m7_reserved_phase * $m7_track_pitch}]
set reserved_step [expr {3 * $m7_track_pitch}]
set reserved 0
while {$reserved_x + $m7_width / 2 <= $core_width} {
  odb::dbObstruction_create $block $m7_layer \
    [to_dbu [expr {$reserved_x - $m7_width / 2}]] 0 \
    [to_dbu [expr {$reserved_x + $m7_width / 2}]] [to_dbu $core_height]
  set reserved_x [expr {$reserved_x + $reserved_step}]
  incr reserved
}
puts "M7 tracks reserved for the top level: $reserved"
