# ============================================================================
# place.tcl : port buffers and their placement in the ring
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/2_floorplan.odb
read_constraints

set block [ord::get_db_block]

# Port buffers
# The clocks get their root buffers in the clock stage. Scan enable and test
# mode are held by case analysis, which buffer_ports skips, so each gets its
# buffer by name.
set port_buffer BUFx2_ASAP7_75t_R
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell $port_buffer -net [[[$block findBTerm $port] getNet] getName] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Placement
# Every buffer has one port and one slice pin, so wire length alone puts it
# between the two.
global_placement -density 0.5 -pad_left 1 -pad_right 1
detailed_placement
check_placement -verbose

set buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $port_buffer} {
    incr buffers
  }
}
puts "port buffers: $buffers"

save_stage 3_place
