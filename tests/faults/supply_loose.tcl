# =============================================================================
# supply_loose.tcl    Take one cell's VDD pin off its net in place
# =============================================================================

set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      puts "supply_loose: [$inst getName]/[[$iterm getMTerm] getName] taken off VDD"
      return
    }
  }
}
error "supply_loose: no cell with a connected VDD pin"
