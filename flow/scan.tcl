# ============================================================================
# scan.tcl : scan flop replacement stage
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/2_floorplan.odb
read_constraints

source $::env(SCAN_REPLACE)

save_stage 3_scan
