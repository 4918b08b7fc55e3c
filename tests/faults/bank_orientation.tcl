# =============================================================================
# bank_orientation.tcl    Turn the west coefficient bank to R0 in place
# =============================================================================

set block [ord::get_db_block]

# The bank keeps its outline and halo, so that only its pins change side
set turned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256" || [$inst getOrient] ne "MY"} {
    continue
  }
  set status [$inst getPlacementStatus]
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  $inst setPlacementStatus PLACED
  $inst setOrient R0
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $left - [$box xMin]}] [expr {$y + $bottom - [$box yMin]}]
  $inst setPlacementStatus $status
  lappend turned [$inst getName]
}
if {[llength $turned] != 1} {
  error "bank_orientation: [llength $turned] banks in MY, expected 1"
}
puts "bank_orientation: [lindex $turned 0] turned from MY to R0 in place"
