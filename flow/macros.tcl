# ============================================================================
# macros.tcl : coefficient bank and delay buffer placement
# ============================================================================

proc instances_of {master_name} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set found {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend found [lindex $pair 1]
  }
  return $found
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] \
               [expr {double([$master getHeight]) / $dbu}]]
}

# Placement grids
# Every SRAM pin sits 0.060 um above a multiple of 0.048 um in the LEF, so an
# origin on a multiple of 0.048 um puts the pins on the M4 tracks
# (0.012 + 0.048k). In x the origin stays on both the site and the M5 grid.
set macro_grid_x 0.432
set macro_grid_y 0.048

set banks   [instances_of fakeram7_64x256]
set buffers [instances_of fakeregfile_128x64]
if {[llength $banks] != 2 || [llength $buffers] != 4} {
  error "expected 2 fakeram7_64x256 and 4 fakeregfile_128x64, found\
    [llength $banks] and [llength $buffers]"
}

# Coefficient banks
# Against the top row, facing each other across the channel. The pair
# sits west of centre so that the multipliers get the east part of the core.
set channel_width  20.0
set channel_centre [expr {0.455 * $core_width}]
lassign [master_size [lindex $banks 0]] bank_width bank_height
set bank_y  [snap_down [expr {$row_y2 - $bank_height}] $macro_grid_y]
set bank0_x [snap_down [expr {$channel_centre - $channel_width / 2 - $bank_width}] \
  $macro_grid_x]
set bank1_x [snap_up [expr {$bank0_x + $bank_width + $channel_width}] $macro_grid_x]
place_macro -macro_name [[lindex $banks 0] getName] -location [list $bank0_x $bank_y] \
  -orientation MY
place_macro -macro_name [[lindex $banks 1] getName] -location [list $bank1_x $bank_y] \
  -orientation R0
set channel_x1 [expr {$bank0_x + $bank_width}]
set channel_x2 $bank1_x
set channel_y1 $bank_y
puts [format "banks      x %.3f and %.3f  y %.3f  channel %.3f um" \
  $bank0_x $bank1_x $bank_y [expr {$channel_x2 - $channel_x1}]]

# Delay buffer
# A row on the bottom row, pins facing east towards the returning lane bins.
# It starts east of the chain pins, so the south chain pins open onto rows.
set buffer_start_x [expr {[lindex $chain_pin_x end] + 2 * $macro_halo_x}]
set buffer_gap     6.48
set buffer_y [snap_up $row_y1 $macro_grid_y]
set x [snap_down $buffer_start_x $macro_grid_x]
foreach inst $buffers {
  lassign [master_size $inst] buffer_width buffer_height
  place_macro -macro_name [$inst getName] -location [list $x $buffer_y] -orientation MY
  puts [format "buffer     %-40s x %.3f" [$inst getName] $x]
  set x [snap_up [expr {$x + $buffer_width + $buffer_gap}] $macro_grid_x]
}

foreach inst [concat $banks $buffers] {
  $inst setPlacementStatus FIRM
}
