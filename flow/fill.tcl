# ============================================================================
# fill.tcl : filler cells in every row gap
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_common.tcl

read_db $build_dir/10_droute.odb

# Filler cells
# Plain fillers only. Decap cells carry M1 shapes that can break spacing to
# the wires routed before them.
with_channel_open {
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
  check_placement -verbose
}
global_connect

save_stage 11_fill
