# ============================================================================
# check_handoff_sdc.tcl : port group slacks under one set of constraints
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set side           $::env(HANDOFF_CHECK_SIDE)
set mode           $::env(HANDOFF_CHECK_MODE)
set sdc            $::env(HANDOFF_CHECK_SDC)
set table          $::env(HANDOFF_CHECK_TABLE)
set reference_file [expr {[info exists ::env(HANDOFF_CHECK_REFERENCE)] ? $::env(HANDOFF_CHECK_REFERENCE) : ""}]
set rows_file      [expr {[info exists ::env(HANDOFF_CHECK_ROWS)] ? $::env(HANDOFF_CHECK_ROWS) : ""}]
set tolerance      1.0
set corner         [lindex $corners 0]

proc finish {passed detail} {
  global mode corner
  puts "check_handoff_sdc: $mode $corner [expr {$passed ? "PASS" : "FAIL"}] ($detail)"
  exit [expr {!$passed}]
}

if {[llength $corners] != 1} {
  finish 0 "one corner a session, CORNERS holds $corners"
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# Name pattern and direction of each group, and the checks that it must
# have. The reset pins are false paths for hold.
set groups {
  fft   input  {fft_*}     {setup hold}
  err   input  {err_*}     {setup hold}
  ifft  output {ifft_*}    {setup hold}
  chain input  {chain_*}   {setup hold}
  chain output {chain_*}   {setup hold}
  reg   input  {reg_*}     {setup hold}
  reg   output {reg_*}     {setup hold}
  scan  input  {scan_in*}  {setup hold}
  scan  output {scan_out*} {setup hold}
  reset input  {rst_*}     {setup}
}

# Tcl reads INF as a double, so paths are told apart by size
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# ----------------------------------------------------------------------------
# Extracted slice
# ----------------------------------------------------------------------------

# As in the final stage, the parasitics are read before the constraints and
# again after them. Only the project's SDC is told that the tree is built
# and given the grade's period, because the hand-off SDC must stand alone.
if {![info exists ::cdeq_period]} {
  finish 0 "no speed grade was read"
}
if {[catch {
  read_db $build_dir/final.odb
  read_spef $build_dir/final.spef
  if {$side eq "project"} {
    set ::clock_tree_built 1
  } else {
    unset ::cdeq_period
  }
  read_sdc $sdc
  read_spef $build_dir/final.spef
} message]} {
  finish 0 "cannot time $sdc: $message"
}

# Ports held by case analysis and clock ports belong to no group
set source [open $sdc]
set text [read $source]
close $source
set skipped {}
foreach {match pattern} [regexp -all -inline {set_case_analysis\s+[01]\s+\[get_ports\s+([^\]]+)\]} $text] {
  foreach port [get_ports [string trim $pattern "{} "]] {
    lappend skipped [get_full_name $port]
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped [get_full_name $source]
  }
}

# ----------------------------------------------------------------------------
# Worst slack of each group
# ----------------------------------------------------------------------------

set worst {}
set ungrouped {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $skipped || $direction ni {input output}} {
    continue
  }
  set group ""
  foreach {candidate group_direction pattern checks} $groups {
    if {$direction eq $group_direction && [string match $pattern $name]} {
      set group $candidate
      break
    }
  }
  if {$group eq ""} {
    lappend ungrouped $name
    continue
  }
  foreach {check properties} {setup {slack_max_rise slack_max_fall} hold {slack_min_rise slack_min_fall}} {
    foreach property $properties {
      set slack [get_property $port $property]
      if {![finite $slack]} {
        continue
      }
      set key [list $group $direction $check]
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $name]
      }
    }
  }
}
if {[llength $ungrouped]} {
  finish 0 "[llength $ungrouped] ports in no group, [join [lrange $ungrouped 0 3]]"
}

set out [open $table w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  puts $out [format "period %s %.3f" $clock [get_property [get_clocks $clock] period]]
}
foreach {group direction pattern checks} $groups {
  foreach check {setup hold} {
    set key [list $group $direction $check]
    if {[dict exists $worst $key]} {
      lassign [dict get $worst $key] slack name
      puts $out [format "%s %s %s %.3f %s" $group $direction $check $slack $name]
    } else {
      puts $out [format "%s %s %s none -" $group $direction $check]
    }
  }
}
close $out
puts "check_handoff_sdc: $mode $corner $side timed, [dict size $worst] group slacks"
if {$reference_file eq ""} {
  exit 0
}

# ----------------------------------------------------------------------------
# Comparison with the project's constraints
# ----------------------------------------------------------------------------

proc read_table {file_name} {
  if {![file readable $file_name]} {
    finish 0 "missing $file_name"
  }
  set found {}
  set source [open $file_name]
  foreach line [split [read $source] \n] {
    if {$line eq ""} {
      continue
    }
    if {[regexp {^period (\w+) (\S+)$} $line -> clock period] && [string is double -strict $period]} {
      dict set found [list period $clock] $period
      continue
    }
    if {![regexp {^(\w+) (input|output) (setup|hold) (\S+) (\S+)$} $line -> group direction check slack name] \
        || !([string is double -strict $slack] || $slack eq "none")} {
      close $source
      finish 0 "unparsed line in $file_name: $line"
    }
    dict set found [list $group $direction $check] [list $slack $name]
  }
  close $source
  return $found
}

set reference [read_table $reference_file]
set measured  [read_table $table]

# Differences are the hand-off slack less the project's
set failures {}
set rows {}
set compared 0

# Clock periods, which the port budgets of the grade are shares of
foreach key [lsort [dict keys $reference]] {
  if {[lindex $key 0] ne "period"} {
    continue
  }
  set clock [lindex $key 1]
  set project_period [dict get $reference $key]
  if {![dict exists $measured $key]} {
    lappend failures "clock $clock missing from the hand-off SDC"
    continue
  }
  set handoff_period [dict get $measured $key]
  set difference [expr {$handoff_period - $project_period}]
  if {abs($difference) > 0.01} {
    lappend failures [format "%s period %.2f ps, the project's %.2f ps" $clock $handoff_period \
      $project_period]
  }
  lappend rows [format "%-5s %-6s %-5s %-6s %-6s %10.2f %10.2f %+10.2f  %s" $mode $corner $clock \
    clock period $project_period $handoff_period $difference -]
}
foreach {group direction pattern checks} $groups {
  foreach check {setup hold} {
    set key [list $group $direction $check]
    if {![dict exists $reference $key] || ![dict exists $measured $key]} {
      lappend failures "$group $direction $check missing from a table"
      continue
    }
    lassign [dict get $reference $key] project_slack port
    lassign [dict get $measured $key] handoff_slack
    set label "$group $direction $check"
    if {$project_slack eq "none" && $handoff_slack eq "none"} {
      if {$check in $checks} {
        lappend failures "$label has no path"
      }
      lappend rows [format "%-5s %-6s %-5s %-6s %-6s %10s %10s %10s  %s" $mode $corner $group \
        $direction $check - - - "no path"]
      continue
    }
    if {$project_slack eq "none" || $handoff_slack eq "none"} {
      lappend failures "$label has a path under one SDC only"
      lappend rows [format "%-5s %-6s %-5s %-6s %-6s %10s %10s %10s  %s" $mode $corner $group \
        $direction $check $project_slack $handoff_slack - $port]
      continue
    }
    set difference [expr {$handoff_slack - $project_slack}]
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s off by %+.2f ps" $label $difference]
    }
    lappend rows [format "%-5s %-6s %-5s %-6s %-6s %10.2f %10.2f %+10.2f  %s" $mode $corner $group \
      $direction $check $project_slack $handoff_slack $difference $port]
    incr compared
  }
}

if {$rows_file ne ""} {
  set out [open $rows_file w]
  puts $out [join $rows \n]
  close $out
}
puts [join $rows \n]

if {[llength $failures] > 3} {
  finish 0 "[join [lrange $failures 0 2] "; "]; [expr {[llength $failures] - 3}] more"
} elseif {[llength $failures]} {
  finish 0 [join $failures "; "]
}
finish 1 [format "%d group slacks within %.0f ps" $compared $tolerance]
