source flow/setup.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
use_rc max
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# SRAM INPUT BUFFERS
# Put a buffer in the first row outside each SRAM input, unless its net is already one short
# wire from its driver. The antenna check credits an SRAM input with its own gate area alone,
# with no diode and no other gate of its net, so all the met4 of a shared or long net counts
# against 0.06 um2. The buffers and their nets are kept out of repair to keep the wire short.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_reach 15.0
set pin_clearance [expr {$macro_halo + 2.0}]

proc term_center {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set pin_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set macro_box [$inst getBBox]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![$term isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
    lassign [term_center $term] x y
    set driver ""
    set sinks 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other } else { incr sinks }
    }
    if {$driver ne "" && $sinks == 1 && ![llength [$net getBTerms]]} {
      lassign [term_center $driver] driver_x driver_y
      if {abs($x - $driver_x) + abs($y - $driver_y) < $pin_reach * $dbu} continue
    }
    set clearance [expr {$pin_clearance * $dbu}]
    set pin_box [$term getBBox]
    if {[$pin_box xMin] <= [$macro_box xMin]} {
      set x [expr {[$macro_box xMin] - $clearance}]
    } elseif {[$pin_box xMax] >= [$macro_box xMax]} {
      set x [expr {[$macro_box xMax] + $clearance}]
    } elseif {[$pin_box yMax] >= [$macro_box yMax]} {
      set y [expr {[$macro_box yMax] + $clearance}]
    } else {
      set y [expr {[$macro_box yMin] - $clearance}]
    }
    set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]/[[$term getMTerm] getName]]]
    lappend pin_buffers [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_input -net_name sram_input]
  }
}
foreach buffer $pin_buffers {
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}
detailed_placement
puts "route: [llength $pin_buffers] buffers at SRAM inputs"

# LONG NETS ON LATE PATHS
# In the 100 MHz grade the worst paths cross the strip: in run mends-b release 2.0 missed setup by
# 1.5 ns at global route on the bundle multiplexer, where 2.8 mm of repeated wire took 4.95 ns,
# with hops of up to 630 um, one of 304 um on met1. With LONG_NET_SLACK set, each net of 300 um or more (the half perimeter
# of its pins) on a path whose slack is under that many ns keeps to met3 and met4, and the nets of
# repeaters that repair puts on it take that over. The nets are chosen on placement estimates
# before the global route and, with LONG_NET_REROUTE set, again on the global route's estimates
# after its setup repair, which then routes all nets again and repeats the repair.
set long_net_slack [expr {[info exists ::env(LONG_NET_SLACK)] ? $::env(LONG_NET_SLACK) : ""}]
set long_net_reroute [expr {[info exists ::env(LONG_NET_REROUTE)] && $::env(LONG_NET_REROUTE) ne ""}]
set kept_long_nets [dict create]
proc keep_long_late_nets {slack} {
  global dbu kept_long_nets
  set long_nets {}
  set seen_nets [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set name [get_full_name $net]
      if {[dict exists $seen_nets $name] || [dict exists $kept_long_nets $name]} continue
      dict set seen_nets $name 1
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net isSpecial] || [$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL"} continue
      set xs {}
      set ys {}
      foreach term [$db_net getITerms] {
        set box [$term getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
      if {[llength $xs] < 2} continue
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] >= 300 * $dbu} {
        lappend long_nets $net
        dict set kept_long_nets $name 1
      }
    }
  }
  if {[llength $long_nets]} {
    keep_net_layers $long_nets met3-met4
  }
  return [llength $long_nets]
}
if {$long_net_slack ne ""} {
  estimate_parasitics -placement
  set count [keep_long_late_nets $long_net_slack]
  puts "route: $count nets of 300 um or more on paths under $long_net_slack ns keep to met3-met4"
}

# GLOBAL ROUTE
# Signals stay on met1 to met4, and met5 holds only the supply straps. The lower layers lose
# most of their capacity to the rails and pin access.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -congestion_report_file $report_dir/route.congestion.rpt -allow_congestion

# REPAIR
estimate_parasitics -global_routing
repair_limits
repair_timing -setup
if {$long_net_slack ne "" && $long_net_reroute} {
  estimate_parasitics -global_routing
  set count [keep_long_late_nets $long_net_slack]
  puts "route: $count more nets keep to met3-met4 on the global route's estimates; all nets are routed again"
  global_route -allow_congestion
  estimate_parasitics -global_routing
  repair_limits
  repair_timing -setup
}
use_rc min
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.05
use_rc max
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
# The SRAM LEF copy carries gate areas on its inputs, so the nets into the macros are judged too.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
set report $report_dir/route
report_design_area > $report.area.txt
report_worst_slack -max -digits 3 > $report.wns.txt
report_worst_slack -min -digits 3 >> $report.wns.txt
report_tns -digits 3 >> $report.wns.txt
report_checks -path_delay max -format end -group_path_count 1 -scenes $slow_corner -digits 3 > $report.groups.txt
report_checks -path_delay min -format end -group_path_count 1 -scenes $fast_corner -digits 3 >> $report.groups.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.txt

# OUTPUT
write_db $build_dir/route_global.odb
