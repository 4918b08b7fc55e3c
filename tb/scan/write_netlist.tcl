# =============================================================================
# write_netlist.tcl    Netlist of a stitched database for scan simulation
# =============================================================================

read_db $::env(SCAN_ODB)

if {$::env(SCAN_FAULT) ne ""} {
  source $::env(SCAN_FAULT_SCRIPT)
}

write_verilog $::env(SCAN_NETLIST)
