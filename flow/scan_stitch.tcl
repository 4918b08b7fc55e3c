# =============================================================================
# scan_stitch.tcl    Scan chains stitched by placement
# =============================================================================

set block       [ord::get_db_block]
set chain_count 8
set reg_chain   7

# Clock root of a net, through clock gates and buffers
proc clock_root {net} {
  global clock_roots
  set start [$net getName]
  if {[info exists clock_roots($start)]} {
    return $clock_roots($start)
  }
  set root ""
  for {set depth 0} {$depth < 32 && $root eq ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst  [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set pin   [$inst findITerm $input]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} break
    set net [$pin getNet]
  }
  set clock_roots($start) $root
  return $root
}

# -----------------------------------------------------------------------------
# Flops by clock, in serpentine order
# -----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  error "scan_stitch: no scan flops"
}

# Bands of about two flop pitches keep the step between neighbours short
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set band      [expr {max(1, int(2.0 * sqrt($core_area / [llength $flops])))}]

set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set row [expr {($y - [$core yMin]) / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lappend keyed [list $root $row $along $inst]
}
# lsort is a stable merge sort, so the second pass keeps the order along each band
set ordered [lsort -integer -index 2 $keyed]
set ordered [lsort -integer -index 1 $ordered]

set domain(clk)     {}
set domain(clk_reg) {}
foreach entry $ordered {
  set root [lindex $entry 0]
  if {![info exists domain($root)]} {
    error "scan_stitch: [[lindex $entry 3] getName] is clocked from '$root'"
  }
  lappend domain($root) [lindex $entry 3]
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# clk_reg flops form their own chain, and the clk flops share the others
set chains($reg_chain) $domain(clk_reg)
set clock($reg_chain)  clk_reg
set shared  [expr {$chain_count - 1}]
set total   [llength $domain(clk)]
set first   0
set index   0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain == $reg_chain} continue
  set last [expr {($index + 1) * $total / $shared}]
  set chains($chain) [lrange $domain(clk) $first [expr {$last - 1}]]
  set clock($chain)  clk
  set first $last
  incr index
}

# Chain ends
# The flop nearest its scan_out pin ends each chain, so that the functional
# path from the last flop to the pin, budgeted at half the clock period, is
# short. Left at the end of its band, it ran across the core, which at the
# test top cost up to 46 ps at 908 ps. A chain never ends on a synchronizer's
# first stage, whose output must feed its second stage alone.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members $chains($chain)
  set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best -1
  set best_distance 0
  for {set spot 0} {$spot < [llength $members]} {incr spot} {
    set inst [lindex $members $spot]
    if {[string match *first_stage* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $spot
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "scan_stitch: chain $chain holds only synchronizer first stages"
  }
  set moved   [lindex $members $best]
  set chains($chain) [concat [lreplace $members $best $best] [list $moved]]
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

# SI takes the previous flop's QN, so the shifted data inverts at every stage
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net   [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach inst $chains($chain) {
    set shift_in [$inst findITerm SI]
    if {[$shift_in getNet] ne "NULL"} {
      $shift_in disconnect
    }
    $shift_in connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low through a port buffer, which now takes the last QN
  set output [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$output getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    set tie_net $port_net
    $output disconnect
    $output connect $net
  }

  # Tie cells left without loads
  set tie [$tie_net getFirstOutput]
  if {$tie ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }
}

# -----------------------------------------------------------------------------
# Chain description
# -----------------------------------------------------------------------------

set build  [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/cdeq_slice"}]
set handle [open $build/scan_chains.txt w]
puts $handle "# Scan chains of cdeq_slice: chain, position and flop, scan_in at position 0"
puts $handle "# Each SI takes the previous flop's QN, so scan_out shows the bit from scan_in"
puts $handle "# after as many shift clocks as the chain has flops, inverted when that count is odd."
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [llength $chains($chain)]
  puts $handle "chain $chain clock $clock($chain) flops $length in scan_in\[$chain\] out scan_out\[$chain\]"
  puts "scan_stitch: chain $chain on $clock($chain), $length flops"
  if {$length > 1000} {
    puts "scan_stitch: warning, chain $chain is longer than 1000 flops"
  }
  set position 0
  foreach inst $chains($chain) {
    puts $handle "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
}
close $handle
