# =============================================================================
# write_netlist.tcl    Netlist of a stitched database for scan simulation
# =============================================================================

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

if {$::env(SCAN_FAULT) ne ""} {
  source $::env(SCAN_FAULT_SCRIPT)
}

# -----------------------------------------------------------------------------
# Chain order against the list
# -----------------------------------------------------------------------------

# A flush only sees chain lengths, so the order of the flops is compared here
set handle [open $::env(SCAN_CHAINS)]
while {[gets $handle line] >= 0} {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    lappend listed($chain) $name
  }
}
close $handle

# SI pins and the port reached from a net, through buffers of the repair
proc scan_loads {net port} {
  set flops {}
  set reached 0
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set buffered {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          set reached 1
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          lappend flops $inst
        } elseif {$pin eq "A" && [string match BUF* $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend buffered $output
          }
        }
      }
    }
    set nets $buffered
  }
  return [list $flops $reached]
}

for {set chain 0} {$chain < 8} {incr chain} {
  set port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set traced {}
  set problem ""
  set ends_at_port 0
  while {$problem eq ""} {
    lassign [scan_loads $net $port] next ends_at_port
    if {[llength $next] > 1} {
      set problem "net [$net getName] reaches [llength $next] SI pins"
    } elseif {[llength $next] == 0} {
      break
    } else {
      set inst [lindex $next 0]
      lappend traced [string map {\\ {}} [$inst getName]]
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set problem "open QN after [lindex $traced end]"
      } elseif {[llength $traced] > 4 * [llength $listed($chain)]} {
        set problem "loop after [llength $traced] flops"
      }
    }
  }
  if {$problem eq "" && !$ends_at_port} {
    set problem "chain ends after [llength $traced] flops without reaching $port"
  }
  if {$problem eq ""} {
    for {set position 0} {$position < max([llength $traced], [llength $listed($chain)])} {incr position} {
      if {[lindex $traced $position] ne [lindex $listed($chain) $position]} {
        set problem "position $position holds '[lindex $traced $position]', list has '[lindex $listed($chain) $position]'"
        break
      }
    }
  }
  if {$problem eq ""} {
    puts "scan_order: chain $chain PASS [llength $traced] flops in listed order"
  } else {
    puts "scan_order: chain $chain FAIL $problem"
  }
}

write_verilog $::env(SCAN_NETLIST)
