# ============================================================================
# common.tcl : pair libraries, slice views and constraints
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set build_dir    $::env(PAIR_BUILD_DIR)
set slice_dir    $::env(PAIR_SLICE)
set flow_dir     [file dirname [file normalize [info script]]]

source $platform_dir/liberty_suppressions.tcl

# Speed grade: sets the compute period that the mode constraints read
source $::env(GRADE_SDC)

# Technology, cells and the slice abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $slice_dir/cdeq_slice.lef

# Liberty by corner
set corners SS
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_arg [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavour {RVT LVT SLVT} {
    foreach file [list \
        asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib] {
      read_liberty {*}$corner_arg $lib_dir/$file
    }
  }

  # Slice models, late for setup and early for hold
  read_liberty {*}$corner_arg $slice_dir/cdeq_slice_$corner.lib
  read_liberty {*}$corner_arg -min $slice_dir/cdeq_slice_${corner}_early.lib
}

# Cells kept out of buffering and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Routing layers
set min_routing_layer M2
set max_routing_layer M7

proc read_constraints {} {
  global platform_dir dont_use_cells min_routing_layer max_routing_layer
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock M4-$max_routing_layer
  set_dont_use $dont_use_cells
  read_sdc $::env(PAIR_SDC)
}

proc save_stage {name} {
  global build_dir
  global_connect
  write_db $build_dir/$name.odb
}
