source [file join [file dirname [info script]] layout_session.tcl]

# PLAN
set clock clk_core
set planned_offset -0.5
set register_target 3.5
set offset_tolerance 0.15
set planned_macros 9
set setup_corner ss_100C_1v60
set hold_corner ff_n40C_1v95

# WORST PATH WITH DERATES
proc worst_path {delay direction pins} {
  if {![llength $pins]} {
    return {- -}
  }
  set paths [find_timing_paths $direction $pins -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return {- -}
  }
  set path [lindex $paths 0]
  list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
}

# ONE CORNER
# Take the pins from their instance rather than by name, because flattened names hold
# brackets. The OCV derates are removed for the latencies, as in the insertion and skew figures.
if {[info exists ::env(SESSION_CORNER)]} {
  set corner $::env(SESSION_CORNER)
  read_corner $corner [setting SDC_FUNC constraints/func.sdc]

  set macro_pins {}
  set paths {}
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

      # Port clock gate
      set gate_row {- - - - - -}
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
        set gate [$driver instance]
        if {![string match *sdlclkp* [get_property $gate ref_name]]} continue
        foreach pin [get_pins -of_objects $gate] {
          switch [get_name $pin] {
            CLK { set gate_clock $pin }
            GATE { set gate_enable $pin }
          }
        }
        # Timing is brought up to date by the path search, and an arrival read before it crashes.
        set enable_paths [concat [worst_path max -to $gate_enable] [worst_path min -to $gate_enable]]
        set gate_row [concat [list [get_full_name $gate] [format %.6f [get_property $gate_clock arrival_max_rise]]] \
          $enable_paths]
      }
      lappend paths [concat \
        [worst_path max -to $port_inputs] [worst_path min -to $port_inputs] \
        [worst_path max -from $clock_pin] [worst_path min -from $clock_pin] $gate_row]
    }
  }

  unset_timing_derate
  set registers [register_latencies $clock]
  if {![llength $registers]} {
    puts "skew_schedule: no registers on $clock"
    exit 2
  }
  puts [list ROW $corner registers [llength $registers] [format %.6f [mean $registers]]]
  foreach pin $macro_pins pin_paths $paths {
    puts [list ROW $corner pin [get_full_name $pin] [format %.6f [get_property $pin arrival_max_rise]] {*}$pin_paths]
  }
  exit 0
}

# BOTH CORNERS
set jobs [list [list SESSION_CORNER $setup_corner] [list SESSION_CORNER $hold_corner]]
set rows [run_sessions [info script] $jobs]
set pins {}
foreach row $rows {
  lassign $row corner kind
  if {$kind eq "registers"} {
    dict set register_count $corner [lindex $row 2]
    dict set register_mean $corner [lindex $row 3]
  } else {
    set name [lindex $row 2]
    if {$name ni $pins} {
      lappend pins $name
    }
    dict set figures $corner $name [lrange $row 3 end]
  }
}
set pins [lsort $pins]
set mean_latency [dict get $register_mean $setup_corner]
set planned_latency [expr {$register_target + $planned_offset}]

# OFFSETS
set misses 0
set lines {}
foreach name $pins {
  if {![dict exists $figures $setup_corner $name] || ![dict exists $figures $hold_corner $name]} {
    puts "skew_schedule: $name is missing at one corner"
    exit 2
  }
  lassign [dict get $figures $setup_corner $name] latency setup_in setup_in_end - - setup_out setup_out_end - - \
    gate gate_latency gate_setup gate_setup_end
  lassign [dict get $figures $hold_corner $name] - - - hold_in hold_in_end - - hold_out hold_out_end \
    - - - - gate_hold gate_hold_end
  set offset [expr {$latency - $mean_latency}]
  set error [expr {$offset - $planned_offset}]
  set result pass
  if {abs($error) > $offset_tolerance} {
    set result FAIL
    incr misses
  }
  lappend lines [dict create name $name latency $latency offset $offset error $error result $result \
    setup_in $setup_in setup_in_end $setup_in_end hold_in $hold_in hold_in_end $hold_in_end \
    setup_out $setup_out setup_out_end $setup_out_end hold_out $hold_out hold_out_end $hold_out_end \
    gate $gate gate_latency $gate_latency gate_setup $gate_setup gate_hold $gate_hold]
}
set gated [lsearch -all -inline -not [lmap line $lines { dict get $line gate }] -]

# TABLE
set format "%-40s %8s %8s %7s %7s %8s %8s %9s %8s  %s"
puts [format $format "macro clock pin" planned achieved offset error "setup in" "hold in" "setup out" "hold out" result]
foreach line $lines {
  dict with line {
    puts [format "%-40s %8.3f %8.3f %+7.3f %+7.3f %8s %8s %9s %8s  %s" $name $planned_latency $latency \
      $offset $error $setup_in $hold_in $setup_out $hold_out $result]
  }
}
if {[llength $gated]} {
  set format "%-40s %-44s %8s %8s %8s %8s"
  puts [format $format "macro clock pin" "port clock gate" "gate" "pin" "setup" "hold"]
  foreach line $lines {
    dict with line {
      puts [format $format $name $gate [expr {$gate eq "-" ? "-" : [format %.3f $gate_latency]}] \
        [format %.3f $latency] $gate_setup $gate_hold]
    }
  }
}
puts [format "Registers of %s: %d, mean latency %.3f ns at %s. Planned offset %+.2f ns within +/- %.2f ns." \
  $clock [dict get $register_count $setup_corner] $mean_latency $setup_corner $planned_offset $offset_tolerance]
puts "Latencies at $setup_corner without OCV derates. Slacks with them, setup at $setup_corner and hold at\
$hold_corner, in ns."
foreach note $session_notes {
  puts $note
}

if {[setting MACRO_CLOCK_GATES 0] && [llength $gated] != [llength $lines]} {
  puts "skew_schedule: [llength $gated] of [llength $lines] macro clock pins behind a port clock gate"
  incr misses
}

set macro_count [expr {[llength $lines] / 2}]
if {$macro_count != $planned_macros} {
  puts "skew_schedule: $macro_count macros found, $planned_macros planned"
  incr misses
}

# RESTRUCTUREDTEXT TABLES
# Names are written as literals, because their underscores would read as links.
proc literal {name} {
  expr {$name eq "-" ? "-" : "``$name``"}
}

proc rst_table {channel title columns rows} {
  set widths {}
  foreach column $columns index [lsearch -all $columns *] {
    lappend widths [tcl::mathfunc::max [string length $column] {*}[lmap row $rows { string length [lindex $row $index] }]]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set pad {{widths cells} {
    join [lmap width $widths cell $cells { format %-*s $width $cell }] "  "
  }}
  puts $channel ".. table:: $title\n"
  puts $channel "   $rule"
  puts $channel "   [string trimright [apply $pad $widths $columns]]"
  puts $channel "   $rule"
  foreach row $rows {
    puts $channel "   [string trimright [apply $pad $widths $row]]"
  }
  puts $channel "   $rule\n"
}

set rst_file [setting SKEW_TABLE $checks_dir/skew_schedule.rst]
set run [setting SKEW_RUN ""]
file mkdir [file dirname $rst_file]
set rst [open $rst_file w]
puts $rst ".. Generated by scripts/skew_schedule.tcl (make skew-schedule-doc) from [expr {$run eq "" ? $layout_def : "the final layout of run $run"}].\n"
rst_table $rst "Latency of the SRAM clock pins at $setup_corner" \
  {"Macro clock pin" Planned Achieved Offset Error} \
  [lmap line $lines { list [literal [dict get $line name]] [format %.3f $planned_latency] [format %.3f [dict get $line latency]] \
    [format %+.3f [dict get $line offset]] [format %+.3f [dict get $line error]] }]
rst_table $rst "Paths that gain: reads from dout into the capture registers" \
  {"Macro clock pin" "Setup endpoint" "Setup slack" "Hold endpoint" "Hold slack"} \
  [lmap line $lines { dict with line { list [literal $name] [literal $setup_out_end] $setup_out [literal $hold_out_end] $hold_out } }]
rst_table $rst "Paths that pay: inputs into the macro" \
  {"Macro clock pin" "Setup endpoint" "Setup slack" "Hold endpoint" "Hold slack"} \
  [lmap line $lines { dict with line { list [literal $name] [literal $setup_in_end] $setup_in [literal $hold_in_end] $hold_in } }]
if {[llength $gated]} {
  rst_table $rst "Port clock gates: latency at $setup_corner and the slack of each enable" \
    {"Macro clock pin" "Port clock gate" "Gate latency" "Pin latency" "Enable setup" "Enable hold"} \
    [lmap line $lines { dict with line { list [literal $name] [literal $gate] \
      [expr {$gate eq "-" ? "-" : [format %.3f $gate_latency]}] [format %.3f $latency] $gate_setup $gate_hold } }]
}
puts $rst [format "The %d registers of %s have a mean latency of %.3f ns at %s. Setup slack is taken at %s and\nhold slack at %s, with the derates." \
  [dict get $register_count $setup_corner] $clock $mean_latency $setup_corner $setup_corner $hold_corner]
close $rst
puts "Tables for the skew schedule written to $rst_file"

if {$misses} {
  puts "skew_schedule: $misses misses"
  exit 1
}
puts "skew_schedule: pass"
