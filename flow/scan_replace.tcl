# =============================================================================
# scan_replace.tcl    Swap DFFHQN flops for SDFH scan flops
# =============================================================================

set block       [ord::get_db_block]
set scan_port   [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# Scan twins
# SDFH has the flop's own D, CLK and QN, so every connection carries over and
# SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }

  set instance_name [$inst getName]
  set status        [$inst getPlacementStatus]
  set location      [$inst getLocation]
  set orient        [$inst getOrient]
  set pins {}
  foreach pin {D CLK QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $instance_name]
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

# Flops left without a scan twin
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}
if {[llength $plain]} {
  error "scan_replace: [llength $plain] flops or latches have no scan twin: [lrange $plain 0 9]"
}
puts "scan_replace: $swapped flops now SDFH, SE on scan_en"
