# FAILING ENDPOINTS OF ONE MODE AND CORNER
# Writes one row per endpoint whose worst path misses (setup, recovery or a max delay in the
# max run, hold or removal in the min run), with the path split into its parts, so that
# scripts/core100_classes.py can group them by cause. Settings from the environment:
#   CORNER, MODE_SDC, PATHS_OUT (the table), SLACK_BELOW (default 0.0), PATH_DELAY (max or min)
# and the layout settings of scripts/layout_session.tcl (a final DEF with SPEF, or a database
# with estimated parasitics).
source [file join [file dirname [info script]] layout_session.tcl]

set corner [setting CORNER ss_100C_1v60]
set sdc [setting MODE_SDC ""]
set out [setting PATHS_OUT ""]
set slack_below [setting SLACK_BELOW 0.0]
set delay [setting PATH_DELAY max]
if {$sdc eq "" || $out eq ""} {
  puts "ERROR: MODE_SDC and PATHS_OUT must be set"
  exit 2
}
# The port budgets count from the tree's mean arrival only once the tree is built.
if {[setting CLOCK_TREE_BUILT 1]} {
  set ::clock_tree_built 1
}
read_corner $corner $sdc
# Before the tree the clocks are ideal: propagated through the unbuffered clock nets they would
# read tens of ns of latency.
set ideal [expr {![setting CLOCK_TREE_BUILT 1]}]
if {$ideal} {
  unset_propagated_clock [all_clocks]
  puts "note: ideal clocks, since the layout has no clock tree yet"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_location {pin} {
  if {[$pin is_top_level_port]} {
    set bterm [$::block findBTerm [get_full_name $pin]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set term [[sta::sta_to_db_inst [$pin instance]] findITerm [get_name $pin]]
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The latency of the clock at the start register's clock pin. A macro's read data is launched
# by the falling edge, whose time of half a period is taken off.
proc launch_latency {pin delay} {
  if {[$pin is_top_level_port]} { return 0.0 }
  set cell [$pin instance]
  foreach clock_pin [get_pins -of_objects $cell] {
    if {[get_name $clock_pin] ni {CLK GATE clk0 clk1}} continue
    if {[get_name $clock_pin] in {clk0 clk1}} {
      set edge [get_property $clock_pin arrival_${delay}_fall]
      set period [get_property [lindex [get_property $clock_pin clocks] 0] period]
      return [expr {$edge - $period / 2.0}]
    }
    return [get_property $clock_pin arrival_${delay}_rise]
  }
  return 0.0
}

# Buffers, inverters and delay cells repeat a wire; every other cell is logic.
proc is_repeater {pin} {
  set master [get_property [$pin instance] ref_name]
  regexp {__(buf|inv|clkbuf|clkinv|dlygate|dlymetal)} $master
}

proc is_input {pin} {
  expr {[get_property $pin direction] eq "input" || ([$pin is_top_level_port] && [get_property $pin direction] eq "output")}
}

set ends [find_timing_paths -path_delay $delay -slack_max $slack_below -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
# Everything is taken from the paths before any pin is queried, which can free them.
set found {}
foreach path_end $ends {
  set points [get_property $path_end points]
  set pins {}
  set arrivals {}
  foreach point $points {
    lappend pins [get_property $point pin]
    lappend arrivals [get_property $point arrival]
  }
  lappend found [list [get_property $path_end slack] [$path_end check_role] \
    [expr {[$path_end is_path_delay] ? "max_delay" : "-"}] \
    [sta::time_sta_ui [$path_end target_clk_delay]] [sta::time_sta_ui [$path_end clk_skew]] \
    [sta::time_sta_ui [$path_end margin]] \
    [get_name [get_property $path_end startpoint_clock]] [get_name [get_property $path_end endpoint_clock]] \
    $pins $arrivals]
}

set channel [open $out w]
puts $channel [join {slack check start end start_clock end_clock exception launch capture skew setup
  clk_q cells_ns repeaters_ns wires_ns cells length_um x0 y0 x1 y1} \t]
foreach entry $found {
  lassign $entry slack role exception capture skew margin start_clock end_clock pins arrivals
  set start_pin [lindex $pins 0]
  set end_pin [lindex $pins end]
  set launch [expr {$::ideal ? 0.0 : [launch_latency $start_pin $delay]}]
  if {[$start_pin is_top_level_port]} {
    set clk_q 0.0
  } else {
    set clk_q [expr {[lindex $arrivals 0] - $launch}]
  }
  set repeaters_ns 0.0
  set cells_ns 0.0
  set wires_ns 0.0
  set cells 0
  for {set i 1} {$i < [llength $pins]} {incr i} {
    set step [expr {[lindex $arrivals $i] - [lindex $arrivals [expr {$i - 1}]]}]
    if {[is_input [lindex $pins $i]]} {
      set wires_ns [expr {$wires_ns + $step}]
    } elseif {[is_repeater [lindex $pins $i]]} {
      set repeaters_ns [expr {$repeaters_ns + $step}]
    } else {
      set cells_ns [expr {$cells_ns + $step}]
      incr cells
    }
  }
  # The length is the Manhattan length of the route through every pin of the path.
  set length 0.0
  set previous {}
  foreach pin $pins {
    set at [pin_location $pin]
    if {[llength $previous]} {
      set length [expr {$length + abs([lindex $at 0] - [lindex $previous 0]) + abs([lindex $at 1] - [lindex $previous 1])}]
    }
    set previous $at
  }
  lassign [pin_location $start_pin] x0 y0
  lassign [pin_location $end_pin] x1 y1
  puts $channel [join [list [format %.3f $slack] $role [get_full_name $start_pin] [get_full_name $end_pin] \
    $start_clock $end_clock $exception [format %.3f $launch] [format %.3f $capture] [format %.3f $skew] \
    [format %.3f $margin] [format %.3f $clk_q] [format %.3f $cells_ns] [format %.3f $repeaters_ns] [format %.3f $wires_ns] $cells \
    [format %.1f [expr {$length / $dbu}]] [format %.1f [expr {$x0 / double($dbu)}]] [format %.1f [expr {$y0 / double($dbu)}]] \
    [format %.1f [expr {$x1 / double($dbu)}]] [format %.1f [expr {$y1 / double($dbu)}]]] \t]
}
close $channel
puts "ROW $corner $delay [llength $ends]"
