# ============================================================================
# detail_place.tcl : legalization and detailed placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/6_repair.odb
read_constraints

# The legalizer and its check treat a partial blockage as a full one, so the
# channel's blockage is lifted for them and put back with the same density.
set block [ord::get_db_block]
set partial {}
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100 && ![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend partial [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $density]
    odb::dbBlockage_destroy $blockage
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose

foreach area $partial {
  lassign $area x1 y1 x2 y2 density
  [odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setMaxDensity $density
}

save_stage 7_detail
