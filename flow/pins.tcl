# ============================================================================
# pins.tcl : port placement by edge
# ============================================================================

proc port_bits {pattern} {
  set named {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}(\\\[(\\d+)\\\])?\$" [string map {\\ {}} $name] -> - index]} {
      lappend named [list [expr {$index eq "" ? -1 : $index}] $name]
    }
  }
  set found {}
  foreach pair [lsort -integer -index 0 $named] {
    lappend found [lindex $pair 1]
  }
  return $found
}

proc snap_to_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# True when a pin centred at value, with its spacing, would touch a supply
# strap pair whose first strap is centred at offset.
proc on_strap {value offset width spacing pitch clearance} {
  set phase [expr {fmod($value - $offset + $width / 2 + $clearance, $pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $pitch}]
  }
  return [expr {$phase < 2 * $width + $spacing + 2 * $clearance}]
}

# Track grids of the pin layers
array set track_offset {M4 0.012 M5 0.012 M6 0.016}
array set track_pitch  {M4 0.048 M5 0.048 M6 0.064}
set pin_depth 0.240
array set pin_width {M4 0.024 M5 0.024 M6 0.032}

# West edge, north to south
# Side pins stay on M4. The outline height of 45 groups of 8 rows is a whole
# number of M4 tracks but not of M6 tracks, so M6 pins would sit off the top
# level's grid in every other slice of a column.
# The register port faces the north-west control logic, the bins enter at the
# band under the banks, and the error bins sit next to the correlator. The
# clock takes the slot in the middle of the bins.
set fft_bits    [port_bits fft_data]
set fft_north   [lreverse [lrange $fft_bits 80 end]]
set fft_south   [lreverse [lrange $fft_bits 0 79]]
set west_pins [concat \
  [port_bits reg_ack] [port_bits reg_rdata] [port_bits reg_req] [port_bits reg_we] \
  [port_bits reg_addr] [port_bits reg_wdata] [port_bits clk_reg] [port_bits rst_reg_n] \
  [port_bits scan_en] [port_bits test_mode] [port_bits scan_in] [port_bits scan_out] \
  [port_bits rst_n] [port_bits fft_valid] [port_bits fft_sop] $fft_north \
  clk \
  $fft_south [port_bits err_valid] [port_bits err_data]]
set clock_slot [lsearch -exact $west_pins clk]

set edge_margin 2.16
set clock_y [snap_to_track [expr {$core_height / 2}] $track_offset(M4) $track_pitch(M4)]
set above   $clock_slot
set below   [expr {[llength $west_pins] - 1 - $clock_slot}]
set fit     [expr {min(($core_height - $edge_margin - $clock_y) / $above, \
                       ($clock_y - $edge_margin) / $below)}]
set slot_pitch [expr {min(0.288, floor($fit / 0.048) * 0.048)}]
if {$slot_pitch < 0.096} {
  error "west edge too short for [llength $west_pins] pins"
}

set slot 0
foreach name $west_pins {
  if {$name eq "clk"} {
    set layer M4
    set y $clock_y
  } else {
    set y [expr {$clock_y + ($clock_slot - $slot) * $slot_pitch}]
    set layer M4
    set y [snap_to_track $y $track_offset($layer) $track_pitch($layer)]
  }
  place_pin -pin_name $name -layer $layer -location [list 0 $y] \
    -pin_size [list $pin_depth $pin_width($layer)] -force_to_die_boundary
  set west_layer($name) $layer
  set west_y($name) $y
  incr slot
}
puts [format "west pins  %d at %.3f um, clock at y %.3f" \
  [llength $west_pins] $slot_pitch $clock_y]

# East edge
# The outgoing bins leave in the bit order, layer and height of the incoming ones.
foreach name [concat [port_bits ifft_valid] [port_bits ifft_sop] [port_bits ifft_data]] {
  set partner [regsub {^ifft_} $name fft_]
  place_pin -pin_name $name -layer $west_layer($partner) \
    -location [list $core_width $west_y($partner)] \
    -pin_size [list $pin_depth $pin_width($west_layer($partner))] -force_to_die_boundary
}

# North and south edges
# Each north pin has its partner on the south edge at the same x, so the
# chain joins by abutment. Slots over the M5 supply straps are skipped.
set chain_start_x 10.0
set chain_pitch   0.384
set north_pins [concat \
  [port_bits chain_n_sum_valid] [port_bits chain_n_sum] \
  [port_bits chain_n_curv_valid] [port_bits chain_n_curv] \
  [port_bits chain_n_count] [port_bits chain_n_commit]]
set chain_x [snap_to_track $chain_start_x $track_offset(M5) $track_pitch(M5)]
set chain_pin_x {}
foreach name $north_pins {
  while {[on_strap $chain_x $m5_offset $m5_width $m5_spacing $m5_pitch 0.048]} {
    set chain_x [expr {$chain_x + $chain_pitch}]
  }
  set partner [regsub {^chain_n_} $name chain_s_]
  place_pin -pin_name $name -layer M5 -location [list $chain_x $core_height] \
    -pin_size [list $pin_width(M5) $pin_depth] -force_to_die_boundary
  place_pin -pin_name $partner -layer M5 -location [list $chain_x 0] \
    -pin_size [list $pin_width(M5) $pin_depth] -force_to_die_boundary
  lappend chain_pin_x $chain_x
  set chain_x [expr {$chain_x + $chain_pitch}]
}
puts [format "chain pins %d pairs from x %.3f to %.3f" \
  [llength $north_pins] [lindex $chain_pin_x 0] [lindex $chain_pin_x end]]
