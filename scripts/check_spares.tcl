# ============================================================================
# check_spares.tcl : spare cell clusters of a routed slice
# ============================================================================

set mode      $::env(SPARES_MODE)
set database  $::env(SPARES_DB)
set placement $::env(SPARES_PLACEMENT)

proc finish {passed detail} {
  puts "check_spares: [expr {$passed ? "PASS" : "FAIL"}] ($detail)"
  exit [expr {!$passed}]
}

if {[catch {read_db $database} message]} {
  finish 0 "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  finish 0 "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc spare_insts {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp {^spare_\d+_} [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Placement list
# ----------------------------------------------------------------------------

# The first session writes the spares of the placement stage, where they
# were inserted, for the second to compare against
if {$mode eq "list"} {
  set out [open $placement w]
  foreach inst [spare_insts] {
    lassign [$inst getLocation] x y
    puts $out [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  close $out
  finish 1 "[llength [spare_insts]] spare cells listed from $database"
}

# Spares that an ECO used: their cells in the table's second column
set used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  if {[catch {open $::env(SPARES_USED)} handle]} {
    finish 0 "cannot read $::env(SPARES_USED)"
  }
  foreach line [split [read $handle] \n] {
    if {[regexp {^\S+\s+(spare_\d+_\S+)\s} $line -> name]} {
      dict set used $name 1
    }
  }
  close $handle
  if {![dict size $used]} {
    finish 0 "no used spare listed in $::env(SPARES_USED)"
  }
}

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "miss: $text"
}

# ----------------------------------------------------------------------------
# Clusters and contents
# ----------------------------------------------------------------------------

# Function and least count in each cluster. The AO22 with an inverter on
# its select is the multiplexer.
set contents {
  INV   3
  BUF   2
  NAND2 2
  NOR2  2
  AOI22 1
  OAI22 1
  XOR2  1
  XNOR2 1
  AO22  1
  FLOP  2
  TIE   1
}
set min_share 0.015
set max_distance 20.0

set register_masters {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name] && ![regexp {^spare_\d+_} [$inst getName]]} {
    dict incr register_masters $name
  }
}
if {![dict size $register_masters]} {
  finish 0 "no design register found"
}
set register_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $register_masters] 0]

proc function_of {master_name} {
  if {$master_name eq $::register_master} {
    return FLOP
  }
  if {[regexp {^TIE(LO|HI)x} $master_name]} {
    return TIE
  }
  if {[regexp {^(INV|BUF|NAND2|NOR2|AOI22|OAI22|XOR2|XNOR2|AO22)x} $master_name -> function]} {
    return $function
  }
  return OTHER
}

set clusters {}
foreach inst [spare_insts] {
  regexp {^(spare_\d+)_} [$inst getName] -> cluster
  dict lappend clusters $cluster $inst
}

set reference {}
if {[catch {open $placement} file]} {
  finish 0 "cannot read the placement list $placement"
}
while {[gets $file line] >= 0} {
  if {[llength $line] != 5} {
    finish 0 "unreadable line in $placement: $line"
  }
  dict set reference [lindex $line 0] [lrange $line 1 end]
}
close $file
set reference_clusters {}
foreach name [dict keys $reference] {
  regexp {^(spare_\d+)_} $name -> cluster
  dict set reference_clusters $cluster 1
}
if {![dict size $reference_clusters]} {
  finish 0 "the placement stage holds no spare cell"
}

dict for {cluster name} $reference_clusters {
  if {![dict exists $clusters $cluster]} {
    miss "$cluster of the placement stage is missing"
  }
}

set spare_area 0
dict for {cluster insts} $clusters {
  set counts {}
  foreach inst $insts {
    set master [$inst getMaster]
    dict incr counts [function_of [$master getName]]
    incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
  }
  foreach {function least} $contents {
    set count [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
    if {$count < $least} {
      miss "$cluster holds $count $function, needs $least"
    }
  }
  if {[dict exists $counts OTHER]} {
    miss "$cluster holds [dict get $counts OTHER] cells of no listed function"
  }
}

# Share of the placed standard-cell area, fill, taps and decaps aside
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match DECAP* [$master getName]]} {
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set share [expr {double($spare_area) / $cell_area}]
puts [format "clusters %d, spare cells %d, %.2f um2 of %.1f um2 placed, %.2f%%" \
  [dict size $clusters] [llength [spare_insts]] [expr {double($spare_area) / $dbu / $dbu}] \
  [expr {double($cell_area) / $dbu / $dbu}] [expr {100 * $share}]]
if {$share < $min_share} {
  miss [format "spares are %.2f%% of the placed cell area, below %.1f%%" \
    [expr {100 * $share}] [expr {100 * $min_share}]]
}

# ----------------------------------------------------------------------------
# Placement against the placement stage
# ----------------------------------------------------------------------------

set moved 0
foreach inst [spare_insts] {
  set name [$inst getName]
  if {![dict exists $reference $name]} {
    miss "$name is not in the placement stage"
    continue
  }
  lassign [dict get $reference $name] master_name x y orient
  lassign [$inst getLocation] now_x now_y
  if {[[$inst getMaster] getName] ne $master_name || $now_x != $x || $now_y != $y \
      || [$inst getOrient] ne $orient} {
    miss "$name is [[$inst getMaster] getName] at [um $now_x] [um $now_y] [$inst getOrient],\
      was $master_name at [um $x] [um $y] $orient"
    incr moved
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "FIXED"} {
    miss "$name is [$inst getPlacementStatus], not fixed"
  }
  if {![$inst isDoNotTouch]} {
    miss "$name is not dont_touch"
  }
}
dict for {name entry} $reference {
  if {[$block findInst $name] eq "NULL"} {
    miss "$name of the placement stage is missing"
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Macro halos, channel mouths, the chain strips along the north and south
# edges, and the pin margin along every edge
set halo_x       2.16
set halo_y       1.08
set edge_margin  2.16
set strip_depth  5.4
set strip_reach  5.0

set die [$block getDieArea]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list "halo of [$inst getName]" \
      [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list "soft blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set chain_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend keepouts [list "pin [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[string match chain_* [$bterm getName]]} {
      lappend chain_x [$box xMin] [$box xMax]
    }
  }
}
if {![llength $chain_x]} {
  finish 0 "no chain pin found"
}
set chain_x [lsort -integer $chain_x]
set strip_x1 [expr {[lindex $chain_x 0] - round($strip_reach * $dbu)}]
set strip_x2 [expr {[lindex $chain_x end] + round($strip_reach * $dbu)}]
set depth [expr {round($strip_depth * $dbu)}]
lappend keepouts [list "south chain strip" $strip_x1 0 $strip_x2 $depth]
lappend keepouts [list "north chain strip" $strip_x1 [expr {[$die yMax] - $depth}] $strip_x2 [$die yMax]]
set margin [expr {round($edge_margin * $dbu)}]

foreach inst [spare_insts] {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout what x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      miss "[$inst getName] stands in the $what"
    }
  }
  if {[$box xMin] < $margin || [$box yMin] < $margin || [$box xMax] > [$die xMax] - $margin \
      || [$box yMax] > [$die yMax] - $margin} {
    miss "[$inst getName] stands within $edge_margin um of the die edge"
  }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

proc cluster_of {inst} {
  regexp {^(spare_\d+)_} [$inst getName] -> cluster
  return $cluster
}

# A clock pin's net reaches the clk port through buffers and inverters only
proc on_clock_tree {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set tied_inputs 0
set clocked 0
set used_found 0
foreach inst [spare_insts] {
  set name [$inst getName]
  set function [function_of [[$inst getMaster] getName]]

  # A used spare has every input driven, and its flop stays on the clk tree
  if {[dict exists $used $name]} {
    incr used_found
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]]} {
        miss "used spare $name/[$mterm getName] is not driven"
      } elseif {$function eq "FLOP" && [$mterm getName] eq "CLK" && ![on_clock_tree $net]} {
        miss "used spare $name/CLK is not on the clk tree ([$net getName])"
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    set pin "$name/[$mterm getName]"
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$function eq "TIE"} {
        continue
      }
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        miss "$pin drives a load"
      }
      continue
    }
    if {$net eq "NULL"} {
      miss "$pin floats"
      continue
    }
    if {$function eq "FLOP" && [$mterm getName] eq "CLK"} {
      if {![on_clock_tree $net]} {
        miss "$pin is not on the clk tree ([$net getName])"
      }
      incr clocked
      continue
    }
    set driver [$net getFirstOutput]
    set drivers 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        incr drivers
      }
    }
    if {$driver eq "NULL" || $drivers != 1 || [llength [$net getBTerms]]
        || [function_of [[[$driver getInst] getMaster] getName]] ne "TIE"
        || [cluster_of [$driver getInst]] ne [cluster_of $inst]} {
      miss "$pin is not tied by a tie cell of its cluster ([$net getName])"
      continue
    }
    incr tied_inputs
  }
}
puts "tied inputs $tied_inputs, spare flops clocked from clk $clocked"
if {$used_found != [dict size $used]} {
  miss "[dict size $used] used spares listed, $used_found found"
}
puts "used spares $used_found, counted apart"

# ----------------------------------------------------------------------------
# Grid distance
# ----------------------------------------------------------------------------

# Each row's site centres are compared with every cluster's bounding box
set boxes {}
dict for {cluster insts} $clusters {
  set x1 {}
  foreach inst $insts {
    set box [$inst getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  lappend boxes [list $x1 $y1 $x2 $y2]
}
set limit [expr {round($max_distance * $dbu)}]
set worst 0
set worst_site ""
set rows 0
foreach row [$block getRows] {
  incr rows
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set centre_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
  set covered {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set dy [expr {max(0, $y1 - $centre_y, $centre_y - $y2)}]
    if {$dy <= $limit} {
      lappend covered [list [expr {$x1 - ($limit - $dy)}] [expr {$x2 + ($limit - $dy)}]]
    }
  }
  set covered [lsort -integer -index 0 $covered]
  set from [expr {[$row_box xMin] + $site_width / 2}]
  set to   [expr {[$row_box xMax] - $site_width / 2}]
  foreach span $covered {
    lassign $span x1 x2
    if {$x1 > $from} {
      break
    }
    set from [expr {max($from, $x2 + 1)}]
  }
  if {$from <= $to} {
    miss "the site at [um $from] [um $centre_y] is more than $max_distance um from every cluster"
  }
}
if {!$rows} {
  finish 0 "$database holds no row"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set summary [format "%d clusters, %.2f%% of the cell area, %d tied inputs, %d clocked flops, %d rows within %.0f um" \
  [dict size $clusters] [expr {100 * $share}] $tied_inputs $clocked $rows $max_distance]
if {[llength $misses]} {
  finish 0 "[llength $misses] misses, first: [lindex $misses 0]; $summary"
}
finish 1 $summary
