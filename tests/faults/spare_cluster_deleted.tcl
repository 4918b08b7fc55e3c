# =============================================================================
# spare_cluster_deleted.tcl    Deliberate test bug: one spare cluster deleted
# =============================================================================

set block [ord::get_db_block]
set victim spare_01
set deleted 0
foreach net [$block getNets] {
  if {[string match ${victim}_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match ${victim}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr deleted
  }
}
if {!$deleted} {
  error "spare_cluster_deleted: no cell of $victim found"
}
puts "spare_cluster_deleted: $deleted cells of $victim deleted"
