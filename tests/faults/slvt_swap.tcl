# =============================================================================
# slvt_swap.tcl    Swap every logic cell to its SLVT twin
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# Logic cells only, as check_slvt.tcl counts them. Every one has a twin in
# the kit, so the share reads exactly 100 %.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} \
      || [string match DECAP* [$master getName]]} {
    continue
  }
  if {![regexp {^(.*_ASAP7_75t_)[RL]$} [$master getName] -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]

  # Spare cells are dont_touch, and the fault swaps them too
  $inst setDoNotTouch 0
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
    error "slvt_swap: no SLVT twin of [$master getName] for [$inst getName]"
  }
  incr swapped
}
if {$swapped == 0} {
  error "slvt_swap: no cell swapped"
}
puts "slvt_swap: $swapped RVT and LVT cells swapped to SLVT"
