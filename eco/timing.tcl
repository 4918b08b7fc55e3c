# ============================================================================
# timing.tcl : extracted timing of one corner and mode
# ============================================================================

set database $::env(TIMING_DB)
set spef     $::env(TIMING_SPEF)
set corner   $::env(TIMING_CORNER)
set mode     $::env(TIMING_MODE)
set out_dir  $::env(TIMING_OUT)
set root     [file normalize [file join [file dirname [info script]] ..]]

proc finish {passed detail} {
  global mode corner
  puts "timing: $mode $corner [expr {$passed ? "done" : "FAIL"}] ($detail)"
  exit [expr {!$passed}]
}

if {$corner ni {SS TT FF}} {
  finish 0 "unknown corner $corner"
}
foreach file [list $database $spef] {
  if {![file readable $file]} {
    finish 0 "cannot read $file"
  }
}
file mkdir $out_dir/liberty

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Clock gate views
# Each ICG's CLK to GCLK fall arc is conditioned on (ENA) + (!ENA * SE).
# Where SE or ENA is held at 1 (every gate in shift mode) that condition is
# true, and OpenSTA then disables the unconditioned rise arc beside it, so the
# gated registers get no clock edge. The condition is dropped in a run-time
# copy of the view, which is how sign-off times these gates too.
proc gated_view {source target} {
  set in [open $source]
  set lines [split [read $in] \n]
  close $in
  set gates   0
  set dropped 0
  set cell    ""
  set pin     ""
  set depth   0
  set timing  -1
  set type    ""
  set kept    {}
  foreach line $lines {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> cell]} {
      if {[string match ICG* $cell]} {
        incr gates
      }
    }
    regexp {^\s*pin\s*\(\s*"?([^")\s]+)} $line -> pin
    if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set timing $depth
      set type ""
    }
    regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type
    if {$timing >= 0 && [string match ICG* $cell] && $pin eq "GCLK" && $type eq "combinational_fall"
        && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;} $line]} {
      incr dropped
      continue
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$timing >= 0 && $depth <= $timing} {
      set timing -1
    }
    lappend kept $line
  }
  if {$gates == 0 || $dropped != $gates} {
    error "[file tail $source]: $dropped conditions dropped for $gates clock gates"
  }
  set out [open $target w]
  puts -nonewline $out [join $kept \n]
  close $out
}

# The kit's SIMPLE views carry timing groups on output pins, which are ignored
suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {[catch {
  foreach flavour {RVT LVT SLVT} {
    foreach file [list \
        asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
      read_liberty $lib_dir/$file
    }
    set sequential asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    gated_view $lib_dir/$sequential $out_dir/liberty/$sequential
    read_liberty $out_dir/liberty/$sequential
  }

  # The SRAM views exist at one corner only and serve every corner
  foreach master {fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $lib_dir/$master.lib
  }
} message]} {
  finish 0 "cannot read the libraries: $message"
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------

set sdc $root/constraints/cdeq_slice_$mode.sdc
if {[info exists ::env(TIMING_SDC)]} {
  set sdc $::env(TIMING_SDC)
}

# The port budgets in the SDC count from the register clock arrivals, so the
# parasitics are read before it. They are read again after it, because the
# timer keeps the reduced nets from before set_load.
if {[catch {
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  set pwd [pwd]
  cd $root
  read_sdc $sdc
  cd $pwd
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  read_spef $spef
} message]} {
  finish 0 "cannot load the design: $message"
}

# Loaded nets without parasitics
# A SPEF older than the database leaves the ECO's new nets without wire and
# hangs the old wire on each net that a buffer split. The launching flop then
# drives the whole old load, which read hold up to 20 ps too kind in the hold
# ECO of release 1.1. TIMING_ALLOW_UNANNOTATED times such a database anyway,
# for comparisons only. Drivers without loads (dummy clock loads, unused SRAM
# outputs, spare cells) have nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+ } $annotation] != 2} {
  finish 0 "cannot read report_parasitic_annotation"
}
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set port [[ord::get_db_block] findBTerm [string map {\\ ""} $name]]
  if {$pin ne "" && [$pin net] eq "NULL"} {
    continue
  } elseif {$pin ne ""} {
    set net [sta::sta_to_db_net [$pin net]]
  } elseif {$port ne "NULL"} {
    set net [$port getNet]
  } else {
    finish 0 "unannotated driver $name not found"
  }
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend bare $name
  }
}
puts "parasitics: [file tail $spef], [llength $bare] loaded drivers without full parasitics"
if {[llength $bare]} {
  set out [open $out_dir/unannotated.txt w]
  puts $out [join $bare \n]
  close $out
  if {![info exists ::env(TIMING_ALLOW_UNANNOTATED)] || !$::env(TIMING_ALLOW_UNANNOTATED)} {
    finish 0 "[llength $bare] loaded drivers without full parasitics, see $out_dir/unannotated.txt"
  }
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Slack in seconds, or "" where the timer has no finite figure
proc seconds {value} {
  if {![string is double -strict $value]} {
    return ""
  }
  set value [sta::time_ui_sta $value]
  return [expr {abs($value) < 1e-3 ? $value : ""}]
}

# Input whose every arc the mode's constants disable
proc blocked {pin} {
  set arcs 0
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      incr arcs
      if {![$edge is_disabled_constant]} {
        $edges finish
        return 0
      }
    }
    $edges finish
  }
  return [expr {$arcs > 0}]
}

# Every endpoint's slack
# The timer's endpoints also hold outputs without a load (dummy clock loads,
# unused SRAM outputs, spare flops), SRAM clock pins without a check, and
# gate inputs that the mode's case analysis blocks. Where such a pin has no
# slack, it has nothing to time and is only counted.
sta::worst_slack_cmd max
set endpoints 0
set loose     0
set untimed   {}
set table [open $out_dir/endpoints.tsv w]
foreach pin [sta::endpoints] {
  set setup [seconds [get_property $pin slack_max]]
  set hold  [seconds [get_property $pin slack_min]]
  if {$setup eq "" && $hold eq "" && ![$pin is_top_level_port]
      && ([$pin is_driver] || [sta::is_clock $pin] || [blocked $pin])} {
    incr loose
    continue
  }
  incr endpoints
  set name [get_full_name $pin]
  set row [list $name]
  foreach slack [list $setup $hold] {
    lappend row [expr {$slack eq "" ? "-" : [format %.2f [ps $slack]]}]
  }
  puts $table [join $row \t]
  if {$setup eq "" && $hold eq ""} {
    lappend untimed $name
  }
}
close $table

# Register clock pins that miss a clock edge
# A clock stopped at a gate still names the pin in its network, so the
# arrivals of both edges are read instead.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  if {[seconds [get_property $pin arrival_max_rise]] eq ""
      || [seconds [get_property $pin arrival_max_fall]] eq ""} {
    lappend unclocked [get_full_name $pin]
  }
}

puts "endpoints: $endpoints with a check or a port, [llength $untimed] of them untimed,\
  [llength $unclocked] register clock pins missing an edge, $loose pins with nothing to time"
if {[llength $untimed] || [llength $unclocked]} {
  set out [open $out_dir/untimed.txt w]
  puts $out "# endpoints without a setup or hold check"
  puts $out [join $untimed \n]
  puts $out "# register clock pins missing a clock edge"
  puts $out [join $unclocked \n]
  close $out
  finish 0 "[llength $untimed] endpoints untimed, [llength $unclocked] register clock pins\
    missing an edge, see $out_dir/untimed.txt"
}

# ----------------------------------------------------------------------------
# Worst slack by path group
# ----------------------------------------------------------------------------

set summary [open $out_dir/summary.tsv w]
set worst(max) ""
set worst(min) ""
foreach {min_max check} {max setup min hold} {
  foreach group [lsort [sta::path_group_names]] {
    set path_ends [find_timing_paths -path_delay $min_max -path_group [list $group] \
      -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_ends]} {
      continue
    }
    set path_end [lindex $path_ends 0]
    set slack [$path_end slack]
    if {abs($slack) > 1e-3} {
      continue
    }
    set line [format "%-6s %-3s %-6s %-12s %+8.1f ps  %s" $mode $corner $check $group \
      [ps $slack] [get_full_name [$path_end pin]]]
    puts $line
    puts $summary [join [list $mode $corner $check $group [format %.2f [ps $slack]] \
      [get_full_name [$path_end pin]]] \t]
    if {$worst($min_max) eq "" || $slack < $worst($min_max)} {
      set worst($min_max) $slack
    }
  }
}
close $summary
if {$worst(max) eq "" || $worst(min) eq ""} {
  finish 0 "no setup or no hold path in $mode at $corner"
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set paths 5
if {[info exists ::env(TIMING_PATHS)]} {
  set paths $::env(TIMING_PATHS)
}
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_checks -path_delay max -group_path_count $paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count $paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/hold.rpt

finish 1 [format "setup %+.1f ps, hold %+.1f ps, %d endpoints timed" \
  [ps $worst(max)] [ps $worst(min)] $endpoints]
