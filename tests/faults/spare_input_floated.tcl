# =============================================================================
# spare_input_floated.tcl    Deliberate test bug: one spare input left open
# =============================================================================

set pin [[ord::get_db_block] findInst spare_01_nand2_0]
if {$pin eq "NULL"} {
  error "spare_input_floated: spare_01_nand2_0 not found"
}
$pin setDoNotTouch 0
set pin [$pin findITerm A]
if {[$pin getNet] eq "NULL"} {
  error "spare_input_floated: spare_01_nand2_0/A is open already"
}
[$pin getNet] setDoNotTouch 0
$pin disconnect
puts "spare_input_floated: spare_01_nand2_0/A disconnected"
