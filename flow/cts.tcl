# ============================================================================
# cts.tcl : clock tree, SRAM clock taps and post-tree repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_common.tcl

read_db $build_dir/7_detail.odb
read_constraints

set block [ord::get_db_block]
set clock_net [$block findNet clk]

# SRAM clock pins off the tree
# Left on the clock net, the six SRAMs get a macro tree of their own that
# clocks them well ahead of the registers. They are joined to the register
# tree once it is built.
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clock_pins $iterm
  }
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# Clock gates split by register group
# A gate whose registers lie in two groups more than 20 um apart (write data
# of a bank on both sides of the SRAM) gets a copy for the smaller group, so
# that neither subtree has to reach around a macro.
proc sink_positions {net axis} {
  set positions {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend positions [list [expr {$axis eq "x" ? $x : $y}] $iterm]
  }
  return [lsort -integer -index 0 $positions]
}

set group_gap [expr {20 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  foreach axis {x y} {
    set positions [sink_positions $gated_net $axis]
    set widest 0
    set cut 0
    for {set i 1} {$i < [llength $positions]} {incr i} {
      set gap [expr {[lindex $positions $i 0] - [lindex $positions [expr {$i - 1}] 0]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
    if {$widest < $group_gap} {
      continue
    }
    if {$cut < [llength $positions] - $cut} {
      set moved [lrange $positions 0 [expr {$cut - 1}]]
    } else {
      set moved [lrange $positions $cut end]
    }
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$gated_net getName]_split"]
    [$copy findITerm GCLK] connect $copy_net
    foreach entry $moved {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    puts "[$inst getName] split along $axis, [llength $moved] registers to its copy"
    break
  }
}

# Clock gates beside their registers
# A gate drives the root of its own subtree. Left where placement put it, at
# one end of a spread group of registers, it drives a long wire to that root
# and sets the latency that every other branch is then padded to. Each gate is
# moved to the median position of its registers.
set icg_moves 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set middle [expr {[llength $xs] / 2}]
  $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
  incr icg_moves
}
puts "clock gates moved to their registers: $icg_moves"

# Clock port buffer
# The port's driver sees one strong buffer beside the pin instead of the
# wire to the middle of the tree. Its cell is kept out of the tree's buffer
# list, or the builder would take the net as built and skip it.
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_pin_y [expr {([$clock_pin_box yMin] + [$clock_pin_box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net clk -location [list 1.0 $clock_pin_y] \
  -buffer_name clk_port_buffer -net_name clk_tree
set port_buffer [[lindex [[$block findNet clk] getITerms] 0] getInst]
set clock_net [[$port_buffer findITerm Y] getNet]

with_channel_open {
  detailed_placement
}

# Clock tree
# The wire estimate is M5 (read_constraints), which carries the tree. The
# tree is built of SLVT buffers: with LVT ones the latest clk arrival at SS
# reached 344.1 ps of the 350 ps insertion limit (run R18), and SLVT took
# the tree's latest arrival from 302.6 to 264.9 ps on the same placement.
set_dont_use $dont_use_cells
set clock_buffer BUFx12_ASAP7_75t_SL
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -apply_ndr none \
  -repair_clock_nets

# Latency balancing undone
# The builder pads every branch to its estimate of the slowest gated branch,
# made before any clock wire exists. Here that put two to four extra buffers
# (about 80 ps) in front of every register, against 350 ps of insertion, so
# its delay buffers are taken out and the residual skew is left to repair.
set delay_buffers 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set input_net  [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
  incr delay_buffers
}
puts "delay buffers removed: $delay_buffers"

# Spare flops
# They are on the tree now, and take dont_touch like the rest of their
# clusters.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "spare flops set dont_touch: $spare_flops"

with_channel_open {
  detailed_placement
}

# SRAM clock taps
# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from the
# net that feeds the nearest ungated leaf buffer, so it is clocked at the
# level of the registers around it. Hung on that leaf directly, the long wire
# and the pin load of a register file slowed the leaf to 66 ps of slew at TT
# (run R04). The two pins of a register file share one tap. The buffer and
# its net must not share a name, or a SPEF reader takes the net's nodes for
# the buffer's pins.
proc ungated_leaves {clock_net} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inst [$driver getInst]
    set drives_registers 0
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" \
          && [string match SDF* [[[$load getInst] getMaster] getName]]} {
        set drives_registers 1
        break
      }
    }
    if {!$drives_registers} {
      continue
    }

    # Walk up the buffers to the root, and skip leaves behind a clock gate
    set upstream [[$inst findITerm A] getNet]
    while {$upstream ne "NULL" && $upstream ne $clock_net} {
      set driver [$upstream getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set upstream [[[$driver getInst] findITerm A] getNet]
    }
    if {$upstream eq $clock_net} {
      lappend leaves $inst
    }
  }
  return $leaves
}

set leaves [ungated_leaves $clock_net]
set tap_offset [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set taken {}
foreach iterm $sram_clock_pins {
  set macro [$iterm getInst]
  if {[dict exists $taken [$macro getName]]} {
    $iterm connect [dict get $taken [$macro getName]]
    continue
  }
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated leaf of the clock tree found for [$macro getName]"
  }
  set feed_net [[$best findITerm A] getNet]
  set tap_index [dict size $taken]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] \
    clkbuf_sram_tap_$tap_index]
  set tap_net [odb::dbNet_create $block clknet_sram_tap_$tap_index]
  [$tap findITerm A] connect $feed_net
  [$tap findITerm Y] connect $tap_net
  $iterm connect $tap_net
  set macro_box [$macro getBBox]
  set tap_x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 \
    ? [$macro_box xMin] - 2 * $tap_offset : [$macro_box xMax] + $tap_offset}]
  $tap setLocation $tap_x $pin_y
  $tap setPlacementStatus PLACED
  dict set taken [$macro getName] $tap_net
  puts [format "%s/%s on %s, fed from %s" [$macro getName] \
    [[$iterm getMTerm] getName] [$tap_net getName] [$feed_net getName]]
}
with_channel_open {
  detailed_placement
}

# Constraints after the tree
# The port budgets now count from the mean register clock arrival.
# Scan enable stays free, as in placement repair, so that shift paths get
# hold repair too.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_stage 8_cts_tree

# Setup at SS
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 80

# Hold at FF
# Hold buffers stay out of SLVT, which is kept for critical paths.
set_dont_use {*_ASAP7_75t_SL}
repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -max_utilization 80
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $dont_use_cells

# Legalization
with_channel_open {
  detailed_placement
  check_placement -verbose
}

estimate_parasitics -placement
report_stage 8_cts
save_stage 8_cts
