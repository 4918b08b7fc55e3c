# ============================================================================
# fill.tcl : filler cells in every row gap
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_common.tcl

read_db $build_dir/10_eco.odb

# Filler cells
# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires already there. The placer matches each gap to the
# threshold flavour of its neighbours, so every flavour is given.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
# Placement blockages have done their work by now. Fill must go into the
# halos, the channel and the edge rows as well, and the placement check would
# take every filler there for a cell inside a blockage, so they are removed.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $fillers
check_placement -verbose

save_stage 11_fill
