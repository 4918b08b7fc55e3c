# =============================================================================
# scan_chain_fault.tcl    Break a scan chain in the loaded database
# =============================================================================

set block [ord::get_db_block]

# Flop at a chain position, traced from scan_in through SI and QN
proc chain_flop {chain position} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set step 0} {$step <= $position} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      error "scan_chain_fault: chain $chain ends before position $position"
    }
    set net [[$next findITerm QN] getNet]
  }
  return $next
}

switch $::env(SCAN_FAULT) {
  swap {
    # SI pins of two chains swapped at different positions, so one chain
    # grows by 200 flops and the other shrinks by as many
    set first  [chain_flop 0 100]
    set second [chain_flop 1 300]
    set first_net  [[$first findITerm SI] getNet]
    set second_net [[$second findITerm SI] getNet]
    [$first findITerm SI] disconnect
    [$second findITerm SI] disconnect
    [$first findITerm SI] connect $second_net
    [$second findITerm SI] connect $first_net
    puts "scan_chain_fault: SI of [$first getName] and [$second getName] swapped"
  }
  cut {
    set flop [chain_flop 4 200]
    [$flop findITerm SI] disconnect
    puts "scan_chain_fault: SI of [$flop getName] left open"
  }
  default {
    error "scan_chain_fault: unknown fault $::env(SCAN_FAULT)"
  }
}
