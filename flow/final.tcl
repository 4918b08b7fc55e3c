# ============================================================================
# final.tcl : final database, DEF, netlist and extracted timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend_common.tcl

read_db $build_dir/11_fill.odb

# Supply pins of every cell added since the floorplan
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Final database and netlist
# Both are written ahead of extraction, which drops the router's patches.
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [physical_masters] \
  $build_dir/final.v

# Extracted timing
# The platform gives M8 and M9 no resistance, so they get the extraction
# rules' values. The SDC places the port delays from the register clock
# arrivals, so the parasitics are read before it, and again after it for its
# loads.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage final
