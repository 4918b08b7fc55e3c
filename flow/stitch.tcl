# ============================================================================
# stitch.tcl : scan chain stitching stage
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/4_place.odb
read_constraints

source $::env(SCAN_STITCH)

save_stage 5_stitch
