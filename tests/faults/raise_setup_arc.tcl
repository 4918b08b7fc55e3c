# =============================================================================
# raise_setup_arc.tcl    Raise one pin's setup arc in a Liberty file
# =============================================================================

# tclsh tests/faults/raise_setup_arc.tcl LIBERTY PIN PS
if {$argc != 3} {
  puts "usage: tclsh tests/faults/raise_setup_arc.tcl LIBERTY PIN PS"
  exit 1
}
lassign $argv model pin step

set source [open $model]
set text [read $source]
close $source

# First value of the pin's rising setup arc, as in check_views.tcl --fault
set pin_start [string first "pin(\"$pin\")" $text]
set setup [string first {timing_type : setup_rising;} $text $pin_start]
set next_pin [string first {pin(} $text [expr {$pin_start + 1}]]
if {$pin_start < 0 || $setup < 0 || ($next_pin >= 0 && $setup > $next_pin) || \
    ![regexp -indices -start $setup {values\("(-?[0-9.]+)"\)} $text -> range]} {
  puts "raise_setup_arc: no setup arc of $pin in $model"
  exit 1
}
set value [string range $text {*}$range]
set text [string replace $text {*}$range [format %.5f [expr {$value + $step}]]]

# The new file replaces the old rather than being written through it
set out [open $model.fault w]
puts -nonewline $out $text
close $out
file rename -force $model.fault $model
puts "raise_setup_arc: setup of $pin raised from $value by $step ps in $model"
