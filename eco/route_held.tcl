# ============================================================================
# route_held.tcl : route the changed nets with every other wire held
# ============================================================================

set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/../flow/common.tcl
source $eco_dir/wire_shapes.tcl

set top_layer $max_routing_layer
if {[info exists ::env(ECO_ROUTE_TOP_LAYER)] && $::env(ECO_ROUTE_TOP_LAYER) ne ""} {
  set top_layer $::env(ECO_ROUTE_TOP_LAYER)
}
set stage_start [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::stage_start}] s"
}

# ----------------------------------------------------------------------------
# Patched database and changed nets
# ----------------------------------------------------------------------------

# The patched database stays in a database of its own and only receives the
# new wires. Routing from it directly stops on the stored guides of the held
# nets (DRT-0218), so the routers work on a copy read from DEF.
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(ECO_ROUTE_IN)
set eco_block [[$eco_db getChip] getBlock]

set changed {}
set list_file [open $::env(ECO_ROUTE_NETS)]
foreach line [split [read $list_file] \n] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set net [$eco_block findNet $name]
  if {$net eq "NULL"} {
    error "route_held: changed net $name is not in $::env(ECO_ROUTE_IN)"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "route_held: changed net $name is a supply or special net"
  }
  lappend changed $name
}
close $list_file
set changed [lsort -unique $changed]
foreach name $changed {
  set is_changed($name) 1
}
if {![llength $changed]} {
  error "route_held: no changed nets in $::env(ECO_ROUTE_NETS)"
}

# Old wires of the changed nets go, and any other net left without a wire
# must have a single pin, or the list is short
set destroyed 0
foreach name $changed {
  set wire [[$eco_block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set unlisted {}
foreach net [$eco_block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [info exists is_changed([$net getName])]} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1} {
    lappend unlisted [$net getName]
  }
}
if {[llength $unlisted]} {
  error "route_held: unrouted nets missing from the list: [lrange $unlisted 0 19]"
}
puts "route_held: [llength $changed] changed nets, $destroyed old wires removed ([elapsed])"

# ----------------------------------------------------------------------------
# Scratch copy with the held nets special
# ----------------------------------------------------------------------------

set scratch_def $build_dir/eco_route_scratch.def
odb::write_def $eco_block $scratch_def
read_def $scratch_def
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Each held net becomes special, its wire copied shape by shape into special
# wires, so that both routers take it as fixed and leave its pins alone. A
# shape with both sides odd has no centre line on the grid, and the detailed
# router would read it 1 nm short, so it is held 1 nm taller.
proc hold_net {net} {
  global tech block
  set swire [odb::dbSWire_create $net ROUTED]
  set widened 0
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind name x y
      set via [$tech findVia $name]
      if {$via eq "NULL"} {
        set via [$block findVia $name]
      }
      odb::dbSBox_create $swire $via $x $y COREWIRE
      continue
    }
    lassign $shape kind name x1 y1 x2 y2
    set dx [expr {$x2 - $x1}]
    set dy [expr {$y2 - $y1}]
    if {$dx % 2 && $dy % 2} {
      incr y2
      incr dy
      incr widened
    }
    if {$dy % 2 == 0 && ($dx % 2 || $dy <= $dx)} {
      set direction $::odb::dbSBox_HORIZONTAL
    } else {
      set direction $::odb::dbSBox_VERTICAL
    }
    odb::dbSBox_create $swire [$tech findLayer $name] $x1 $y1 $x2 $y2 COREWIRE $direction
  }
  $net setSpecial
  return $widened
}

set held 0
set widened 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [info exists is_changed([$net getName])]} {
    continue
  }
  incr widened [hold_net $net]
  incr held
}
puts "route_held: $held nets held as special wires, $widened shapes widened by 1 nm ([elapsed])"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Seam strips held back, as in the global-route stage
set seam_depth [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set die_top    [[$block getDieArea] yMax]
set seam_strips {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {[$layer getDirection] ne "VERTICAL"} {
    continue
  }
  if {([$box yMin] == 0 && [$box yMax] <= $seam_depth) \
      || ([$box yMax] == $die_top && [$box yMin] >= $die_top - $seam_depth)} {
    lappend seam_strips [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}

# Clock layers as in the flow, unless the cap lies below them
set clock_bottom M4
if {[[$tech findLayer $top_layer] getRoutingLevel] <= [[$tech findLayer $clock_bottom] getRoutingLevel]} {
  set clock_bottom $min_routing_layer
}
set_routing_layers -signal $min_routing_layer-$top_layer -clock $clock_bottom-$top_layer
set_global_routing_layer_adjustment $min_routing_layer-$top_layer 0.25
global_route -verbose -congestion_report_file $build_dir/eco_route_congestion.rpt

foreach strip $seam_strips {
  lassign $strip layer_name x1 y1 x2 y2
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
}
puts "route_held: global route done ([elapsed])"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $build_dir/eco_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
puts "route_held: detailed route done ([elapsed])"

# Markers by the nets they name. One that names a changed net stops the
# stage. One between held nets alone was in the database before.
set markers_changed 0
set markers_held 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set names {}
    foreach source $sources {
      if {[string match net:* $source]} {
        lappend names [string range $source 4 end]
      }
    }
    set touches 0
    foreach name $names {
      if {[info exists is_changed($name)]} {
        set touches 1
      }
    }
    if {$touches} {
      incr markers_changed
    } else {
      incr markers_held
    }
  }
  close $report
}
puts "route_held: router markers on changed nets $markers_changed, between held nets $markers_held"

# Every changed net with two pins or more must be routed, and clean of
# antenna violations, since no diode may be added
set unrouted {}
set antenna_violations 0
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
    continue
  }
  incr antenna_violations [check_antennas -net $name]
}
puts "route_held: antenna violations on changed nets $antenna_violations"
if {[llength $unrouted] || $markers_changed || $antenna_violations} {
  write_db $build_dir/eco_route_failed.odb
  error "route_held: [llength $unrouted] nets unrouted ($unrouted), $markers_changed markers,\
    $antenna_violations antenna violations; scratch copy in $build_dir/eco_route_failed.odb"
}

# ----------------------------------------------------------------------------
# New wires into the patched database
# ----------------------------------------------------------------------------

# The router writes plain paths, vias, patches and pin marks, so any other
# wire code stops the copy
proc copy_wire {source target_net} {
  set target_block [$target_net getBlock]
  set target_tech  [$target_block getTech]
  set patches [wire_patches $source]
  set patch_index 0
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $source
  $encoder begin [odb::dbWire_create $target_net]
  while {1} {
    set code [$decoder next]
    switch $code {
      0 {
        $encoder newPath [$target_tech findLayer [[$decoder getLayer] getName]] \
          [$decoder getWireType]
      }
      4 {
        lassign [$decoder getPoint] x y
        $encoder addPoint $x $y
      }
      5 {
        lassign [$decoder getPoint_ext] x y extension
        $encoder addPoint $x $y $extension
      }
      6 {
        set name [[$decoder getVia] getName]
        set via [$target_block findVia $name]
        if {$via eq "NULL"} {
          error "route_held: via $name is not in the patched database"
        }
        $encoder addVia $via
      }
      7 {
        $encoder addTechVia [$target_tech findVia [[$decoder getTechVia] getName]]
      }
      8 {
        $encoder addRect {*}[lindex $patches $patch_index 0]
        incr patch_index
      }
      9 {
        set iterm [$decoder getITerm]
        set inst [$target_block findInst [[$iterm getInst] getName]]
        $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
      }
      10 {
        $encoder addBTerm [$target_block findBTerm [[$decoder getBTerm] getName]]
      }
      12 {
        break
      }
      default {
        error "route_held: wire code $code in net [$target_net getName] is not copied"
      }
    }
  }
  $encoder end
}

foreach name $changed {
  set source [[$block findNet $name] getWire]
  if {$source eq "NULL"} {
    continue
  }
  set target_net [$eco_block findNet $name]
  copy_wire $source $target_net
  if {[lsort [wire_shapes $source]] ne [lsort [wire_shapes [$target_net getWire]]]} {
    error "route_held: copied wire of $name differs from the routed one"
  }

  # Guides of the new route replace the old ones
  $target_net clearGuides
  foreach guide [[$block findNet $name] getGuides] {
    set via_layer [$guide getViaLayer]
    if {$via_layer ne "NULL"} {
      set via_layer [[$eco_block getTech] findLayer [$via_layer getName]]
    }
    odb::dbGuide_create $target_net [[$eco_block getTech] findLayer [[$guide getLayer] getName]] \
      $via_layer [$guide getBox] [$guide isCongested]
  }
}

odb::write_db $eco_db $::env(ECO_ROUTE_OUT)
puts "route_held: [llength $changed] nets routed into $::env(ECO_ROUTE_OUT) ([elapsed])"
