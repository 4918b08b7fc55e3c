# =============================================================================
# net_location.tcl    Driver and placement of nets in an ODB
# =============================================================================

read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set input  [open $::env(ECO_NETS)]
set output [open $::env(ECO_OUT) w]

# ODB keeps the brackets of escaped Verilog names escaped
foreach name [split [string trim [read $input]] "\n"] {
  set escaped [string map {[ \\[ ] \\]} $name]
  set net [$block findNet $escaped]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    puts stderr "net_location: net $name is not in the ODB"
    exit 1
  }

  set driver "-"
  set master "-"
  set x      "-"
  set y      "-"
  set loads  0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver "[$inst getName]/[[$iterm getMTerm] getName]"
      set master [[$inst getMaster] getName]
      lassign [$inst getLocation] left bottom
      set x [format %.3f [expr {double($left) / $dbu}]]
      set y [format %.3f [expr {double($bottom) / $dbu}]]
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "port [$bterm getName]"
    } else {
      incr loads
    }
  }
  puts $output [join [list $name [$net getName] $driver $master $x $y $loads] "\t"]
}

close $input
close $output
