source [file join [file dirname [info script]] layout_session.tcl]

# PLAN
# Every SRAM clock pin of clk_core is scheduled 0.5 ns ahead of the registers' mean.
set clock clk_core
set planned_offset -0.5
set register_target 3.5
set offset_tolerance 0.15
set planned_macros 9
set corner ss_100C_1v60

set spef [read_corner $corner [setting SDC_FUNC constraints/func.sdc]]

# PATHS
# Worst setup slack, with the derates, into the port that a clock pin serves and out of its dout.
proc worst_slack {direction pins} {
  if {![llength $pins]} {
    return "-"
  }
  set ends [find_timing_paths $direction $pins -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    return "-"
  }
  format %.3f [get_property [lindex $ends 0] slack]
}

# MACRO PINS
# Pins are taken from their instance and never looked up by name, since flattened names hold brackets.
set macro_pins {}
set slacks {}
foreach cell [get_cells -hierarchical *] {
  if {![is_macro $cell]} {
    continue
  }
  set pins [get_pins -of_objects $cell]
  foreach port {0 1} {
    set clock_pin ""
    set port_inputs {}
    foreach pin $pins {
      set name [get_name $pin]
      if {$name eq "clk$port"} {
        set clock_pin $pin
      } elseif {[regexp "^(addr|din|csb|web|wmask)$port" $name]} {
        lappend port_inputs $pin
      }
    }
    if {$clock_pin eq ""} {
      continue
    }
    lappend macro_pins $clock_pin
    lappend slacks [list [worst_slack -to $port_inputs] [worst_slack -from $clock_pin]]
  }
}

# LATENCY
# The OCV derates are removed for the latencies, as in the insertion and skew figures.
unset_timing_derate
set registers [register_latencies $clock]
if {![llength $registers]} {
  puts "skew_schedule: no registers on $clock"
  exit 2
}
set register_mean [mean $registers]
set planned_latency [expr {$register_target + $planned_offset}]

set misses 0
set lines {}
foreach pin $macro_pins slack $slacks {
  set latency [get_property $pin arrival_max_rise]
  set offset [expr {$latency - $register_mean}]
  set error [expr {$offset - $planned_offset}]
  set result pass
  if {abs($error) > $offset_tolerance} {
    set result FAIL
    incr misses
  }
  lappend lines [list [get_full_name $pin] $latency $offset $error {*}$slack $result]
}

# TABLE
set format "%-40s %8s %8s %7s %7s %8s %9s  %s"
puts [format $format "macro clock pin" planned achieved offset error "slack in" "slack out" result]
foreach line $lines {
  lassign $line name latency offset error slack_in slack_out result
  puts [format "%-40s %8.3f %8.3f %+7.3f %+7.3f %8s %9s  %s" \
    $name $planned_latency $latency $offset $error $slack_in $slack_out $result]
}
puts [format "Registers of %s: %d, mean latency %.3f ns at %s. Planned offset %+.2f ns within +/- %.2f ns." \
  $clock [llength $registers] $register_mean $corner $planned_offset $offset_tolerance]
puts "Latencies without OCV derates, setup slacks with them, in ns."

set macro_count [expr {[llength $macro_pins] / 2}]
if {$macro_count != $planned_macros} {
  puts "skew_schedule: $macro_count macros found, $planned_macros planned"
  incr misses
}

# RESTRUCTUREDTEXT
# A simple table for the skew schedule document, in ns at the slow corner.
set rst_file [setting SKEW_TABLE $checks_dir/skew_schedule.rst]
file mkdir [file dirname $rst_file]
set rst [open $rst_file w]
set width [tcl::mathfunc::max 15 {*}[lmap line $lines { string length [lindex $line 0] }]]
set rule [format "%s  %s  %s  %s  %s  %s" [string repeat = $width] ======== ======== ======= ======== =========]
puts $rst $rule
puts $rst [format "%-*s  %-8s  %-8s  %-7s  %-8s  %s" $width "Macro clock pin" Planned Achieved Offset "Slack in" "Slack out"]
puts $rst $rule
foreach line $lines {
  lassign $line name latency offset error slack_in slack_out
  puts $rst [format "%-*s  %-8.3f  %-8.3f  %-+7.3f  %-8s  %s" $width $name $planned_latency $latency $offset $slack_in $slack_out]
}
puts $rst $rule
close $rst
puts "Table for the skew schedule written to $rst_file"

if {$misses} {
  puts "skew_schedule: $misses misses"
  exit 1
}
puts "skew_schedule: pass"
