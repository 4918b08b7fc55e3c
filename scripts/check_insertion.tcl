# ============================================================================
# check_insertion.tcl : clock insertion delay at SS after extraction
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set database      $::env(INSERTION_DB)
set spef          $::env(INSERTION_SPEF)
set sdc           $::env(INSERTION_SDC)
set fault         [expr {[info exists ::env(INSERTION_FAULT)] && $::env(INSERTION_FAULT)}]
set max_insertion 350.0

proc finish {passed detail} {
  puts "check_insertion: [expr {$passed ? "PASS" : "FAIL"}] ($detail)"
  exit [expr {!$passed}]
}

if {$corners ne "SS"} {
  finish 0 "insertion delay is measured at SS alone, CORNERS holds $corners"
}

# Speed grade, sourced by flow/common.tcl ahead of the constraints
if {![info exists ::cdeq_period]} {
  finish 0 "no speed grade was read ahead of $sdc"
}
set grade "[file rootname [file tail $::env(GRADE_SDC)]], clk period $::cdeq_period ps"
puts "check_insertion: $grade"

# Design, parasitics and constraints, as the flow reads them after the tree
if {[catch {
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
} message]} {
  finish 0 "cannot load the design: $message"
}

# Fault: 250 ps added to the net from the clk pin to its loads
if {$fault} {
  set root_loads {}
  foreach object [get_fanout -from [get_ports clk] -flat -pin_levels 1] {
    if {[get_full_name $object] ne "clk"} {
      lappend root_loads $object
    }
  }
  if {[llength $root_loads] == 0} {
    finish 0 "fault not applied, the clk pin has no loads"
  }
  set_assigned_delay -net -from [get_ports clk] -to $root_loads 250
  puts "check_insertion: fault run, 250 ps added on the net of the clk pin"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Register and SRAM clock pins, without the clock gates
set sinks [all_registers -clock_pins]
set rising [all_registers -clock_pins -rise_clock [all_clocks]]
if {[llength $sinks] == 0} {
  finish 0 "no register clock pins"
}
if {[llength $rising] != [llength $sinks]} {
  finish 0 "[expr {[llength $sinks] - [llength $rising]}] of [llength $sinks] clock pins are not on a rising clock edge, which this check does not measure"
}

set sram_count 0
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr sram_count
    lappend sram_masters [[$inst getMaster] getName]
  }
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Rising edge at every sink less its arrival at the clock pin, late and
# early, with the SDC's derates
foreach clock [all_clocks] {
  set source [get_property $clock sources]
  set name   [get_name $clock]
  dict set edge $name [list [get_property $source arrival_min_rise] [get_property $source arrival_max_rise]]
  if {[llength $source] != 1 || ![finite [lindex [dict get $edge $name] 0]] \
      || ![finite [lindex [dict get $edge $name] 1]]} {
    finish 0 "clock $name has no single source pin with an arrival"
  }
}
set unclocked {}
set sram_sinks 0
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![finite $late] || ![finite $early]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lassign [dict get $edge $clock] source_early source_late
  dict set latency $clock [get_full_name $pin] \
    [list [expr {$early - $source_early}] [expr {$late - $source_late}]]
  if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
    incr sram_sinks
  }
}
if {[llength $unclocked]} {
  finish 0 "[llength $unclocked] clock pins without exactly one propagated clock, [join [lrange $unclocked 0 3]]"
}
if {$sram_sinks != $sram_count} {
  finish 0 "$sram_sinks SRAM clock pins timed of $sram_count SRAMs"
}

# ----------------------------------------------------------------------------
# Insertion delay by clock
# ----------------------------------------------------------------------------

proc span {pins clock_latency} {
  set early {}
  set late  {}
  foreach pin $pins {
    lassign [dict get $clock_latency $pin] low high
    lappend early $low
    lappend late  $high
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}

set worst 0.0
set worst_clock ""
dict for {clock pins} $latency {
  lassign [span [dict keys $pins] $pins] early_min early_max late_min late_max
  puts [format "check_insertion: %-8s %5d sinks, late %6.1f to %6.1f ps, early %6.1f to %6.1f ps" \
    $clock [dict size $pins] $late_min $late_max $early_min $early_max]
  if {$late_max > $worst} {
    set worst $late_max
    set worst_clock $clock
  }
}
foreach clock {clk clk_reg} {
  if {![dict exists $latency $clock]} {
    finish 0 "no sinks of $clock"
  }
}

# ----------------------------------------------------------------------------
# Chain port registers
# ----------------------------------------------------------------------------

# Abutted slices meet at the chain ports, so their registers are listed apart.
# Their skew against the port budgets is judged by sign-off.
set chain_inputs  [get_ports {chain_n_sum* chain_s_curv* chain_s_count* chain_s_commit*}]
set chain_outputs [get_ports {chain_s_sum* chain_n_curv* chain_n_count* chain_n_commit*}]
set chain_pins {}
foreach cell [concat \
    [get_fanout -from $chain_inputs -flat -only_cells -endpoints_only] \
    [get_fanin -to $chain_outputs -flat -only_cells -startpoints_only]] {
  foreach pin [get_pins -of_objects $cell] {
    set name [get_full_name $pin]
    if {[dict exists $latency clk $name]} {
      lappend chain_pins $name
    }
  }
}
set chain_pins [lsort -unique $chain_pins]
if {[llength $chain_pins] == 0} {
  finish 0 "no clk registers found behind the chain ports"
}
lassign [span $chain_pins [dict get $latency clk]] early_min early_max late_min late_max
puts [format "check_insertion: chain    %5d port registers, late %6.1f to %6.1f ps, spread %.1f ps" \
  [llength $chain_pins] $late_min $late_max [expr {$late_max - $late_min}]]

set within [expr {$worst <= $max_insertion}]
finish $within [format "%.1f ps on %s, late arrival at SS, %s the limit of %.0f ps" $worst $worst_clock \
  [expr {$within ? "within" : "above"}] $max_insertion]
