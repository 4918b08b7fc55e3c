# ============================================================================
# eco_patch.tcl : spare cell connections of a metal-only ECO
# ============================================================================

set start      $::env(ECO_START)
set table_file $::env(ECO_TABLE)
set out_dir    $::env(ECO_OUT_DIR)
set chains_in  $::env(ECO_CHAINS_IN)

read_db $start
set block [ord::get_db_block]

proc fail {message} {
  puts "eco_patch: FAIL $message"
  exit 1
}

# Database names escape the brackets of bus bits
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "no pin $inst_name/$pin"
  }
  return $iterm
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set cells {}
set moves {}
set scans {}
set handle [open $table_file]
set line_number 0
foreach line [split [read $handle] \n] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    cell {
      set pins {}
      foreach word [lrange $words 2 end] {
        if {![regexp {^([A-Z0-9]+)=(\S+)$} $word -> pin source]} {
          fail "line $line_number: '$word' is not PIN=SOURCE"
        }
        lappend pins $pin $source
      }
      lappend cells [list [lindex $words 1] $pins]
    }
    move {
      if {[llength $words] != 3 || ![regexp {^(.+)/([A-Z0-9]+)$} [lindex $words 1] -> inst pin]} {
        fail "line $line_number: move INSTANCE/PIN SIGNAL"
      }
      lappend moves [list $inst $pin [lindex $words 2]]
    }
    scan {
      if {[llength $words] != 3 || [lindex $words 2] ne "nearest"} {
        fail "line $line_number: scan FLOP nearest"
      }
      lappend scans [lindex $words 1]
    }
    default {
      fail "line $line_number: unknown keyword [lindex $words 0]"
    }
  }
}
close $handle

# ----------------------------------------------------------------------------
# Sources, resolved on the start database before any change
# ----------------------------------------------------------------------------

set outputs {}
foreach cell $cells {
  lassign $cell inst_name pins
  set master [[find_inst $inst_name] getMaster]
  foreach {pin source} $pins {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      fail "$inst_name ([$master getName]) has no pin $pin"
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {[dict exists $outputs $source]} {
        fail "signal $source has two drivers"
      }
      dict set outputs $source "$inst_name/$pin"
    }
  }
}

proc resolve {source} {
  global outputs resolved block
  if {[info exists resolved($source)]} {
    return $resolved($source)
  }
  if {[regexp {^net:(.+)$} $source -> name]} {
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
      fail "no net $name"
    }
  } elseif {[regexp {^pin:(.+)/([A-Z0-9]+)$} $source -> inst_name pin]} {
    set net [[find_iterm $inst_name $pin] getNet]
    if {$net eq "NULL"} {
      fail "no net on $inst_name/$pin"
    }
  } elseif {[dict exists $outputs $source]} {
    set name eco_sat_$source
    if {[$block findNet $name] ne "NULL"} {
      fail "net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
  } else {
    fail "signal $source has no driver in the table"
  }
  set resolved($source) $net
  return $net
}

foreach cell $cells {
  foreach {pin source} [lindex $cell 1] {
    if {![string match eco_* $source]} {
      resolve $source
    }
  }
}
foreach move $moves {
  resolve [lindex $move 2]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set changed_nets [dict create]
proc touch {net} {
  global changed_nets
  if {$net ne "NULL"} {
    dict set changed_nets [$net getName] 1
  }
}

# The spares' tie nets are dont_touch, and stay so once their pins are moved
set held_nets {}
proc reconnect {iterm net} {
  global held_nets
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend held_nets $old
    }
  }
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $keep
  touch $net
}

set used_cells {}
set mapping {}
foreach cell $cells {
  lassign $cell inst_name pins
  set inst [find_inst $inst_name]
  foreach {pin source} $pins {
    reconnect [$inst findITerm $pin] [resolve $source]
  }
  lappend used_cells $inst_name
  set output [lindex [lsearch -inline -all -regexp $pins {^[A-Z0-9]+$}] 0]
  foreach {pin source} $pins {
    if {[dict exists $outputs $source] && [dict get $outputs $source] eq "$inst_name/$pin"} {
      lappend mapping [list $source $inst_name [[$inst getMaster] getName]]
    }
  }
}

foreach move $moves {
  lassign $move inst_name pin signal
  reconnect [find_iterm $inst_name $pin] [resolve $signal]
}

# ----------------------------------------------------------------------------
# Scan: each new flop goes ahead of the nearest flop of a clk chain
# ----------------------------------------------------------------------------

# Chain list of release 1.1: chain, position, flop
set chain_header {}
set chain_lines {}
set handle [open $chains_in]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) clock (\S+) flops} $line -> chain clock]} {
    set chain_clock($chain) $clock
    lappend chain_header $line
  } elseif {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position flop]} {
    lappend chain_lines [list $chain $position $flop]
    set chain_of($flop) $chain
  }
}
close $handle
if {![llength $chain_lines]} {
  fail "no chain in $chains_in"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set inserted {}
foreach flop_name $scans {
  set flop [find_inst $flop_name]
  lassign [center $flop] x y
  set best ""
  set best_distance 0
  foreach entry $chain_lines {
    lassign $entry chain position name
    if {$chain_clock($chain) ne "clk" || [string match spare_* $name]} {
      continue
    }
    set inst [find_inst $name]
    if {[$inst findITerm SI] eq "NULL" || [lsearch $inserted "* $name"] >= 0} {
      continue
    }
    lassign [center $inst] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no chain flop for $flop_name"
  }
  set after [find_inst $best]
  set si_net [[$after findITerm SI] getNet]
  set se_net [[$after findITerm SE] getNet]
  set qn_net [[$flop findITerm QN] getNet]
  if {$qn_net eq "NULL"} {
    fail "$flop_name/QN has no net"
  }
  reconnect [$flop findITerm SI] $si_net
  reconnect [$flop findITerm SE] $se_net
  reconnect [$after findITerm SI] $qn_net
  lappend inserted "$flop_name $best"
  puts [format "scan: %s joins chain %d ahead of %s, %.1f um away" $flop_name \
    $chain_of($best) $best [expr {$best_distance / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Checks of the patched netlist
# ----------------------------------------------------------------------------

# Every input of a used spare is driven, every new net has one driver and a load
foreach inst_name $used_cells {
  foreach iterm [[find_inst $inst_name] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
      fail "$inst_name/[$mterm getName] floats"
    }
  }
}
dict for {name -} $changed_nets {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    fail "net $name has $drivers drivers"
  }
  if {$loads == 0 && ![string match spare_*_low_* $name]} {
    fail "net $name has no load"
  }
}

# ----------------------------------------------------------------------------
# Wires of the changed nets, results
# ----------------------------------------------------------------------------

foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net setWireOrdered 0
}

foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

write_db $out_dir/12_patch.odb

set handle [open $out_dir/12_patch_nets.txt w]
puts $handle [join [lsort [dict keys $changed_nets]] \n]
close $handle

set handle [open $out_dir/12_patch_map.txt w]
puts $handle [format "%-18s %-20s %s" signal cell master]
foreach entry $mapping {
  puts $handle [format "%-18s %-20s %s" {*}$entry]
}
foreach entry $inserted {
  puts $handle "scan $entry"
}
close $handle

# Chain list with the new flops
set handle [open $out_dir/scan_chains.txt w]
puts $handle "# Scan chains of cdeq_slice after the SATURATION ECO: chain, position and flop"
puts $handle "# Each SI takes the previous flop's QN, so scan_out shows the bit from scan_in"
puts $handle "# after as many shift clocks as the chain has flops, inverted when that count is odd."
set lists [dict create]
foreach entry $chain_lines {
  lassign $entry chain position name
  foreach pair $inserted {
    lassign $pair new before
    if {$before eq $name} {
      dict lappend lists $chain $new
    }
  }
  dict lappend lists $chain $name
}
foreach header $chain_header {
  regexp {^chain (\d+) clock (\S+) flops \d+ (.*)$} $header -> chain clock rest
  puts $handle "chain $chain clock $clock flops [llength [dict get $lists $chain]] $rest"
  set position 0
  foreach name [dict get $lists $chain] {
    puts $handle "$chain $position $name"
    incr position
  }
}
close $handle

puts "eco_patch: [llength $used_cells] spare cells used, [dict size $changed_nets] nets changed"
