# ============================================================================
# worst_paths.tcl : worst setup or hold paths of one mode and corner
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set database  $::env(WORST_DB)
set spef      $::env(WORST_SPEF)
set sdc       $::env(WORST_SDC)
set mode      $::env(WORST_MODE)
set check     $::env(WORST_CHECK)
set endpoints $::env(WORST_ENDPOINTS)
set blocks    $::env(WORST_BLOCKS)
set report    $::env(WORST_REPORT)
set corner    [lindex $corners 0]

proc finish {passed detail} {
  global mode check corner
  puts "worst_paths: $mode $check $corner [expr {$passed ? "found" : "FAIL"} ] ($detail)"
  exit [expr {!$passed}]
}

if {[llength $corners] != 1} {
  finish 0 "one corner a session, CORNERS holds $corners"
}
if {![info exists ::cdeq_period]} {
  finish 0 "no speed grade was read ahead of $sdc"
}
switch $check {
  setup   { set min_max max }
  hold    { set min_max min }
  default { finish 0 "unknown check $check" }
}

# Design, parasitics and constraints, as the flow reads them after the tree
if {[catch {
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
} message]} {
  finish 0 "cannot load the design: $message"
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Flat names keep the hierarchy in the name, so the unit is all before the
# last dot outside brackets
proc unit_of {name} {
  set name [plain $name]
  set depth 0
  set cut -1
  for {set i 0} {$i < [string length $name]} {incr i} {
    switch -- [string index $name $i] {
      "\[" { incr depth }
      "\]" { incr depth -1 }
      "."  { if {$depth == 0} { set cut $i } }
    }
  }
  return [expr {$cut < 0 ? "" : [string range $name 0 [expr {$cut - 1}]]}]
}

proc instance_name {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [plain [get_full_name [$pin instance]]]
}

proc port_name {pin} {
  if {[$pin is_top_level_port]} {
    return [plain [get_full_name $pin]]
  }
  return [get_property $pin lib_pin_name]
}

# Clock arrival at a register clock pin for one clock edge, early or late.
# The vertex holds one clock path a tag, so the extreme of the matching tags
# is the one that the timer used.
proc clock_arrival {pin clock edge min_max} {
  set found ""
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    foreach pin_edge {rise fall} {
      set paths [$vertex path_iterator $pin_edge $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock} [$path tag] -> name mark]} {
          continue
        }
        if {$name ne $clock || $mark ne $edge} {
          continue
        }
        set time [$path arrival]
        if {$found eq "" || ($min_max eq "max" && $time > $found) \
            || ($min_max eq "min" && $time < $found)} {
          set found $time
        }
      }
      $paths finish
    }
  }
  return $found
}

# Cells of a clock branch, pins given from the sink back to the source
proc branch {pins} {
  set gates {}
  set buffers 0
  set seen {}
  foreach pin $pins {
    if {[$pin is_top_level_port] || ![$pin is_driver]} {
      continue
    }
    set inst [$pin instance]
    set name [plain [get_full_name $inst]]
    if {$name in $seen} {
      continue
    }
    lappend seen $name
    set cell [get_property $inst liberty_cell]
    if {$cell ne "" && $cell ne "NULL" \
        && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      incr buffers
      continue
    }
    set ref [get_property $inst ref_name]
    set enable ""
    set enable_pin [$inst find_pin ENA]
    if {$enable_pin ne "NULL" && [$enable_pin net] ne "NULL"} {
      set enable ", enable [plain [get_full_name [$enable_pin net]]]"
    }
    set kind [expr {[string match ICG* $ref] ? "clock gate" : "clock cell"}]
    lappend gates "$kind $name ($ref$enable)"
  }
  set text [expr {[llength $gates] ? "behind [join $gates {, }]" : "no clock gate"}]
  return "$text, $buffers buffer[expr {$buffers == 1 ? "" : "s"}]"
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# One path an endpoint in each path group, then the worst distinct
# endpoints over all groups
if {[catch {
  set path_ends [find_timing_paths -path_delay $min_max -group_path_count $endpoints \
    -endpoint_path_count 1 -sort_by_slack]
} message]} {
  finish 0 "path search failed: $message"
}
set chosen {}
set names {}
foreach path_end $path_ends {
  set name [plain [get_full_name [$path_end pin]]]
  if {$name in $names} {
    continue
  }
  lappend names $name
  lappend chosen $path_end
  if {[llength $chosen] == $endpoints} {
    break
  }
}
if {[llength $chosen] == 0} {
  finish 0 "no $check path in $mode at $corner"
}

# Text block of one path
proc describe {path_end rank} {
  global mode check corner min_max
  set lines {}
  set slack [ps [$path_end slack]]
  if {abs($slack) > 1e9} {
    error "no finite slack"
  }
  set path   [$path_end path]
  set points [get_property $path_end points]
  set start  [get_property [lindex $points 0] pin]
  set end    [$path_end pin]

  # Launch clock pin, the one before the start point in the expanded path
  set all_pins [$path pins]
  set start_index [lsearch -exact $all_pins $start]
  set launch_pin ""
  set launch_branch {}
  if {[sta::is_clock $start] && ![$start is_top_level_port]} {
    set launch_pin $start
    set launch_branch [lrange $all_pins [expr {$start_index + 1}] end]
  } elseif {$start_index >= 0 && $start_index + 1 < [llength $all_pins]} {
    set candidate [lindex $all_pins [expr {$start_index + 1}]]
    if {[sta::is_clock $candidate] && ![$candidate is_top_level_port]} {
      set launch_pin $candidate
      set launch_branch [lrange $all_pins [expr {$start_index + 2}] end]
    }
  }
  set launch_clock ""
  if {[regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [[lindex $points 0] tag] -> clock edge]} {
    set launch_clock $clock
    set launch_edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
  }
  set launch_arrival ""
  if {$launch_pin ne ""} {
    if {$launch_clock eq ""} {
      error "no launch clock"
    }
    set arrival [clock_arrival $launch_pin $launch_clock $edge $min_max]
    if {$arrival eq ""} {
      error "no $launch_clock arrival at [plain [get_full_name $launch_pin]]"
    }
    set launch_arrival [ps [expr {$arrival - $launch_edge_time}]]
    set launch_start [ps $arrival]
  } else {
    set launch_start [ps [[lindex $points 0] arrival]]
  }

  # Data path, split into net and cell arcs
  # Units come from the name prefixes. A flop is named after the net that it
  # drives, which at a unit's output belongs to the parent, so a start or end
  # instance without a prefix is placed at the top level.
  set wires 0.0
  set levels 0
  set units {}
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set time [ps [$point arrival]]
    if {$previous ne ""} {
      if {[$previous is_driver] && ![$pin is_driver]} {
        set wires [expr {$wires + $time - $previous_time}]
      } else {
        incr levels
      }
    }
    set unit [unit_of [instance_name $pin]]
    set outer [expr {$point eq [lindex $points 0] || $point eq [lindex $points end]}]
    if {$unit eq "" && $outer && ![$pin is_top_level_port]} {
      set unit "top level"
    }
    if {$unit eq "" && [$pin net] ne "NULL"} {
      set unit [unit_of [get_full_name [$pin net]]]
    }
    if {$unit ne "" && $unit ne [lindex $units end]} {
      lappend units $unit
    }
    set previous $pin
    set previous_time $time
  }
  set end_time [ps [$path arrival]]
  set cells [expr {$end_time - $launch_start - $wires}]

  # Capture clock pin
  set capture_path [$path_end target_clk_path]
  set capture_pin ""
  if {$capture_path ne "NULL"} {
    set capture_pins [$capture_path pins]
    set capture_pin [lindex $capture_pins 0]
    set capture_arrival [ps [expr {[$capture_path arrival] - [[$path_end target_clk_edge] time]}]]
  }

  # A path delay that ignores clock latency leaves the launch latency out of
  # the data arrival, and the skew out of its check
  set ignored [expr {abs([ps [$path_end data_arrival_time]] - $end_time) > 0.05}]

  # Block
  set sign [expr {$rank == 1 ? "" : "  #$rank"}]
  lappend lines [format "%s %s %s%s  slack %+.1f ps" $mode $check $corner $sign $slack]
  set late_early [expr {$min_max eq "max" ? {late early} : {early late}}]
  if {[$start is_top_level_port]} {
    set text "input port[expr {$launch_clock ne "" ? " on $launch_clock" : ""}]"
    append text [format ", arrival %.1f ps, its driving cell counted as wire" $launch_start]
    lappend lines "  from  [plain [get_full_name $start]] ($text)"
  } elseif {$launch_pin ne ""} {
    lappend lines [format "  from  %s (%s, %s clock arrival %.1f ps, %s)" [instance_name $launch_pin] \
      [port_name $launch_pin] [lindex $late_early 0] $launch_arrival [branch $launch_branch]]
  } else {
    lappend lines "  from  [plain [get_full_name $start]] (no clock pin)"
  }
  set to_name [expr {[$end is_top_level_port] ? [plain [get_full_name $end]] : [instance_name $end]}]
  set to_kind [expr {[$end is_top_level_port] ? "output port" : [port_name $end]}]
  if {$capture_pin ne ""} {
    set at [port_name $capture_pin]
    if {[$end is_top_level_port] || [instance_name $capture_pin] ne [instance_name $end]} {
      set at "reference pin [plain [get_full_name $capture_pin]],"
    }
    lappend lines [format "  to    %s (%s; %s %s arrival %.1f ps, %s)" $to_name $to_kind $at \
      [lindex $late_early 1] $capture_arrival [branch [lrange $capture_pins 1 end]]]
  } else {
    lappend lines "  to    $to_name ($to_kind; no capture clock)"
  }
  lappend lines "  units [expr {[llength $units] ? [join $units { -> }] : {top level}}]"
  set clock_to_output ""
  if {$launch_pin ne "" && $launch_pin ne $start} {
    set clock_to_output [format " (clock to output %.1f ps)" \
      [expr {[ps [[lindex $points 0] arrival]] - $launch_start}]]
  }
  lappend lines [format "  data  cells %.1f ps%s, wires %.1f ps, %d cell level%s" $cells \
    $clock_to_output $wires $levels [expr {$levels == 1 ? "" : "s"}]]
  if {$launch_arrival ne "" && $capture_pin ne ""} {
    set skew [format "capture - launch = %+.1f ps" [expr {$capture_arrival - $launch_arrival}]]
    if {[$path_end is_path_delay] && $ignored} {
      set command [expr {$min_max eq "max" ? "set_max_delay" : "set_min_delay"}]
      append skew ", outside the check ($command ignores clock latency)"
    }
  } elseif {[$start is_top_level_port]} {
    set skew "none, launched at an input port"
    if {[$path_end is_path_delay]} {
      append skew [expr {$min_max eq "max" ? ", set_max_delay path" : ", set_min_delay path"}]
    }
  } elseif {$launch_arrival eq ""} {
    set skew "none, launched without a clock pin"
  } else {
    set skew "none, no capture clock"
  }
  lappend lines "  skew  $skew"
  lappend lines ""
  return "[join $lines \n]\n"
}

set out [open $blocks w]
set rank 0
set end_pins {}
foreach path_end $chosen {
  incr rank
  set end [$path_end pin]
  if {[catch {describe $path_end $rank} block]} {
    close $out
    finish 0 "cannot read the path to [plain [get_full_name $end]]: $block"
  }
  puts -nonewline $out $block
  lappend end_pins $end
}
close $out
set worst [ps [[lindex $chosen 0] slack]]

# Full reports of the same endpoints
# A new path search frees the path ends of the last one, so the reports
# come after every block is written.
foreach end $end_pins {
  if {[catch {
    report_checks -path_delay $min_max -to $end -format full_clock_expanded \
      -fields {slew cap input_pins net fanout} -digits 1 >> $report
  } message]} {
    finish 0 "report_checks failed: $message"
  }
}

finish 1 [format "%d endpoints, worst %+.1f ps" [llength $chosen] $worst]
