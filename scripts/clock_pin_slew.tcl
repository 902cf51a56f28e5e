# REGISTER CLOCK PINS OVER A SLEW AT TT
# The sign-off's clock check allows at most 150 ps of slew at a register's clock pin at
# tt_025C_1v80. The slew ECO of release 2.1 takes its list from OpenSTA on the DEF and the
# typical SPEF of the round's layout, in func mode, and writes the driver of each register clock
# pin whose slew is over CLOCK_PIN_SLEW_PS, one name a line, once each. Settings: LAYOUT_DEF,
# SPEF_TT, MODE_SDC, CLOCK_PIN_SLEW_PS and GATES_OUT.
source [file join [file dirname [info script]] layout_session.tcl]

set limit_ps [setting CLOCK_PIN_SLEW_PS ""]
set out [setting GATES_OUT ""]
set sdc [setting MODE_SDC ""]
if {$limit_ps eq "" || $out eq "" || $sdc eq ""} {
  puts "ERROR: CLOCK_PIN_SLEW_PS, GATES_OUT and MODE_SDC must be set"
  exit 2
}
set ::clock_tree_built 1
if {[read_corner tt_025C_1v80 $sdc] eq ""} {
  puts "ERROR: no SPEF for tt_025C_1v80"
  exit 2
}

set drivers {}
set pins 0
set over 0
set worst 0.0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[is_macro [$pin instance]]} continue
  incr pins
  set slew [expr {[get_property $pin slew_max] * 1000.0}]
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $limit_ps} continue
  incr over
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set name [string map {\\ {}} [get_full_name [$driver instance]]]
    if {[lsearch -exact $drivers $name] < 0} { lappend drivers $name }
  }
}
set channel [open $out w]
foreach name $drivers { puts $channel $name }
close $channel
puts [format "clock_pin_slew: %d of %d register clock pins over %s ps at tt (worst %.1f ps), %d drivers written to %s" \
  $over $pins $limit_ps $worst [llength $drivers] $out]
