# ============================================================================
# check_slvt.tcl : SLVT share of the placed standard cells
# ============================================================================

set database  $::env(SLVT_DB)
set fault     [expr {[info exists ::env(SLVT_FAULT)] && $::env(SLVT_FAULT)}]
set max_share 0.32

proc finish {passed detail} {
  puts "check_slvt: [expr {$passed ? "PASS" : "FAIL"}] ($detail)"
  exit [expr {!$passed}]
}

if {[catch {read_db $database} message]} {
  finish 0 "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  finish 0 "$database holds no block"
}

# Physical-only masters
# Fillers (CORE_SPACER, SLVT fillers among them), well taps, antenna diodes,
# end caps and decaps carry no logic, so they are left out of the count.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}

proc is_counted {master} {
  global physical_types
  set type [$master getType]
  if {![string match CORE* $type] || $type in $physical_types} {
    return 0
  }
  return [expr {![string match DECAP* [$master getName]]}]
}

# Fault: every other RVT or LVT cell swapped to its SLVT twin in memory
if {$fault} {
  set db [ord::get_db]
  set swapped 0
  set turn 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![is_counted [$inst getMaster]] || ![regexp {^(.*_ASAP7_75t_)[RL]$} $name -> stem]} {
      continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [incr turn] % 2 == 0 && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  puts "check_slvt: fault run, $swapped RVT and LVT cells swapped to SLVT in memory"
}

# Count
set cells 0
set slvt 0
set unplaced {}
set excluded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_counted $master]} {
    dict incr excluded [$master getType]
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

foreach {type count} $excluded {
  puts [format "check_slvt: excluded %-18s %7d" $type $count]
}
if {[llength $unplaced]} {
  finish 0 "[llength $unplaced] standard cells not placed, [join [lrange $unplaced 0 3]]"
}
if {$cells == 0} {
  finish 0 "no placed standard cells in $database"
}
set share [expr {double($slvt) / $cells}]
finish [expr {$share <= $max_share}] [format "%d of %d placed standard cells SLVT, %.2f %%, limit %.0f %%" \
  $slvt $cells [expr {100 * $share}] [expr {100 * $max_share}]]
