source flow/setup.tcl
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
use_rc max
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

set block [ord::get_db_block]
set rules_max $rc_rules_dir/rules.openrcx.sky130A.max.calibre

# CLOCK TRIM
# On extracted wires at the slow corner and without derates, as the project's checks read them,
# leaves whose earliest register arrives more than leaf_spread before the domain's latest
# register get a delay cell at their input, and the delay cells at each root are
# added or taken out until the domain's mean is back on target. The SRAM feeds are trimmed at
# the end, after the last detailed route.
set insertion_targets {clk_core 3.5 clk_cell 3.0 clk_pkt 3.0 clk_ring 3.0}
set leaf_spread 0.52
set latency_tolerance 0.1
set macro_offset -0.5

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc term_xy {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sta_pin {term} {
  get_pins [string map {[ \\[ ] \\]} [[$term getInst] getName]/[[$term getMTerm] getName]]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set term [$inst findITerm $name]
    if {$term ne "NULL"} { return $term }
  }
  return ""
}

proc delay_cell {need} {
  if {$need > 1.35} { return sky130_fd_sc_hd__dlygate4sd3_1 }
  if {$need > 0.55} { return sky130_fd_sc_hd__dlygate4sd1_1 }
  return sky130_fd_sc_hd__clkbuf_2
}

proc register_arrivals {clock} {
  set rows {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    lappend rows [list [get_property $pin arrival_max_rise] $inst [get_name [$pin port]]]
  }
  return $rows
}

proc register_mean {clock} {
  set arrivals [lmap row [register_arrivals $clock] { lindex $row 0 }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc net_object {net} {
  get_nets [string map {[ \\[ ] \\]} [$net getName]]
}

# The clock stage marks the structure's nets dont_touch, so a delay cell lifts that mark for
# the nets it splits or joins and sets it again.
proc insert_delay {cell term x y name} {
  set net [net_object [$term getNet]]
  set load [get_cells [string map {[ \\[ ] \\]} [[$term getInst] getName]]]
  unset_dont_touch $net
  unset_dont_touch $load
  set inst [insert_buffer -buffer_cell $cell -load_pins [sta_pin $term] \
    -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
    -buffer_name $name -net_name ${name}_net]
  set_dont_touch [list $inst $load]
  set_dont_touch [list $net [net_object [$term getNet]]]
}

proc clock_output {inst} {
  foreach name {X GCLK} {
    set term [$inst findITerm $name]
    if {$term ne "NULL"} { return $term }
  }
  return ""
}

proc pin_arrival {term} {
  get_property [sta_pin $term] arrival_max_rise
}

# A delay cell taken out by hand. The resizer keeps cells on a port's net and constrained
# cells, so remove_buffers refused some root delay cells in run clock_structure.
proc unbuffer {inst} {
  set output [clock_output $inst]
  set in_net [[clock_input $inst] getNet]
  set out_net [$output getNet]
  set loads {}
  foreach term [$out_net getITerms] {
    if {[$term getInst] ne $inst} { lappend loads $term }
  }
  set held {}
  foreach object [concat [list $inst $in_net $out_net] [lmap term $loads { $term getInst }]] {
    if {[$object isDoNotTouch]} {
      lappend held $object
      $object setDoNotTouch 0
    }
  }
  foreach term $loads { $term disconnect }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  foreach term $loads { $term connect $in_net }
  foreach object $held {
    if {$object ne $inst && $object ne $out_net} { $object setDoNotTouch 1 }
  }
}

# Balance delay cells on late branches come out again, a cell at a time, where the branch's
# earliest register then stays above the domain's first percentile. Legalizing and extraction
# make some padded branches later than the branches they were padded to.
proc trim_late_branches {clock} {
  set rows {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    lappend rows [list [get_property $pin arrival_max_rise] $inst [get_name [$pin port]]]
  }
  set arrivals [lsort -real [lmap row $rows { lindex $row 0 }]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set floor [lindex $arrivals [expr {[llength $arrivals] / 100}]]
  set groups [dict create]
  foreach row $rows {
    lassign $row arrival inst pin_name
    set driver ""
    foreach term [[[$inst findITerm $pin_name] getNet] getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    while {$driver ne ""} {
      set name [$driver getName]
      if {[string match ${clock}_delay* $name]} {
        dict lappend groups $name $arrival
        break
      }
      if {[string match ${clock}_trunk* $name] || [set input [clock_input $driver]] eq ""} break
      if {[$input getNet] eq "NULL"} break
      set next ""
      foreach term [[$input getNet] getITerms] {
        if {[$term isOutputSignal]} { set next [$term getInst] }
      }
      set driver $next
    }
  }
  set removed 0
  dict for {name group} $groups {
    set group_mean [expr {[tcl::mathop::+ {*}$group] / [llength $group]}]
    if {$group_mean < $mean + 0.15} continue
    set cell [$::block findInst $name]
    set delay [expr {[pin_arrival [clock_output $cell]] - [pin_arrival [clock_input $cell]]}]
    if {[tcl::mathfunc::min {*}$group] - $delay < $floor} continue
    unbuffer $cell
    incr removed
  }
  return $removed
}

proc extract_again {} {
  estimate_parasitics -placement
  extract_parasitics -ext_model_file $::rules_max -for_timing
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend macros $inst }
}

remove_fillers

# WIDE TRUNK NETS
# A trunk net takes the taps, gates and balance delay cells that lie along it, and in release
# 1.1's and release 2.1's layouts of the mended packer one clk_pkt trunk net took 34 and 26 of
# them, over the constraints' fanout of 20. Such a net's repeater is copied beside itself, on
# the same input net, and the copy takes the loads on its far side in x, so that every load
# keeps one repeater stage from the trunk. A copy adds one clkbuf_16 input to the net ahead.
# The split comes ahead of the clock trims, which then set each domain's mean: made after them,
# it left release 1.1's clk_pkt registers 0.235 ns ahead of the 3.0 ns target on average.
set fanout_limit 20
set wide_nets {}
foreach net [$block getNets] {
  if {![regexp {^clk_[a-z]+_trunk_net_[0-9]+$} [$net getName]]} continue
  if {[llength [$net getITerms]] - 1 > $fanout_limit} { lappend wide_nets $net }
}
puts "eco: [llength $wide_nets] trunk nets over a fanout of $fanout_limit: [lmap net $wide_nets { $net getName }]"
if {[llength $wide_nets]} {
  global_route -start_incremental
  foreach net $wide_nets {
    set name [$net getName]
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set repeater [$term getInst]
        continue
      }
      lassign [[$term getInst] getLocation] x y
      lappend loads [list $x $term]
    }
    set loads [lsort -integer -index 0 $loads]
    lassign [$repeater getLocation] repeater_x repeater_y
    set count [llength $loads]
    set moved [lrange $loads [expr {$count / 2}] end]
    set middle [lindex $loads [expr {$count / 2}] 0]
    if {$middle < $repeater_x} {
      set moved [lrange $loads 0 [expr {$count - $count / 2 - 1}]]
    }

    set input_net [[$repeater findITerm A] getNet]
    # The copy is named after the repeater and its net after the net: an instance and a net of
    # one name left the net without parasitics when the sign-off read its own SPEF.
    set copy [odb::dbInst_create $block [$repeater getMaster] [$repeater getName]_copy]
    $copy setLocation $repeater_x $repeater_y
    $copy setOrient [$repeater getOrient]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block ${name}_copy]
    $copy_net setSigType CLOCK
    foreach object [list $net $input_net] { $object setDoNotTouch 0 }
    [$copy findITerm A] connect $input_net
    [$copy findITerm X] connect $copy_net
    foreach entry $moved {
      set term [lindex $entry 1]
      set inst [$term getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $term disconnect
      $term connect $copy_net
      $inst setDoNotTouch $held
    }
    foreach wired [list $net $input_net] {
      if {[$wired getWire] ne "NULL"} { odb::dbWire_destroy [$wired getWire] }
      $wired clearGuides
    }
    global_connect
    assign_ndr -ndr clock_trunk -net [$copy_net getName]
    foreach object [list $net $input_net $copy_net $copy] { $object setDoNotTouch 1 }
    puts "eco: $name keeps [expr {$count - [llength $moved]}] loads, [$copy getName] drives ${name}_copy with [llength $moved]"
  }
  detailed_placement
  foreach net $wide_nets {
    $net setDoNotTouch 0
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $term disconnect
      $term connect $net
      $inst setDoNotTouch $held
    }
    $net setDoNotTouch 1
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
}

global_route -start_incremental
extract_parasitics -ext_model_file $rules_max -for_timing
unset_timing_derate

# Late branches and early leaves
proc trim_clocks {} {
  global insertion_targets leaf_spread block
  for {set round 0} {$round < 4} {incr round} {
    set removed 0
    dict for {clock target} $insertion_targets {
      incr removed [trim_late_branches $clock]
    }
    puts "eco: $removed delay cells taken off late branches"
    if {!$removed} break
    extract_again
  }
  set held 0
  dict for {clock target} $insertion_targets {
    set drivers [dict create]
    set arrivals {}
    foreach row [register_arrivals $clock] {
      lassign $row arrival inst pin_name
      lappend arrivals $arrival
      set driver [net_driver [[$inst findITerm $pin_name] getNet]]
      if {$driver ne ""} { dict lappend drivers [$driver getName] $arrival }
    }
    set late [tcl::mathfunc::max {*}$arrivals]
    dict for {name leaf_arrivals} $drivers {
      set need [expr {$late - $leaf_spread - [tcl::mathfunc::min {*}$leaf_arrivals]}]
      if {$need <= 0.02} continue
      set driver [$block findInst $name]
      set input [clock_input $driver]
      if {$input eq ""} continue
      lassign [$driver getLocation] x y
      insert_delay [delay_cell $need] $input $x $y ${clock}_hold_back
      incr held
    }
  }
  extract_again
  puts "eco: $held clock leaves held back"
}
trim_clocks

# Root delay cells
dict for {clock target} $insertion_targets {
  set port [$block findBTerm $clock]
  lassign [term_xy [lindex [$port getBPins] 0]] port_x port_y
  set mean [register_mean $clock]
  while {$mean - $target > $latency_tolerance / 2} {
    set pad ""
    foreach inst [$block getInsts] {
      if {[string match ${clock}_pad* [$inst getName]]} { set pad $inst }
    }
    if {$pad eq ""} break
    unbuffer $pad
    extract_again
    set mean [register_mean $clock]
  }
  while {$target - $mean > 0.08} {
    set_dont_touch [insert_buffer -buffer_cell [delay_cell [expr {$target - $mean}]] -net $clock \
      -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}]] \
      -buffer_name ${clock}_pad -net_name ${clock}_pad_net]
    extract_again
    set mean [register_mean $clock]
  }
  set arrivals [lmap row [register_arrivals $clock] { lindex $row 0 }]
  puts [format "eco: %s registers %.3f to %.3f ns, mean %.3f ns" $clock \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
}

# and2_0 beside some buffers breaks npc.2. It keeps a free site on each side from here on, which
# moves only the few cells around it.
set_placement_padding -masters [concat $padded_masters sky130_fd_sc_hd__and2_0] -left 1 -right 1
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
read_constraints
set_propagated_clock [all_clocks]

# REPAIR ON EXTRACTED WIRES
# Detours around the congested bands leave long nets whose slew only shows once the wires are
# extracted. Repair runs on the maximum RC, and each round is routed and extracted again.
# The SRAM feeds keep the latency they were trimmed to.
foreach inst [$block getInsts] {
  if {![string match macro_clock* [$inst getName]]} continue
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set_dont_touch [get_nets [string map {[ \\[ ] \\]} [[$term getNet] getName]]] }
  }
}

# LONG NETS OF LATE PATHS
# In release 2.1's layout of the mended RTL the routed repair stopped at -0.437 ns (run mends-b)
# on the bundle multiplexer's pool write word and staged byte counts, whose repeated wires cross
# 2.6 mm of the strip with hops of up to 600 um, partly on met1 and met2. With ECO_LONG_NET_SLACK set, each net of 300 um or more (the half perimeter of
# its pins) on a path whose slack on the extracted wires is under that many ns keeps to met3 and
# met4 and is routed again, as the last detours are below, before the repair.
if {[info exists ::env(ECO_LONG_NET_SLACK)] && $::env(ECO_LONG_NET_SLACK) ne ""} {
  extract_parasitics -ext_model_file $rules_max -for_timing
  set long_nets {}
  set seen_nets [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_LONG_NET_SLACK)] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [dict exists $seen_nets [get_full_name $net]]} continue
      dict set seen_nets [get_full_name $net] 1
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net isSpecial] || [$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL"} continue
      set box [$db_net getTermBBox]
      if {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin] >= 300 * $dbu} {
        lappend long_nets $db_net
      }
    }
  }
  puts "eco: [llength $long_nets] nets of 300 um or more on paths under $::env(ECO_LONG_NET_SLACK) ns keep to met3-met4 and are routed again"
  if {[llength $long_nets]} {
    keep_net_layers [lmap net $long_nets { net_object $net }] met3-met4
    global_route -start_incremental
    foreach net $long_nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      $net clearGuides
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $term disconnect
        $term connect $net
        $inst setDoNotTouch $held
      }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
  }
}

# The margins cover the difference between this extraction and sign-off's, which was 70 ps of
# setup on an SRAM read and a score of slew misses on long nets. Eight rounds are given because a
# round that also works on setup can be taken back whole, and the later rounds fix only a few nets.
repair_routed $rules_max 8 0.1 0.05 10 met1 met4

# SCAN NETS
# scan_en and scan_mode are constants under case analysis in both modes, so no repair after the
# clock stage sees the slew of their trees, which the clock gate clones lengthen. Sign-off reads
# it, and a routed detour of the scan_en tree reached 1.73 ns against 1.5. The case analysis is
# lifted while their limits are repaired, and the repairs are routed.
global_route -start_incremental
extract_parasitics -ext_model_file $rules_max -for_timing
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_limits
read_constraints
set_propagated_clock [all_clocks]
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0

# LAST SLEW MISSES
# What the timing rounds leave over the limits is mended at the driver, in up to three rounds,
# each routed and extracted again. A driver is sized up, which adds no cell and leaves the wires
# where they are. A tie cell cannot grow, so each far load of a slow constant net gets a tie cell
# of its own beside it. Repeaters moved or added here, in the crowded channel beside the template
# store, broke the route, so nets longer than their driver can carry are left to the rounds above.
set tie_reach 50.0

proc distance {from to} {
  expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($::dbu)}
}

set grown 0
set ties 0
for {set round 0} {$round < 3} {incr round} {
  extract_parasitics -ext_model_file $rules_max -for_timing
  report_check_types -max_slew -violators > $report_dir/eco.slew_left_$round.txt
  set slow_nets {}
  set slow_pins {}
  set report [open $report_dir/eco.slew_left_$round.txt]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name pin]} continue
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    if {[lsearch $slow_nets [$term getNet]] < 0} { lappend slow_nets [$term getNet] }
    lappend slow_pins $term
  }
  close $report
  puts "eco: round $round, [llength $slow_nets] nets over the slew limit"
  if {![llength $slow_nets]} break

  set changed 0
  global_route -start_incremental
  foreach net $slow_nets {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set master [[$driver getMaster] getName]

    # TIE CELLS
    if {$master eq $tie_master} {
      set tie_pin ""
      foreach term [$driver getITerms] {
        if {[$term getNet] eq $net} { set tie_pin [[$term getMTerm] getName] }
      }
      if {$tie_pin eq ""} continue
      foreach term $slow_pins {
        if {[$term getNet] ne $net || [distance [term_xy $term] [term_xy [$driver findITerm $tie_pin]]] < $tie_reach} continue
        set tie [odb::dbInst_create $block [$driver getMaster] slew_tie_$ties]
        $tie setLocation {*}[term_xy $term]
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block slew_tie_net_$ties]
        $tie_net setSigType SIGNAL
        [$tie findITerm $tie_pin] connect $tie_net
        $term disconnect
        $term connect $tie_net
        incr ties
        incr changed
      }
      continue
    }

    # SIZING
    set feed [string match macro_clock* [$driver getName]]
    if {[$driver isDoNotTouch] && !$feed} continue
    if {![regexp {^(.*)_([0-9]+)$} $master -> base size]} continue
    foreach bigger {2 4 6 8 12 16} {
      if {$bigger <= $size || [[ord::get_db] findMaster ${base}_$bigger] eq "NULL"} continue
      if {$feed} { unset_dont_touch [get_cells [$driver getName]] }
      replace_cell [$driver getName] ${base}_$bigger
      if {$feed} { set_dont_touch [get_cells [$driver getName]] }
      incr grown
      incr changed
      break
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
  if {!$changed} break
}
puts "eco: $grown drivers sized up and $ties tie cells added for slew"

# SECOND CLOCK TRIM
# The repair rounds reroute some clock nets around their changes, which moved the latest
# register of clk_core by 0.15 ns in run clock_structure_3 b12, so the late branches and early leaves
# are trimmed again on the repaired layout.
global_route -start_incremental
extract_parasitics -ext_model_file $rules_max -for_timing
unset_timing_derate
trim_clocks
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
read_constraints
set_propagated_clock [all_clocks]

# LONG SRAM FEED NETS
# With CLOCK_SPLIT_TAP_UM set (releases 2.0 and 2.1), an SRAM clock feed whose tap on the trunk
# lies that many um (half perimeter) or more from its one load at the pin is cut into segments of
# at most 650 um, as the long clock tap nets below. In the layouts of the mended packer a feed of
# 1.27 mm read 0.458 ns at ss on the sign-off's extraction (release 2.0), against the clock-path
# limit of 0.45 ns. This comes ahead of the SRAM clock trim, which then brings each pin back to
# plan. Where the feed ends in a port clock gate (MACRO_CLOCK_GATES, release 2.1), the feed's
# driver and its delay cells move to the middle of the feed, which adds no stage: with clkbuf_16
# repeaters, release 2.1's two long feeds came out 0.236 and 0.309 ns late with every delay cell
# taken out, since the gate at the pin leaves the feed less delay to give back. Elsewhere
# clkbuf_16 repeaters stand evenly on the way.
set feed_segment_um 650
if {[info exists ::env(CLOCK_SPLIT_TAP_UM)] && $::env(CLOCK_SPLIT_TAP_UM) ne ""} {
  set feed_nets {}
  foreach net [$block getNets] {
    if {![regexp {^macro_clock_tap_net_[0-9]+$} [$net getName]]} continue
    if {[llength [$net getITerms]] != 2} continue
    set box [$net getTermBBox]
    if {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin] >= $::env(CLOCK_SPLIT_TAP_UM) * $dbu} {
      lappend feed_nets $net
    }
  }
  puts "eco: [llength $feed_nets] SRAM clock feeds of $::env(CLOCK_SPLIT_TAP_UM) um or more: [lmap net $feed_nets { $net getName }]"
  if {[llength $feed_nets]} {
    global_route -start_incremental
    foreach net $feed_nets {
      set name [$net getName]
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set tap [$term getInst] } else { set load $term }
      }
      lassign [$tap getLocation] tap_x tap_y
      lassign [[$load getInst] getLocation] load_x load_y
      set tap_x [expr {$tap_x / double($dbu)}]
      set tap_y [expr {$tap_y / double($dbu)}]
      set load_x [expr {$load_x / double($dbu)}]
      set load_y [expr {$load_y / double($dbu)}]
      set distance [expr {abs($load_x - $tap_x) + abs($load_y - $tap_y)}]
      set segments [expr {int(ceil($distance / $feed_segment_um))}]
      set load_inst [$load getInst]
      if {[info exists ::env(MACRO_CLOCK_GATES)] && $::env(MACRO_CLOCK_GATES)
          && $distance <= 2 * $feed_segment_um + 100} {
        # The delay cells and the driver, in feed order, and the nets that they touch
        set moved {}
        set touched [list $net]
        set inst $load_inst
        while {[regexp {^macro_clock_(pad|driver)_} [$inst getName]]} {
          lappend moved $inst
          set out [[$inst findITerm X] getNet]
          lappend touched $out
          if {[string match macro_clock_driver_* [$inst getName]]} break
          set next ""
          foreach term [$out getITerms] { if {![$term isOutputSignal]} { set next [$term getInst] } }
          if {$next eq ""} break
          set inst $next
        }
        set middle_x [expr {($tap_x + $load_x) / 2.0}]
        set middle_y [expr {($tap_y + $load_y) / 2.0}]
        foreach inst $moved {
          set held [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          $inst setLocation [expr {int($middle_x * $dbu)}] [expr {int($middle_y * $dbu)}]
          $inst setPlacementStatus PLACED
          $inst setDoNotTouch $held
        }
        foreach wired $touched {
          if {[$wired getWire] ne "NULL"} { odb::dbWire_destroy [$wired getWire] }
          $wired clearGuides
          set held_net [$wired isDoNotTouch]
          $wired setDoNotTouch 0
          foreach term [$wired getITerms] {
            set inst [$term getInst]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $term disconnect
            $term connect $wired
            $inst setDoNotTouch $held
          }
          $wired setDoNotTouch $held_net
        }
        puts [format "eco: %s's driver and %d delay cells moved to (%.1f, %.1f), halfway on %.0f um" \
          $name [expr {[llength $moved] - 1}] $middle_x $middle_y $distance]
        continue
      }
      set held [$load_inst isDoNotTouch]
      $load_inst setDoNotTouch 0
      set repeater_load [get_pins [$load_inst getName]/[[$load getMTerm] getName]]
      set repeaters {}
      for {set k [expr {$segments - 1}]} {$k >= 1} {incr k -1} {
        set repeat_x [expr {$tap_x + ($load_x - $tap_x) * $k / double($segments)}]
        set repeat_y [expr {$tap_y + ($load_y - $tap_y) * $k / double($segments)}]
        [$block findNet $name] setDoNotTouch 0
        set repeater [get_full_name [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
          -load_pins $repeater_load -location [list $repeat_x $repeat_y] \
          -buffer_name ${name}_repeat$k -net_name ${name}_repeat$k]]
        set repeater_load [get_pins $repeater/A]
        lappend repeaters $repeater
        puts [format "eco: %s repeats at (%.1f, %.1f) through %s, %d segments of %.0f um" \
          $name $repeat_x $repeat_y $repeater $segments [expr {$distance / $segments}]]
      }
      $load_inst setDoNotTouch $held
      foreach inst_name $repeaters {
        set inst [$block findInst $inst_name]
        $inst setDoNotTouch 1
        foreach pin {A X} { [[$inst findITerm $pin] getNet] setDoNotTouch 1 }
      }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
  }
}

# SRAM CLOCK TRIM
# The feeds are trimmed after the last detailed route, with the extraction rules of the final
# SPEF at the slow corner, since every reroute before it moved the long feed wires. A round adds or takes out a
# delay cell ahead of each feed driver that is off plan, routes the touched nets and extracts
# again.
set offset_tolerance 0.1
for {set round 0} {$round < 4} {incr round} {
  extract_parasitics -ext_model_file $rules_max -for_timing
  unset_timing_derate
  set macro_target [expr {[register_mean clk_core] + $macro_offset}]
  set changed 0
  global_route -start_incremental
  foreach inst $macros {
    foreach name {clk0 clk1} {
      set term [$inst findITerm $name]
      set latency [get_property [sta_pin $term] arrival_max_rise]
      set driver [net_driver [$term getNet]]
      if {[string match *sdlclkp* [[$driver getMaster] getName]]} {
        set driver [net_driver [[$driver findITerm CLK] getNet]]
      }
      set input [$driver findITerm A]
      if {$latency - $macro_target > $offset_tolerance} {
        set pad [net_driver [$input getNet]]
        if {![string match macro_clock_pad* [$pad getName]]} continue
        unbuffer $pad
        incr changed
      } elseif {$macro_target - $latency > $offset_tolerance} {
        lassign [$driver getLocation] x y
        insert_delay [delay_cell [expr {$macro_target - $latency}]] $input $x $y macro_clock_pad
        incr changed
      }
    }
  }
  if {!$changed} {
    global_route -end_incremental
    break
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
}
extract_parasitics -ext_model_file $rules_max -for_timing
unset_timing_derate
set macro_target [expr {[register_mean clk_core] + $macro_offset}]
foreach inst $macros {
  foreach name {clk0 clk1} {
    puts [format "eco: %s/%s latency %.3f ns, plan %.3f ns" [$inst getName] $name \
      [get_property [sta_pin [$inst findITerm $name]] arrival_max_rise] $macro_target]
  }
}
read_constraints
set_propagated_clock [all_clocks]

# LAST DETOURS
# The trims above reroute nets around their changes. In the 100 MHz grade's first layout one
# two-pin net came back with 3.6 mm of wire for a 0.63 mm span, and sign-off's timer read 2.41 ns
# of slew at ss on it against 1.5, where this session's read 0.99. A net with more than 1 mm of
# wire and more than two and a half times its pins' span plus 300 um is given a new global route
# and routed again: its wires and guides are removed, and its pins taken off and put back inside
# an incremental session, so that the global router routes it anew. A reset or clock tree net
# has dont_touch cells at its pins, which keep their pins only while the flag is cleared for the
# swap and set again after it.
proc detours {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [$net getITermCount] < 2} continue
    set length [expr {[[$net getWire] getLength] / double($::dbu)}]
    if {$length < 1000.0} continue
    set box [$net getTermBBox]
    set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($::dbu)}]
    if {$length > 2.5 * $span + 300.0} { lappend found [list $net $length $span] }
  }
  return $found
}

for {set round 0} {$round < 3} {incr round} {
  set found [detours]
  puts "eco: round $round, [llength $found] detoured nets"
  if {![llength $found]} break
  global_route -start_incremental
  foreach entry $found {
    lassign $entry net length span
    puts [format "eco: %s has %.0f um of wire for a span of %.0f um, routed again" [$net getName] $length $span]
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
    set held_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $term disconnect
      $term connect $net
      $inst setDoNotTouch $held
    }
    $net setDoNotTouch $held_net
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
}

# LONG CLOCK TAP NETS
# With CLOCK_SPLIT_TAP_UM set (releases 2.0 and 2.1), each register tree's tap net whose pins
# span that many um (half perimeter) is cut after the routed repair by clkbuf_16 repeaters spaced
# evenly from the tap to the centroid of its loads, so that no segment is longer than 650 um: a
# segment of 620 um read 0.390 ns on the sign-off's extraction, and one of 1.24 mm 0.450 ns
# (runs/core100.rst), against the clock-path limit of 0.45 ns. The repeater nearest the loads
# drives them all. A single load gets at least one repeater, at halfway, and loads that lie within
# one segment of the tap get one buffer at their centroid. The repeaters put their registers
# later, so a balance delay cell that drives the tap alone is taken out. The split comes after
# the repair, which ended 0.19 ns worse when the nets changed ahead of it. In the layouts of the
# mended packer one buffer at the centroid stood up to 1.68 mm from its tap, and a further buffer
# at the centroid behind the repeaters put its registers 0.45 ns after the rest of clk_cell.
set split_segment_um 650
if {[info exists ::env(CLOCK_SPLIT_TAP_UM)] && $::env(CLOCK_SPLIT_TAP_UM) ne ""} {
  set split_nets {}
  foreach net [$block getNets] {
    if {![regexp {^clk_[a-z]+_tap_net_[0-9]+$} [$net getName]]} continue
    set box [$net getTermBBox]
    if {[llength [$net getITerms]] > 1
        && [$box xMax] - [$box xMin] + [$box yMax] - [$box yMin] >= $::env(CLOCK_SPLIT_TAP_UM) * $dbu} {
      lappend split_nets $net
    }
  }
  puts "eco: [llength $split_nets] clock tap nets of $::env(CLOCK_SPLIT_TAP_UM) um or more split: [lmap net $split_nets { $net getName }]"
  if {[llength $split_nets]} {
    global_route -start_incremental
    foreach net $split_nets {
      set name [$net getName]
      set tap ""
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isOutputSignal]} {
          set tap $inst
          continue
        }
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]/[[$term getMTerm] getName]]]
      }

      # Balance delay cell ahead of the tap
      set tap_input [$tap findITerm A]
      set delay_net [$tap_input getNet]
      set delay ""
      foreach term [$delay_net getITerms] {
        if {[$term isOutputSignal]} { set delay [$term getInst] }
      }
      if {$delay ne "" && [regexp {^clk_[a-z]+_delay[0-9]+$} [$delay getName]] && [llength [$delay_net getITerms]] == 2} {
        set upstream [[$delay findITerm A] getNet]
        foreach object [list $upstream $delay_net $delay $tap] { $object setDoNotTouch 0 }
        $tap_input disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
        $tap_input connect $upstream
        $tap setDoNotTouch 1
        $upstream setDoNotTouch 1
        puts "eco: the balance delay cell ahead of [$tap getName] taken out"
      }

      # Repeaters from the tap to the centroid of the loads, evenly spaced: the one nearest the
      # loads drives them all. A single load gets one at halfway, and loads within one segment
      # of the tap one buffer at their centroid.
      set x [expr {$sum_x / [llength $pins] / double($dbu)}]
      set y [expr {$sum_y / [llength $pins] / double($dbu)}]
      lassign [$tap getLocation] tap_x tap_y
      set tap_x [expr {$tap_x / double($dbu)}]
      set tap_y [expr {$tap_y / double($dbu)}]
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      set segments [expr {int(ceil($distance / $split_segment_um))}]
      if {[llength $pins] == 1} { set segments [expr {max(2, $segments)}] }
      set held_insts {}
      foreach term [$net getITerms] {
        set inst [$term getInst]
        lappend held_insts [list $inst [$inst isDoNotTouch]]
        $inst setDoNotTouch 0
      }
      set repeater_load $pins
      set repeaters {}
      for {set k [expr {max($segments - 1, 1)}]} {$k >= 1} {incr k -1} {
        set part [expr {$k / double(max($segments, 1))}]
        set repeat_x [expr {$tap_x + ($x - $tap_x) * $part}]
        set repeat_y [expr {$tap_y + ($y - $tap_y) * $part}]
        unset_dont_touch [get_nets $name]
        set repeater [get_full_name [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
          -load_pins $repeater_load -location [list $repeat_x $repeat_y] \
          -buffer_name ${name}_repeat$k -net_name ${name}_repeat$k]]
        set repeater_load [get_pins $repeater/A]
        lappend repeaters $repeater
        puts [format "eco: %s repeats at (%.1f, %.1f) through %s, %d segments of %.0f um, %d loads" \
          $name $repeat_x $repeat_y $repeater $segments [expr {$distance / max($segments, 1)}] [llength $pins]]
      }
      foreach entry $held_insts { [lindex $entry 0] setDoNotTouch [lindex $entry 1] }
      foreach inst_name $repeaters {
        set inst [$block findInst $inst_name]
        $inst setDoNotTouch 1
        foreach pin {A X} { [[$inst findITerm $pin] getNet] setDoNotTouch 1 }
      }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
  }
}

# FILL
filler_placement $fill_masters
global_connect
check_placement -verbose

# REPORTS
set report $report_dir/eco
report_route_violations $report.drc.rpt
check_antennas -report_file $report.antenna.txt
report_design_area > $report.area.txt

# OUTPUT
write_db $build_dir/eco.odb
