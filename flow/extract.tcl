# ============================================================================
# extract.tcl : parasitics of a routed database in a session of its own
# ============================================================================

# Extraction drops the router's patches from the database in memory, so a
# stage that goes on to route must read the parasitics from another session.

source [file join [file dirname [info script]] common.tcl]

read_db $::env(EXTRACT_DB)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
