# =============================================================================
# seam_delay.sdc    Add 1.5 ns on every southbound seam net
# =============================================================================

# Appended to a copy of the pair's functional constraints. It acts only in a
# flat run, where both slices are read as netlists and the seam nets exist.
if {[info exists ::pair_flat] && $::pair_flat} {
  set seam_nets 0
  foreach port [get_pins u_north/chain_s_* -filter "direction == output"] {
    foreach pin [get_pins -of_objects [get_nets [get_full_name $port]]] {
      if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} {
        continue
      }
      set loads {}
      foreach object [get_fanout -from $pin -flat -pin_levels 1] {
        if {[get_full_name $object] ne [get_full_name $pin]} {
          lappend loads $object
        }
      }
      set_assigned_delay -net -from $pin -to $loads 1500
      incr seam_nets
    }
  }
  if {$seam_nets == 0} {
    error "seam_delay: no southbound seam net found"
  }
  puts "seam_delay: 1500 ps added on $seam_nets southbound seam nets"
}
