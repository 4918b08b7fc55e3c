# ============================================================================
# check_views.tcl : Liberty port arcs against the extracted slice
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set views_dir      $::env(VIEWS_DIR)
set work_dir       $::env(VIEWS_WORK)
set side           $::env(VIEWS_SIDE)
set table          $::env(VIEWS_TABLE)
set mode_sdc       $::env(VIEWS_SDC)
set reference_file [expr {[info exists ::env(VIEWS_REFERENCE)] ? $::env(VIEWS_REFERENCE) : ""}]
set fault          [expr {[info exists ::env(VIEWS_FAULT)] && $::env(VIEWS_FAULT)}]
set tolerance      10.0
set corner         [lindex $corners 0]

proc finish {passed detail} {
  global corner
  puts "check_views: $corner [expr {$passed ? "PASS" : "FAIL"}] ($detail)"
  exit [expr {!$passed}]
}

if {[llength $corners] != 1} {
  finish 0 "one corner a session, CORNERS holds $corners"
}

# Speed grade, sourced by flow/common.tcl ahead of the constraints
if {![info exists ::cdeq_period]} {
  finish 0 "no speed grade was read ahead of $mode_sdc"
}

set port_sdc $work_dir/ports_$corner.sdc
set wrapper  $work_dir/wrapper_$corner.v

# ----------------------------------------------------------------------------
# Port table
# ----------------------------------------------------------------------------

# One line a data port: name, direction and the worst setup and hold slack of
# a rising and a falling transition at the port. At an input these are the
# setup and hold requirements, at an output the latest and earliest
# clock-to-output, each offset by the same port constraints on both sides.
proc write_table {file_name} {
  global constant_ports
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set out [open $file_name w]
  set count 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $name in $constant_ports || $direction ni {input output}} {
      continue
    }
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [get_property $port $property]
    }
    puts $out "$name $direction $values"
    incr count
  }
  close $out
  return $count
}

proc read_table {file_name} {
  set table {}
  set source [open $file_name]
  foreach line [split [read $source] \n] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(\S+) (input|output) (\S+) (\S+) (\S+) (\S+)$} $line -> name direction \
        max_rise max_fall min_rise min_fall]} {
      close $source
      finish 0 "unparsed line in $file_name: $line"
    }
    foreach value [list $max_rise $max_fall $min_rise $min_fall] {
      if {![string is double -strict $value]} {
        close $source
        finish 0 "unparsed value in $file_name: $line"
      }
    }
    dict set table $name [list $direction $max_rise $max_fall $min_rise $min_fall]
  }
  close $source
  if {[dict size $table] == 0} {
    finish 0 "$file_name holds no ports"
  }
  return $table
}

# Tcl reads INF as a double, so arcs are told apart by size
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Both sides are timed without derates. The model holds the arcs of its
# corner, and whoever uses it applies the OCV derate on top. Ports held by
# case analysis have no arcs to compare and are left out.
proc read_port_constraints {} {
  global port_sdc constant_ports
  set ::clock_tree_built 1
  read_sdc $port_sdc
  unset_timing_derate
  set source [open $port_sdc]
  set text [read $source]
  close $source
  set constant_ports {}
  foreach {match pattern} [regexp -all -inline {set_case_analysis\s+[01]\s+\[get_ports\s+([^\]]+)\]} $text] {
    foreach port [get_ports [string trim $pattern "{} "]] {
      lappend constant_ports [get_full_name $port]
    }
  }
}

# ----------------------------------------------------------------------------
# Inputs common to both sides
# ----------------------------------------------------------------------------

# Port constraints
# Both sides read the functional SDC with its output loads. It places the
# port delays from the mean register clock arrival, which the model has no
# registers to measure, so both take them from the clock edge at the pin
# instead. The models are written for an ideal clock edge, so neither side
# gets the SDC's driving cells.
set source [open $mode_sdc]
set text [read $source]
close $source
set lines {}
foreach line [split $text \n] {
  if {[regexp {^\s*(source|set_driving_cell)\s} $line]} {
    continue
  }
  # A model's setup arc counts the capture clock latency, which a
  # set_max_delay -ignore_clock_latency leaves out. Both sides time the
  # reset ports and the inputs that cross to the other clock as plain paths
  # instead, so that they compare the same quantity.
  if {[regexp {^\s*set_max_delay\s.*-ignore_clock_latency} $line]} {
    continue
  }
  regsub -all {\[at_mean_arrival\s+(\w+)\]} $line {[list -clock \1]} line
  lappend lines $line
}
set text [join $lines \n]
if {[string match *at_mean_arrival* $text] || [string match *-reference_pin* $text]} {
  finish 0 "$mode_sdc places a port delay that this check cannot rewrite"
}
set out [open $port_sdc w]
puts $out $text
close $out

# One-instance wrapper of the model, with the ports of the netlist
set source [open $views_dir/$design.v]
set header [read $source 200000]
close $source
if {![regexp "module $design \\((\[^)\]*)\\);(.*)" $header -> port_list body]} {
  finish 0 "no module $design in $views_dir/$design.v"
}
set names [regsub -all {[\s,]+} [string trim $port_list] " "]
set declarations {}
foreach name $names {
  if {![regexp -line "^\\s*(input|output)\\s+(\\\[\\d+:\\d+\\\]\\s+)?$name;" $body declaration]} {
    finish 0 "port $name has no declaration in $views_dir/$design.v"
  }
  lappend declarations [string trim $declaration]
}
set connections {}
foreach name $names {
  lappend connections ".$name\($name\)"
}
set out [open $wrapper w]
puts $out "module ${design}_model ([join $names {, }]);"
foreach declaration $declarations {
  puts $out "  $declaration"
}
puts $out "  $design u_model ([join $connections {, }]);"
puts $out "endmodule"
close $out

# ----------------------------------------------------------------------------
# Extracted netlist
# ----------------------------------------------------------------------------

if {$side eq "netlist"} {
  if {[catch {
    read_verilog $views_dir/$design.v
    link_design $design
    read_spef $views_dir/$design.spef
  } message]} {
    finish 0 "cannot load the extracted netlist: $message"
  }

  if {[catch read_port_constraints message]} {
    finish 0 "cannot read $port_sdc: $message"
  }
  set count [write_table $table]
  puts "check_views: $corner netlist timed, $count data ports, case analysis on $constant_ports"
  exit 0
}

# ----------------------------------------------------------------------------
# Liberty model in its wrapper
# ----------------------------------------------------------------------------

if {$side ne "model"} {
  finish 0 "unknown side $side"
}

# The late model serves setup and the early model, read as the min library,
# serves hold
set model       $views_dir/${design}_$corner.lib
set early_model $views_dir/${design}_${corner}_early.lib

# Fault: the setup requirement of chain_n_sum[0] raised by 25 ps in a copy
if {$fault} {
  set source [open $model]
  set text [read $source]
  close $source
  set pin_start [string first {pin("chain_n_sum[0]")} $text]
  set setup [string first {timing_type : setup_rising;} $text $pin_start]
  set next_pin [string first {pin(} $text [expr {$pin_start + 1}]]
  if {$pin_start < 0 || $setup < 0 || $setup > $next_pin || \
      ![regexp -indices -start $setup {values\("(-?[0-9.]+)"\)} $text -> range]} {
    finish 0 "fault not applied, no setup arc of chain_n_sum\[0\] in $model"
  }
  set value [string range $text {*}$range]
  set text [string replace $text {*}$range [format %.5f [expr {$value + 25.0}]]]
  set model $work_dir/${design}_${corner}_fault.lib
  set out [open $model w]
  puts -nonewline $out $text
  close $out
  puts "check_views: fault run, chain_n_sum\[0\] setup raised from $value by 25 ps in $model"
}

if {[catch {
  read_lef $views_dir/$design.lef
  read_liberty $model
  read_liberty -min $early_model
  read_verilog $wrapper
  link_design ${design}_model
  read_port_constraints
} message]} {
  finish 0 "cannot load the model: $message"
}
set count [write_table $table]
puts "check_views: $corner model timed, $count data ports"
if {$reference_file eq ""} {
  exit 0
}
if {![file readable $reference_file]} {
  finish 0 "missing $reference_file"
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set measured  [read_table $table]
set reference [read_table $reference_file]

set missing {}
foreach name [dict keys $reference] {
  if {![dict exists $measured $name]} {
    lappend missing $name
  }
}
foreach name [dict keys $measured] {
  if {![dict exists $reference $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  finish 0 "[llength $missing] ports on one side only, [join [lrange $missing 0 3]]"
}

# Differences are the model's slack less the reference's, so a positive
# figure means that the model is optimistic.
set categories {
  input  1 "setup"
  input  2 "setup"
  input  3 "hold"
  input  4 "hold"
  output 1 "clock-to-output max"
  output 2 "clock-to-output max"
  output 3 "clock-to-output min"
  output 4 "clock-to-output min"
}
set edges {1 rise 2 fall 3 rise 4 fall}
set arcs {}
set without_arcs 0
set one_sided {}
set over 0
dict for {name row} $reference {
  set direction [lindex $row 0]
  set other [dict get $measured $name]
  if {[lindex $other 0] ne $direction} {
    finish 0 "$name is an $direction of the reference and an [lindex $other 0] of the model"
  }
  foreach {category_direction column label} $categories {
    if {$category_direction ne $direction} {
      continue
    }
    set reference_slack [lindex $row $column]
    set model_slack     [lindex $other $column]
    set reference_arc   [finite $reference_slack]
    set model_arc       [finite $model_slack]
    if {!$reference_arc && !$model_arc} {
      incr without_arcs
      continue
    }
    if {$reference_arc != $model_arc} {
      lappend one_sided "$name $label [dict get $edges $column]"
      continue
    }
    set difference [expr {$model_slack - $reference_slack}]
    if {abs($difference) > $tolerance} {
      incr over
    }
    dict lappend arcs $label [list $difference $name [dict get $edges $column]]
  }
}

foreach label {"setup" "hold" "clock-to-output max" "clock-to-output min"} {
  if {![dict exists $arcs $label]} {
    finish 0 "no $label arcs compared"
  }
  set ranked [lsort -real -decreasing -index 0 [lmap arc [dict get $arcs $label] {
    list [expr {abs([lindex $arc 0])}] {*}$arc
  }]]
  lassign [lindex $ranked 0] size difference name edge
  set failing 0
  foreach arc $ranked {
    if {[lindex $arc 0] > $tolerance} {
      incr failing
    }
  }
  puts [format "check_views: %s %-20s %4d arcs, worst %+7.2f ps at %s (%s), %d over %.0f ps" \
    $corner $label [llength $ranked] $difference $name $edge $failing $tolerance]
}
puts "check_views: $corner $without_arcs port edges without an arc on either side"

if {[llength $one_sided]} {
  finish 0 "[llength $one_sided] arcs on one side only, [join [lrange $one_sided 0 2] ", "]"
}
set worst 0.0
set count 0
dict for {label list} $arcs {
  foreach arc $list {
    set worst [expr {max($worst, abs([lindex $arc 0]))}]
    incr count
  }
}
finish [expr {$over == 0}] [format "%d arcs, worst difference %.2f ps, %d over %.0f ps" \
  $count $worst $over $tolerance]
