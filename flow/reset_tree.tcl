set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# DOMAINS
set reset_synchronizers {
  clk_core u_rst_core_sync
  clk_cell u_rst_cell_sync
  clk_pkt u_rst_pkt_sync
  clk_ring u_rst_ring_sync
}

# Register rows by height in um (lowest, highest) and the y of their line
set reset_lanes {
  south {0 300 50}
  center {300 850 585}
  north {850 1200 1120}
}

proc reset_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

proc reset_is_buffer {inst} {
  regexp {__(buf|bufbuf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]
}

# The or2 behind a synchronizer's output, past any buffers.
proc reset_gate {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[string match *__or2_* [[$inst getMaster] getName]]} { return $inst }
    if {[reset_is_buffer $inst]} {
      set found [reset_gate [[reset_output $inst] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

# RESET_B and SET_B pins below a net, and the buffers between.
proc reset_sinks {net} {
  set pins {}
  set buffers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[[$term getMTerm] getName] in {RESET_B SET_B}} {
      lappend pins $term
    } elseif {[reset_is_buffer $inst]} {
      lappend buffers $inst
      set out [[reset_output $inst] getNet]
      if {$out ne "NULL"} {
        lassign [reset_sinks $out] more_pins more_buffers
        lappend pins {*}$more_pins
        lappend buffers {*}$more_buffers
      }
    }
  }
  list $pins $buffers
}

proc reset_xy {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc reset_lane {y} {
  dict for {lane range} $::reset_lanes {
    lassign $range low high
    if {$y >= $low * $::dbu && $y < $high * $::dbu} { return $lane }
  }
  return north
}

# Count and x extent of the pins in each lane, in dbu.
proc reset_spread {pins} {
  set spread [dict create]
  foreach term $pins {
    lassign [reset_xy $term] x y
    set lane [reset_lane $y]
    if {![dict exists $spread $lane]} {
      dict set spread $lane [list 0 $x $x]
    }
    lassign [dict get $spread $lane] count low high
    dict set spread $lane [list [incr count] [expr {min($low, $x)}] [expr {max($high, $x)}]]
  }
  return $spread
}

proc reset_parts {sync} {
  set parts [dict create]
  foreach inst [$::block getInsts] {
    foreach stage {stage_meta stage_out} {
      if {[string match $sync.$stage* [$inst getName]]} { dict set parts $stage $inst }
    }
  }
  if {[dict size $parts] != 2} {
    error "$sync has no two stages"
  }
  dict set parts gate [reset_gate [[[dict get $parts stage_out] findITerm Q] getNet]]
  if {[dict get $parts gate] eq ""} {
    error "$sync drives no or2"
  }
  return $parts
}

if {$reset_step eq "synchronizers"} {

  # SYNCHRONIZERS
  # Each synchronizer and its scan bypass or2 go to the middle of its domain's reset pins, in
  # the lane that holds most of them, and are fixed there before the chains are stitched. The
  # first stage gets its own tie cell beside it, because the shared tie cell lies across the strip.
  set site_margin 2
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  foreach {clock sync} $reset_synchronizers {
    set parts [reset_parts $sync]
    set gate [dict get $parts gate]
    if {![string match *__or2_4 [[$gate getMaster] getName]]} {
      replace_cell [$gate getName] sky130_fd_sc_hd__or2_4
    }
    lassign [reset_sinks [[reset_output $gate] getNet]] pins
    set spread [reset_spread $pins]
    set most 0
    set low 1e12
    set high 0
    dict for {lane figures} $spread {
      lassign $figures count lane_low lane_high
      set low [expr {min($low, $lane_low)}]
      set high [expr {max($high, $lane_high)}]
      if {$count > $most} {
        set most $count
        set root_lane $lane
      }
    }
    set root_x [expr {($low + $high) / 2}]
    set root_y [expr {[lindex [dict get $reset_lanes $root_lane] 2] * $dbu}]

    set row ""
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {$root_y >= [$box yMin] && $root_y < [$box yMax] && $root_x >= [$box xMin] && $root_x < [$box xMax]} {
        set row $candidate
        break
      }
    }
    if {$row eq ""} {
      error "no row at the root of $clock"
    }
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set cells [list [dict get $parts stage_meta] [dict get $parts stage_out] $gate]
    set width [tcl::mathop::+ {*}[lmap inst $cells { [$inst getMaster] getWidth }]]
    set x [expr {[$row_box xMin] + $site * round(($root_x - $width / 2 - [$row_box xMin]) / double($site))}]
    set moved 1
    while {$moved} {
      set moved 0
      set left [expr {$x - $site_margin * $site}]
      set right [expr {$x + $width + $site_margin * $site}]
      foreach box $fixed {
        lassign $box x1 y1 x2 y2
        if {$x1 < $right && $x2 > $left && $y1 < [$row_box yMax] && $y2 > [$row_box yMin]} {
          set x [expr {$x2 + $site_margin * $site}]
          set x [expr {[$row_box xMin] + $site * (($x - [$row_box xMin] + $site - 1) / $site)}]
          set moved 1
        }
      }
    }
    if {$x + $width > [$row_box xMax]} {
      error "no free sites for the synchronizer of $clock"
    }
    foreach inst $cells {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
    lappend fixed [list [expr {$x - $width}] [$row_box yMin] $x [$row_box yMax]]

    # The first stage loads a constant 1. Its own conb_1 ties it high, whatever cell repair
    # has left on the shared tie net, since an inverter copied from there once floated.
    set meta_input [[dict get $parts stage_meta] findITerm D]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] ${sync}_tie]
    set net [odb::dbNet_create $block ${sync}_tie_net]
    [$tie findITerm HI] connect $net
    $meta_input disconnect
    $meta_input connect $net
    $tie setLocation [expr {$x - $width}] [$row_box yMin]
    $tie setPlacementStatus PLACED
    puts [format "place: %s synchronizer at %.1f %.1f, %d reset pins" $clock \
      [expr {($x - $width) / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}] [llength $pins]]
  }
}

if {$reset_step eq "trees"} {

  # TREE SHAPE
  # Repeaters along lines, taps on the lines and leaves formed by place, as in the clock
  # structure, with no balance. Spans of 700 and 600 um left core trunk nets at 0.51 and
  # 0.53 ns of slew at ss once extracted, so the span is 500 um.
  set reset_span 500.0
  set reset_leaf_square 120.0
  set reset_leaf_size 16
  set reset_tap_square 400.0
  set reset_tap_size 10
  set reset_trunk_master sky130_fd_sc_hd__clkbuf_16
  set reset_leaf_master sky130_fd_sc_hd__clkbuf_8
  set reset_halo 5.0

  proc reset_driver {master name x y loads} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend ::reset_placements [list $inst $x $y]
    set net [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm X] connect $net
    foreach term $loads {
      $term disconnect
      $term connect $net
    }
    lappend ::reset_cells $inst
    lappend ::reset_nets $net
    return $inst
  }

  # Items are {x y payload} in dbu, grouped by square, at most limit to a group.
  proc reset_groups {items square limit} {
    set side [expr {$square * $::dbu}]
    set squares [dict create]
    foreach item $items {
      lassign $item x y
      dict lappend squares "[expr {int($x / $side)}],[expr {int($y / $side)}]" $item
    }
    set groups {}
    foreach key [lsort -dictionary [dict keys $squares]] {
      set members [lsort -real -index 0 [dict get $squares $key]]
      set count [expr {([llength $members] + $limit - 1) / $limit}]
      set share [expr {([llength $members] + $count - 1) / $count}]
      for {set first 0} {$first < [llength $members]} {incr first $share} {
        lappend groups [lrange $members $first [expr {$first + $share - 1}]]
      }
    }
    return $groups
  }

  proc reset_centroid {group} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 0]}]
      set sum_y [expr {$sum_y + [lindex $item 1]}]
    }
    list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  }

  # The x nearest to x where a vertical wire passes the macros between two heights, in dbu.
  proc reset_crossing {x y1 y2} {
    set halo [expr {$::reset_halo * $::dbu}]
    set core [$::block getCoreArea]
    set blocked {}
    foreach inst [$::block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box yMax] < min($y1, $y2) || [$box yMin] > max($y1, $y2)} continue
      lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    }
    set free {}
    set start [$core xMin]
    foreach span [lsort -real -index 0 $blocked] {
      lassign $span low high
      if {$low > $start} { lappend free [list $start $low] }
      set start [expr {max($start, $high)}]
    }
    if {$start < [$core xMax]} { lappend free [list $start [$core xMax]] }
    set best ""
    set best_distance 1e12
    foreach span $free {
      lassign $span low high
      set margin [expr {min(30.0 * $::dbu, ($high - $low) / 2.0)}]
      set at [expr {min(max($x, $low + $margin), $high - $margin)}]
      if {abs($at - $x) < $best_distance} {
        set best $at
        set best_distance [expr {abs($at - $x)}]
      }
    }
    return $best
  }

  # Repeaters along a polyline in dbu, one at its start and then every reset_span um.
  # Returns the spans as {net {x1 y1 x2 y2}}.
  proc reset_line {prefix points input_net} {
    set span_dbu [expr {$::reset_span * $::dbu}]
    set left 0.0
    set net $input_net
    set spans {}
    foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
      if {$x2 eq ""} break
      set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      if {$length == 0} continue
      set step_x [expr {($x2 - $x1) / double($length)}]
      set step_y [expr {($y2 - $y1) / double($length)}]
      set at 0.0
      while {$at < $length} {
        if {$left <= 0} {
          set index [llength [lsearch -all $::reset_trunk_names ${prefix}_trunk_*]]
          set name ${prefix}_trunk_$index
          lappend ::reset_trunk_names $name
          set repeater [reset_driver $::reset_trunk_master $name \
            [expr {$x1 + $step_x * $at}] [expr {$y1 + $step_y * $at}] {}]
          [$repeater findITerm A] connect $net
          set net [[$repeater findITerm X] getNet]
          lappend ::reset_trunk_nets $net
          set left $span_dbu
        }
        set step [expr {min($left, $length - $at)}]
        lappend spans [list $net [list [expr {$x1 + $step_x * $at}] [expr {$y1 + $step_y * $at}] \
          [expr {$x1 + $step_x * ($at + $step)}] [expr {$y1 + $step_y * ($at + $step)}]]]
        set at [expr {$at + $step}]
        set left [expr {$left - $step}]
      }
    }
    return $spans
  }

  proc reset_on_line {spans x y} {
    set best ""
    set best_distance 1e12
    foreach span $spans {
      lassign $span net segment
      lassign $segment x1 y1 x2 y2
      set at_x [expr {min(max($x, min($x1, $x2)), max($x1, $x2))}]
      set at_y [expr {min(max($y, min($y1, $y2)), max($y1, $y2))}]
      set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
      if {$distance < $best_distance} {
        set best [list $at_x $at_y $net]
        set best_distance $distance
      }
    }
    return $best
  }

  # OLD BUFFERS
  set reset_cells {}
  set reset_nets {}
  set reset_trunk_names {}
  set reset_trunk_nets {}
  set reset_tap_nets {}
  set reset_placements {}
  set old_buffers {}
  set domain_parts [dict create]
  foreach {clock sync} $reset_synchronizers {
    dict set domain_parts $clock [reset_parts $sync]
    lassign [reset_sinks [[reset_output [dict get $domain_parts $clock gate]] getNet]] pins buffers
    lappend old_buffers {*}$buffers
  }
  foreach {clock sync} $reset_synchronizers {
    set port [$block findBTerm rst_[string range $clock 4 end]_n]
    lassign [reset_sinks [$port getNet]] pins buffers
    lappend old_buffers {*}$buffers
  }
  if {[llength $old_buffers]} {
    remove_buffers [lmap inst $old_buffers { get_cells [string map {[ \\[ ] \\]} [$inst getName]] }]
  }

  # TREES
  foreach {clock sync} $reset_synchronizers {
    set prefix rst_[string range $clock 4 end]
    set gate [dict get $domain_parts $clock gate]
    set root_net [[reset_output $gate] getNet]
    lassign [reset_sinks $root_net] pins buffers
    if {[llength $buffers]} {
      error "$prefix keeps [llength $buffers] buffers that remove_buffers left"
    }
    lassign [reset_xy [reset_output $gate]] root_x root_y
    set root_lane [reset_lane $root_y]

    # Lines from the root along every lane that holds pins, to its farthest pin each way
    set lines {}
    dict for {lane figures} [reset_spread $pins] {
      lassign $figures count low high
      set line_y [expr {[lindex [dict get $reset_lanes $lane] 2] * $dbu}]
      if {$lane eq $root_lane} {
        set bend $root_x
        set start [list $root_x $root_y $root_x $line_y]
      } else {
        set bend [reset_crossing $root_x $root_y $line_y]
        set start [list $root_x $root_y $bend $root_y $bend $line_y]
      }
      if {$low < $bend} { lappend lines [concat $start $low $line_y] }
      if {$high > $bend} { lappend lines [concat $start $high $line_y] }
    }
    set spans {}
    foreach line $lines {
      lappend spans {*}[reset_line $prefix $line $root_net]
    }

    # Leaves by place, then taps on the nearest span
    set leaves {}
    set items [lmap term $pins { list {*}[reset_xy $term] $term }]
    foreach group [reset_groups $items $reset_leaf_square $reset_leaf_size] {
      lassign [reset_centroid $group] x y
      set leaf [reset_driver $reset_leaf_master ${prefix}_leaf_[llength $leaves] $x $y \
        [lmap item $group { lindex $item 2 }]]
      lappend leaves [list $x $y [$leaf findITerm A]]
    }
    set taps 0
    foreach group [reset_groups $leaves $reset_tap_square $reset_tap_size] {
      lassign [reset_on_line $spans {*}[reset_centroid $group]] x y net
      set tap [reset_driver $reset_trunk_master ${prefix}_tap_$taps $x $y \
        [lmap item $group { lindex $item 2 }]]
      [$tap findITerm A] connect $net
      lappend reset_tap_nets [[$tap findITerm X] getNet]
      incr taps
    }

    # Feed from the port
    # The port's wire to the synchronizer, which asserts the reset, gets repeaters on the same
    # span. Repair strung 37 small buffers on it once the synchronizer sat in the middle.
    set port [$block findBTerm rst_[string range $clock 4 end]_n]
    lassign [reset_xy [lindex [$port getBPins] 0]] port_x port_y
    set port_lane [reset_lane $port_y]
    set port_line_y [expr {[lindex [dict get $reset_lanes $port_lane] 2] * $dbu}]
    set feed [list $port_x $port_y $port_x $port_line_y]
    if {$port_lane eq $root_lane} {
      lappend feed $root_x $port_line_y $root_x $root_y
    } else {
      set line_y [expr {[lindex [dict get $reset_lanes $root_lane] 2] * $dbu}]
      set bend [reset_crossing $root_x $port_line_y $line_y]
      lappend feed $bend $port_line_y $bend $line_y $root_x $line_y $root_x $root_y
    }
    set feed_pins [lindex [reset_sinks [$port getNet]] 0]
    set feed_spans [reset_line ${prefix}_feed $feed [$port getNet]]
    set feed_net [lindex $feed_spans end 0]
    foreach term $feed_pins {
      $term disconnect
      $term connect $feed_net
    }

    lappend reset_nets $root_net
    lappend reset_cells $gate
    puts [format "place: %s tree of %d lines, %d repeaters, %d taps and %d leaves for %d pins, %d repeaters from the port" \
      $prefix [llength $lines] [llength [lsearch -all $reset_trunk_names ${prefix}_trunk_*]] $taps [llength $leaves] \
      [llength $pins] [llength [lsearch -all $reset_trunk_names ${prefix}_feed_trunk_*]]]
  }
  detailed_placement
  settle_cells $reset_placements 25.0

  # TRUNK ROUTING
  # Trunk and feed nets keep to met3 and met4 at twice the spacing, since repair may not buffer
  # them against switching neighbours. Note that the repair stages still warn that some of them
  # could be flipped (RSZ-9971).
  create_ndr -name reset_trunk -spacing {met3 *2 met4 *2}
  foreach net $reset_trunk_nets {
    assign_ndr -ndr reset_trunk -net [$net getName]
  }
  keep_net_layers [get_nets [lmap net $reset_trunk_nets { $net getName }]] met3-met4

  # Tap nets keep to the same layers without the spacing. In release-1.1c, 10 of 15 mm of
  # rst_core tap nets ran on met1 and met2.
  keep_net_layers [get_nets [lmap net $reset_tap_nets { $net getName }]] met3-met4

  # Repair leaves the trees as they are. The synchronizers stay free of the mark, since the
  # clock stage rewires their clock pins, and are held by their fixed places instead.
  set_dont_touch [get_cells [lmap inst $reset_cells { string map {[ \\[ ] \\]} [$inst getName] }]]
  set_dont_touch [get_nets [lmap net $reset_nets { string map {[ \\[ ] \\]} [$net getName] }]]
}
