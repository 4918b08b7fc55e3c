# ============================================================================
# final.tcl : pair fill, final database, netlist and extraction
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl

read_db $build_dir/6_droute.odb

# Fill
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $fillers
check_placement -verbose
global_connect

# Final views
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      lappend physical [$master getName]
    }
  }
}
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical $build_dir/final.v

# Extraction and timing
# M8 and M9 get the extraction rules' resistance, which the platform leaves
# out.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
report_pair final
