# ============================================================================
# pair_flat_timing.tcl : flat timing of the test top in OpenSTA
# ============================================================================

# flow/common.tcl is written for openroad. OpenSTA has no use for its LEF
# reads and names its message filter differently.
if {[info commands read_lef] eq ""} {
  proc read_lef {args} {}
}
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source [file join [file dirname [info script]] .. flow common.tcl]

set pair_netlist  $::env(PAIR_NETLIST)
set pair_spef     $::env(PAIR_SPEF)
set slice_netlist $::env(SLICE_NETLIST)
set slice_spef    $::env(SLICE_SPEF)
set sdc           $::env(PAIR_SDC)
set mode          $::env(PAIR_MODE)
set work_dir      $::env(PAIR_WORK)
set fault         $::env(PAIR_FAULT)
set corner        [lindex $corners 0]
set label         "$mode $corner"

proc finish {passed detail} {
  global label
  puts "pair_flat_timing: $label [expr {$passed ? "PASS" : "FAIL"}] ($detail)"
  exit [expr {!$passed}]
}

proc note {text} {
  global label
  puts "pair_flat_timing: $label $text"
}

if {[llength $corners] != 1 || $corner ni {SS FF}} {
  finish 0 "one corner a session, SS or FF, CORNERS holds $corners"
}

# Speed grade, sourced by flow/common.tcl ahead of the constraints
if {![info exists ::cdeq_period]} {
  finish 0 "no speed grade was read ahead of $sdc"
}
note "clk period $::cdeq_period ps of the grade"

# Setup is judged at SS and hold at FF
set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Both slices share one netlist, and each gets its own copy of the parasitics
if {[catch {
  read_verilog $pair_netlist
  read_verilog $slice_netlist
  link_design cdeq_pair
} message]} {
  finish 0 "cannot link the pair: $message"
}
foreach instance {u_north u_south} {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "cdeq_slice"} {
    finish 0 "no instance $instance of cdeq_slice in $pair_netlist"
  }
}
if {[catch {
  if {$pair_spef ne ""} {
    read_spef $pair_spef
  }
  read_spef -path u_north $slice_spef
  read_spef -path u_south $slice_spef
} message]} {
  finish 0 "cannot read the parasitics: $message"
}

# The pair SDC adds the SRAM derates and the clock-crossing bounds when both
# slices are read as netlists
set ::pair_flat 1
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  finish 0 "cannot read $sdc: $message"
}

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which left 1,364 registers of each slice untimed in shift mode. There the
# scan enable is taken out of case analysis, so the gates pass the clock and
# the scan muxes time both their inputs. The tester holds scan_en steady for
# the whole shift, so no path starts at it.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  note "scan_en taken out of case analysis and held static, see the script"
}

# Port budgets
# With both slices read as netlists, the SDC's mean arrival finds the slices'
# registers, so the pair's port budgets count from their mean clock arrival
foreach clock {clk clk_reg} {
  if {[catch {mean_clock_arrival $clock} arrival] || ![string is double -strict $arrival] \
      || $arrival <= 0} {
    finish 0 "no mean register arrival of $clock: $arrival"
  }
  note [format "port budgets on %s count from the mean register arrival, %.1f ps" $clock $arrival]
}

# ----------------------------------------------------------------------------
# Seam
# ----------------------------------------------------------------------------

# A chain output of one slice drives only the chain input of the other, so
# the slack at the cell driving the slice's port net is the slack of the
# seam path. The port net keeps the slice's port name inside the instance.
proc seam_drivers {instance pattern other} {
  set drivers {}
  foreach port [get_pins $instance/$pattern -filter "direction == output"] {
    set net [get_nets -quiet [get_full_name $port]]
    set driver {}
    if {[llength $net] == 1} {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
          lappend driver $pin
        }
      }
    }
    if {[llength $driver] != 1} {
      finish 0 "no single cell drives [get_full_name $port]"
    }
    set reaches 0
    foreach object [get_fanout -from [lindex $driver 0] -flat -pin_levels 1] {
      if {[string match $other/* [get_full_name $object]]} {
        set reaches 1
      }
    }
    if {!$reaches} {
      finish 0 "[get_full_name $port] does not reach $other"
    }
    lappend drivers [get_full_name $port] [lindex $driver 0]
  }
  return $drivers
}

set seam [dict create \
  "north to south" [seam_drivers u_north chain_s_* u_south] \
  "south to north" [seam_drivers u_south chain_n_* u_north]]

# Fault: 1.5 ns added on every southbound seam net
if {$fault eq "seam"} {
  foreach {port driver} [dict get $seam "north to south"] {
    set loads {}
    foreach object [get_fanout -from $driver -flat -pin_levels 1] {
      if {[get_full_name $object] ne [get_full_name $driver]} {
        lappend loads $object
      }
    }
    set_assigned_delay -net -from $driver -to $loads 1500
  }
  note "fault run, 1500 ps added on [expr {[llength [dict get $seam {north to south}]] / 2}] southbound seam nets"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set failures {}

# Worst slack and total negative slack
set worst [sta::worst_slack -$side]
set total [sta::total_negative_slack -$side]
note [format "%-5s worst slack %8.2f ps, total negative slack %10.2f ps" $check $worst $total]
if {$worst < 0} {
  lappend failures [format "%s slack %.2f ps" $check $worst]
}
report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $work_dir/worst_${mode}_$corner.rpt

# Unconstrained endpoints
set report $work_dir/check_setup_${mode}_$corner.txt
check_setup -verbose -unconstrained_endpoints > $report
set source [open $report]
set text [read $source]
close $source
set unconstrained 0
if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?} $text -> unconstrained]} {
  set names [lmap {line name} [regexp -all -inline -line {^  (\S+)$} $text] {set name}]
  if {[llength $names] != $unconstrained} {
    finish 0 "unparsed endpoint list in $report"
  }

  # In shift mode the scan enable pins end only paths from the static
  # scan_en, and are counted apart
  set static {}
  if {$mode eq "shift"} {
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1 && [get_property $pin lib_pin_name] eq "SE"} {
        lappend static $name
      }
    }
    set names [lmap name $names {expr {$name in $static ? [continue] : $name}}]
    note "[llength $static] scan enable pins behind the static scan_en, not timed"
  }
  if {[llength $names]} {
    note "[llength $names] unconstrained endpoints, [join [lrange $names 0 3]]"
    lappend failures "[llength $names] unconstrained endpoints"
  } else {
    note "no other unconstrained endpoints"
  }
} elseif {[string match *unconstrained* $text]} {
  finish 0 "unparsed line in $report"
} else {
  note "no unconstrained endpoints"
}

# Parasitics
# Drivers left without parasitics are the pair's own nets when it has no
# SPEF, the slices' port nets, which OpenSTA does not join across the
# instance boundary, and outputs that drive nothing. Any other means that a
# SPEF does not match its netlist.
set report $work_dir/parasitics_${mode}_$corner.txt
report_parasitic_annotation -report_unannotated > $report
set source [open $report]
set lines [split [read $source] \n]
close $source
if {![regexp {^Found ([0-9]+) unannotated drivers\.$} [lindex $lines 0] -> listed]} {
  finish 0 "unparsed first line in $report"
}
set slice_ports {}
foreach instance {u_north u_south} {
  foreach pin [get_pins $instance/*] {
    dict set slice_ports [get_full_name $pin] 1
  }
}
set counts [dict create top 0 port 0 open 0 other 0]
set others {}
foreach line [lrange $lines 1 $listed] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    finish 0 "unparsed line in $report: $line"
  }
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : ""}]
  if {[string first / $name] < 0} {
    dict incr counts top
  } elseif {[llength $pin] != 1} {
    dict incr counts other
    lappend others $name
  } elseif {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
    dict incr counts open
  } elseif {[dict exists $slice_ports [get_full_name $net]]} {
    dict incr counts port
  } else {
    dict incr counts other
    lappend others $name
  }
}
set partial 0
regexp -line {^Found ([0-9]+) partially unannotated drivers\.$} [join $lines \n] -> partial
note [format "parasitics: %d drivers unannotated (pair %d, slice ports %d, driving nothing %d, other %d), %d partly%s" \
  $listed [dict get $counts top] [dict get $counts port] [dict get $counts open] [dict get $counts other] \
  $partial [expr {$pair_spef eq "" ? ", no pair SPEF read" : ""}]]
if {[dict get $counts other] > 0} {
  lappend failures "[dict get $counts other] slice drivers without parasitics, [join [lrange $others 0 2]]"
}

# Seam paths
set log $work_dir/seam_${mode}_$corner.rpt
file delete $log
dict for {direction drivers} $seam {
  set untimed {}
  set slacks {}
  foreach {port driver} $drivers {
    # The slack of the worst path through the driver. The driver pin's own
    # slack property read 601.6 ps where that path had 571.8 ps.
    set paths [find_timing_paths -through $driver -path_delay $side -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      lappend untimed $port
      continue
    }
    lappend slacks [list $slack $port $driver]
  }
  set timed [llength $slacks]
  if {$timed > 0} {
    lassign [lindex [lsort -real -index 0 $slacks] 0] slack port driver
    note [format "seam %s: %d of %d ports timed, worst %s slack %8.2f ps at %s" \
      $direction $timed [expr {[llength $drivers] / 2}] $check $slack $port]
    report_checks -through $driver -path_delay $side -format full_clock_expanded >> $log
    if {$slack < 0} {
      lappend failures [format "seam %s %s slack %.2f ps" $direction $check $slack]
    }
  } else {
    note "seam $direction: no port timed"
  }
  if {[llength $untimed] > 0} {
    lappend failures "[llength $untimed] seam ports $direction not timed, [join [lrange $untimed 0 2]]"
  }
}

if {[llength $failures]} {
  finish 0 [join $failures ", "]
}
finish 1 [format "%s slack %.2f ps, seam and every endpoint constrained" $check $worst]
