source flow/setup.tcl
read_db $build_dir/place.odb
read_constraints
use_rc max
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1
set_propagated_clock [all_clocks]
unset_timing_derate

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SCHEDULE
# Mean register latency at the slow corner for each domain, and the SRAM clock pins' offset
# from the clk_core mean.
set insertion_targets {clk_core 3.5 clk_cell 3.0 clk_pkt 3.0 clk_ring 3.0}
set macro_offset -0.5
set latency_tolerance 0.1

# Each trunk stage comes out about 0.07 ns later once extracted than its placement estimate
# (release-1.0), so the clock stage balances and pads on the estimate plus that much for each
# repeater above a node. The repair stage trims the rest on the extracted wires.
set stage_allowance 0.07

# TRUNK LINES
# Each line is a polyline in um along a lane or band (specification, "Clocking"). Lines start at
# their clock port, each with its own repeater, so that no branch pays for a repeater where it
# leaves another line; a line that starts elsewhere is driven by the trunk net that passes there.
# "port" stands for the port's x, which follows the pin placement.
set trunk_lines {
  clk_core {
    {3005.9 10 3005.9 50 400 50}
    {3005.9 10 3005.9 50 5750 50}
    {3005.9 10 3005.9 585 700 585}
    {3005.9 10 3005.9 585 5750 585}
    {3005.9 10 3005.9 585 2000 585 2000 1120 600 1120}
    {2000 1120 2750 1120}
    {3005.9 10 3005.9 585 3614.2 585 3614.2 1120 4730 1120}
    {3614.2 1120 2750 1120}
    {3005.9 10 3005.9 585 5101.9 585 5101.9 1120 5750 1120}
    {5101.9 1120 4730 1120}
  }
  clk_pkt {
    {port 1165 port 1120 1900 1120}
    {port 1165 port 1120 5750 1120}
    {port 1165 port 585 1900 585}
    {port 1165 port 585 4600 585}
    {port 1165 port 585 3000 585 3000 50 4200 50}
  }
  clk_cell {
    {1518.2 10 1518.2 50 50 50}
    {1518.2 10 1518.2 50 2850 50}
  }
  clk_ring {
    {10 640.9 450 640.9 450 1120}
    {10 640.9 450 640.9 450 520}
  }
}

# Spans end at 900 um, or sooner where their estimated load would pass trunk_load_limit. The
# estimate takes trunk_wire_cap per um of met3 or met4 at double width and spacing, as extracted
# on the release-1.0 trunk, and 7.5 fF for each tap or repeater input. A clkbuf_16 span of
# 250 fF comes out at about 0.40 ns of slew at ss, where spans of 290 fF gave 0.46 ns.
set trunk_span 900.0
set trunk_load_limit 250.0
set trunk_wire_cap 0.26
set clock_buffer_cap 7.5

# GROUPING
# Leaves take up to 16 register clock pins from a 120 um square, taps up to 10 leaves or gates
# from a 400 um square. A gate's registers are split by place into groups of up to eight that
# share a leaf square, and each group gets a gate of its own, so that every gate takes a leaf's
# place under a tap.
set leaf_square 120.0
set leaf_size 16
set tap_square 400.0
set tap_size 10
set leaf_gate_size 8

# A gate's group is also split in two, across its longer side, while its estimated load passes
# gate_load_limit, counting 0.25 fF per um of the group's half perimeter and 2 fF per register.
# sdlclkp_4 keeps its register pins under 150 ps at typical up to about 47 fF, and a group of
# eight spread over its square reached 165 ps in the first release run of 1.1.
set gate_load_limit 42.0
set clock_buffer sky130_fd_sc_hd__clkbuf_16
set gate_master sky130_fd_sc_hd__sdlclkp_4

proc um {value} {
  expr {$value / double($::dbu)}
}

proc term_xy {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sta_pin {term} {
  get_pins [string map {[ \\[ ] \\]} [[$term getInst] getName]/[[$term getMTerm] getName]]
}

proc pin_arrival {term} {
  get_property [sta_pin $term] arrival_max_rise
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set term [$inst findITerm $name]
    if {$term ne "NULL"} { return $term }
  }
  error "[$inst getName] has no clock input"
}

proc clock_output {inst} {
  foreach name {X GCLK} {
    set term [$inst findITerm $name]
    if {$term ne "NULL"} { return $term }
  }
  error "[$inst getName] has no clock output"
}

# A new clock cell at a place in dbu, driving the given load pins on a net of its own.
proc add_driver {master name net_name x y loads} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::placements [list $inst $x $y]
  set net [odb::dbNet_create $::block $net_name]
  $net setSigType CLOCK
  [clock_output $inst] connect $net
  foreach term $loads {
    $term disconnect
    $term connect $net
  }
  return $inst
}

# Items are {x y payload}, in dbu. Returns groups of at most limit items that share a square,
# each group taken in order of x.
proc group_by_place {items square limit} {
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

proc split_heavy {groups} {
  set result {}
  foreach group $groups {
    set xs [lmap item $group { lindex $item 0 }]
    set ys [lmap item $group { lindex $item 1 }]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
    set load [expr {0.25 * ($width + $height) + 2.0 * [llength $group]}]
    if {$load <= $::gate_load_limit || [llength $group] < 2} {
      lappend result $group
      continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $group]
    set half [expr {[llength $sorted] / 2}]
    lappend result {*}[split_heavy [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]]
  }
  return $result
}

proc centroid {group} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $group {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
}

# Leaves for a list of register clock pins. Returns {x y {input pins}} for each leaf.
proc build_leaves {prefix terms square} {
  set items [lmap term $terms { list {*}[term_xy $term] $term }]
  set leaves {}
  foreach group [group_by_place $items $square $::leaf_size] {
    set index [llength $::leaf_cells($prefix)]
    lassign [centroid $group] x y
    set leaf [add_driver $::clock_buffer ${prefix}_leaf_$index ${prefix}_leaf_net_$index $x $y \
      [lmap item $group { lindex $item 2 }]]
    lappend ::leaf_cells($prefix) $leaf
    lappend leaves [list $x $y [list [$leaf findITerm A]] [lmap item $group { lindex $item 2 }]]
  }
  return $leaves
}

# Distance in dbu from a point to an axis-parallel segment.
proc segment_distance {x y segment} {
  lassign $segment x1 y1 x2 y2
  set dx [expr {$x < min($x1, $x2) ? min($x1, $x2) - $x : ($x > max($x1, $x2) ? $x - max($x1, $x2) : 0)}]
  set dy [expr {$y < min($y1, $y2) ? min($y1, $y2) - $y : ($y > max($y1, $y2) ? $y - max($y1, $y2) : 0)}]
  expr {$dx + $dy}
}

proc nearest_piece {spans x y} {
  set best ""
  set best_distance 1e12
  foreach span $spans {
    set distance [segment_distance $x $y [lindex $span 1]]
    if {$distance < $best_distance} {
      set best $span
      set best_distance $distance
    }
  }
  return $best
}

proc nearest_span {spans x y} {
  lindex [nearest_piece $spans $x $y] 0
}

# Straight pieces of a polyline given in um, each {x1 y1 x2 y2 start} in dbu, where start is the
# distance along the line to the piece's first point.
proc line_pieces {points} {
  set corners [lmap value $points { expr {$value * $::dbu} }]
  set pieces {}
  set along 0.0
  foreach {x1 y1} [lrange $corners 0 end-2] {x2 y2} [lrange $corners 2 end] {
    if {$x2 eq ""} break
    lappend pieces [list $x1 $y1 $x2 $y2 $along]
    set along [expr {$along + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return $pieces
}

# The point of a list of lines nearest to x y, as {line along x y}.
proc project {lines x y} {
  set best {}
  set best_gap 1e18
  set index 0
  foreach pieces $lines {
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2 start
      set gap [segment_distance $x $y [list $x1 $y1 $x2 $y2]]
      if {$gap < $best_gap} {
        set px [expr {min(max($x, min($x1, $x2)), max($x1, $x2))}]
        set py [expr {min(max($y, min($y1, $y2)), max($y1, $y2))}]
        set best [list $index [expr {$start + abs($px - $x1) + abs($py - $y1)}] $px $py]
        set best_gap $gap
      }
    }
    incr index
  }
  return $best
}

proc point_at {pieces along} {
  foreach piece $pieces {
    lassign $piece x1 y1 x2 y2 start
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$along <= $start + $length || $piece eq [lindex $pieces end]} {
      set part [expr {$length > 0 ? min(1.0, max(0.0, ($along - $start) / $length)) : 0.0}]
      return [list [expr {$x1 + ($x2 - $x1) * $part}] [expr {$y1 + ($y2 - $y1) * $part}]]
    }
  }
}

# The segments of a line between two distances along it.
proc cut_line {pieces from to} {
  set segments {}
  foreach piece $pieces {
    lassign $piece x1 y1 x2 y2 start
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set first [expr {max($from, $start)}]
    set last [expr {min($to, $start + $length)}]
    if {$last < $first} continue
    lappend segments [list {*}[point_at [list $piece] $first] {*}[point_at [list $piece] $last]]
  }
  return $segments
}

# Repeater places along a line for its loads, each {along cap}: one at the start, and then one
# wherever the span's wire and pins would pass trunk_load_limit, or its length trunk_span. A
# repeater that a load calls for stands 2 um ahead of it, so that the load joins the new span.
proc repeater_places {loads} {
  set places {0.0}
  set start 0.0
  set load $::clock_buffer_cap
  foreach entry [lsort -real -index 0 $loads] {
    lassign $entry along cap
    while {1} {
      set room [expr {($::trunk_load_limit - $load) / $::trunk_wire_cap}]
      set reach [expr {$start + max(50.0, min($::trunk_span, $room)) * $::dbu}]
      if {$along > $reach} {
        set start $reach
      } elseif {$load + $cap + $::trunk_wire_cap * ($along - $start) / $::dbu > $::trunk_load_limit \
          && $along - $start > 50 * $::dbu} {
        set start [expr {$along - 2 * $::dbu}]
      } else {
        break
      }
      lappend places $start
      set load $::clock_buffer_cap
    }
    set load [expr {$load + $cap}]
  }
  return $places
}

# The net of the span that covers a place on a line, from its repeaters' {start net} list.
proc net_at {starts along} {
  set found [lindex $starts 0 1]
  foreach entry $starts {
    lassign $entry start net
    if {$start <= $along} { set found $net }
  }
  return $found
}

# Delay cells by the time still to fill, about 1.1, 0.45 and 0.2 ns each at the slow corner.
proc delay_cell {need} {
  if {$need > 1.35} { return sky130_fd_sc_hd__dlygate4sd3_1 }
  if {$need > 0.55} { return sky130_fd_sc_hd__dlygate4sd1_1 }
  return sky130_fd_sc_hd__clkbuf_2
}

proc register_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

# The domain's mean as extraction will give it, from the placement estimate.
proc predicted_mean {clock} {
  expr {[register_mean $clock] + $::stage_allowance * [dict get $::depth_sum $clock] / double([dict get $::pin_count $clock])}
}

proc terms_mean {terms} {
  set total 0.0
  foreach term $terms {
    set total [expr {$total + [pin_arrival $term]}]
  }
  expr {$total / [llength $terms]}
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
      if {[string match ${clock}_trunk* $name] || [catch {clock_input $driver} input]} break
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

create_ndr -name clock_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}

# SINKS
# The SRAM clock pins leave clk_core here and get their own feeds once the trunk stands. With
# MACRO_CLOCK_GATES set, a pin may hang on a port clock gate instead, and the gate then leaves
# clk_core and stands at the end of the feed beside its pin, so it is never cloned by place.
set macro_clock_gates [expr {[info exists ::env(MACRO_CLOCK_GATES)] && $::env(MACRO_CLOCK_GATES)}]
set macro_gate_master sky130_fd_sc_hd__sdlclkp_2
set macro_terms {}
set feed_loads {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach name {clk0 clk1} {
    set term [$inst findITerm $name]
    set net [$term getNet]
    if {[$net getName] eq "clk_core"} {
      $term disconnect
      lappend macro_terms $term
      lappend feed_loads $term
      lappend macro_gates ""
      continue
    }
    set gate ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} { set gate [$load getInst] }
    }
    if {!$macro_clock_gates || $gate eq "" || ![string match *sdlclkp* [[$gate getMaster] getName]]
        || [[[$gate findITerm CLK] getNet] getName] ne "clk_core" || [llength [$net getITerms]] != 2} {
      error "[$inst getName]/$name is neither on clk_core nor alone behind a clock gate on clk_core"
    }
    replace_cell [$gate getName] $macro_gate_master
    $net setSigType CLOCK
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    lappend macro_terms $term
    lappend feed_loads $clock_pin
    lappend macro_gates $gate
  }
}

# CLOCK STRUCTURE
# Gates are cloned by place first, then leaves and taps are formed, and the trunk lines are
# built with the taps known, so that each span ends at its load. Every register ends two stages
# below the trunk (specification, "Clock structure").
set nodes {}
set trunk_nets {}
set placements {}
set settle_limit 25.0
set depth_sum {}
set pin_count {}
dict for {clock lines} $trunk_lines {
  set trunk_cells($clock) {}
  set leaf_cells($clock) {}
  set port_net [$block findNet $clock]
  set port [$block findBTerm $clock]
  lassign [term_xy [lindex [$port getBPins] 0]] port_x port_y
  set sinks [lmap term [$port_net getITerms] { set term }]

  # Gate clones
  # A gate with more than eight registers, or with registers in more than one leaf square, is
  # split into clones of up to eight registers that share a square. The clones share the
  # gate's enable and test enable, and each is placed at its registers' centroid.
  set registers {}
  set gates {}
  set gate_count 0
  set clone_sizes {}
  foreach term $sinks {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(s?df|s?dl)} $master] && ![string match *sdlclkp* $master]} {
      lappend registers $term
      continue
    }
    if {![string match *sdlclkp* $master]} {
      error "$clock drives [$inst getName] ($master), which is neither a register nor a clock gate"
    }
    set gated [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      if {[string match *sdlclkp* [[[$load getInst] getMaster] getName]]} {
        error "[$inst getName] drives another clock gate"
      }
      set load
    }]
    replace_cell [$inst getName] $gate_master
    incr gate_count
    set enable [[$inst findITerm GATE] getNet]
    set test_enable [[$inst findITerm SCE] getNet]
    set groups [split_heavy [group_by_place [lmap load $gated { list {*}[term_xy $load] $load }] \
      $leaf_square $leaf_gate_size]]
    set index 0
    foreach group $groups {
      set pins [lmap item $group { lindex $item 2 }]
      lassign [centroid $group] x y
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] \
          "[$inst getName]_clone_$index"]
        [$gate findITerm GATE] connect $enable
        [$gate findITerm SCE] connect $test_enable
        [$gate findITerm CLK] connect $port_net
        set net [odb::dbNet_create $block "[$inst getName]_clone_net_$index"]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach pin $pins {
          $pin disconnect
          $pin connect $net
        }
      }
      $gate setLocation [expr {int($x)}] [expr {int($y)}]
      $gate setPlacementStatus PLACED
      lappend placements [list $gate $x $y]
      lappend gates [list $x $y [list [$gate findITerm CLK]] $pins]
      lappend clone_sizes [llength $pins]
      incr index
    }
  }
  if {[llength $clone_sizes]} {
    puts [format "cts: %s gates %d before cloning, %d after, %d to %d registers each (mean %.1f)" \
      $clock $gate_count [llength $clone_sizes] [tcl::mathfunc::min {*}$clone_sizes] \
      [tcl::mathfunc::max {*}$clone_sizes] [expr {[tcl::mathop::+ {*}$clone_sizes] / double([llength $clone_sizes])}]]
  }

  # Leaves and taps
  set units [concat [build_leaves $clock $registers $leaf_square] $gates]
  set pieces [lmap line $lines { line_pieces [string map [list port [expr {$port_x / $dbu}]] $line] }]
  set line_loads [lrepeat [llength $lines] {}]
  set taps {}
  foreach group [group_by_place $units $tap_square $tap_size] {
    lassign [project $pieces {*}[centroid $group]] line along x y
    lappend taps [list $line $along $x $y $group]
    lset line_loads $line [concat [lindex $line_loads $line] [list [list $along $clock_buffer_cap]]]
  }

  # Lines that start away from the port hang on the nearest earlier line.
  set parents {}
  for {set line 0} {$line < [llength $lines]} {incr line} {
    lassign [lindex $pieces $line 0] start_x start_y
    if {$line == 0 || abs($start_x - $port_x) + abs($start_y - $port_y) < 100 * $dbu} {
      lappend parents port
      continue
    }
    set parent [project [lrange $pieces 0 [expr {$line - 1}]] $start_x $start_y]
    lappend parents [lrange $parent 0 1]
    lassign $parent parent_line along
    lset line_loads $parent_line [concat [lindex $line_loads $parent_line] [list [list $along $clock_buffer_cap]]]
  }

  # Trunk
  set spans {}
  for {set line 0} {$line < [llength $lines]} {incr line} {
    set line_pieces [lindex $pieces $line]
    set loads [lindex $line_loads $line]
    if {![llength $loads]} continue
    if {[lindex $parents $line] eq "port"} {
      set net $port_net
      set depth 0
    } else {
      lassign [lindex $parents $line] parent_line along
      set net [net_at $starts($parent_line) $along]
      set depth $net_depth($net)
    }
    set places [repeater_places $loads]
    set end [tcl::mathfunc::max {*}[lmap entry $loads { lindex $entry 0 }]]
    set starts($line) {}
    foreach place $places next [concat [lrange $places 1 end] [list $end]] {
      lassign [point_at $line_pieces $place] x y
      set index [llength $trunk_cells($clock)]
      set repeater [add_driver $clock_buffer ${clock}_trunk_$index ${clock}_trunk_net_$index $x $y {}]
      [$repeater findITerm A] connect $net
      set net [[$repeater findITerm X] getNet]
      set net_depth($net) [incr depth]
      lappend trunk_cells($clock) $repeater
      lappend starts($line) [list $place $net]
      foreach segment [cut_line $line_pieces $place $next] {
        lappend spans [list $net $segment]
      }
    }
  }
  set clock_spans($clock) $spans
  foreach span $spans {
    lassign $span net
    if {[lsearch -exact $trunk_nets $net] < 0} { lappend trunk_nets $net }
  }

  set index 0
  foreach tap $taps {
    lassign $tap line along x y group
    set loads {}
    set pins {}
    foreach unit $group {
      lappend loads {*}[lindex $unit 2]
      lappend pins {*}[lindex $unit 3]
    }
    set driver [add_driver $clock_buffer ${clock}_tap_$index ${clock}_tap_net_$index $x $y $loads]
    set net [net_at $starts($line) $along]
    [$driver findITerm A] connect $net
    lappend nodes [list $clock [$driver findITerm A] $x $y $pins $net_depth($net)]
    dict incr depth_sum $clock [expr {$net_depth($net) * [llength $pins]}]
    dict incr pin_count $clock [llength $pins]
    incr index
  }
  array unset starts

  set leaf_count 0
  foreach name [array names leaf_cells $clock*] { incr leaf_count [llength $leaf_cells($name)] }
  puts [format "cts: %s trunk of %d repeaters, %d leaves, %d gates, %d taps" $clock \
    [llength $trunk_cells($clock)] $leaf_count [llength $gates] [llength $taps]]
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement
settle_cells $placements $settle_limit

# BALANCE
# Taps and gates that arrive early get delay cells at their input, up to a common latency for
# the domain. That latency is the latest node's, or lower where the latest nodes alone would
# carry the mean over its target, but never more than skew_budget below the latest node, which
# leaves the rest of the 0.6 ns bound to the spread inside a node and to routing. Each round is
# legalized before it is timed, since delay cells among crowded cells can be moved far enough
# to count.
set skew_budget 0.45
proc balance_level {clock target rows} {
  set latest [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 1 }]]
  if {$latest <= $target} { return $latest }
  set floor [expr {$latest - $::skew_budget}]
  set low [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]]
  set high $latest
  for {set step 0} {$step < 30} {incr step} {
    set level [expr {($low + $high) / 2}]
    set total 0.0
    set count 0
    foreach row $rows {
      lassign $row node mean weight
      set total [expr {$total + $weight * max($mean, $level)}]
      incr count $weight
    }
    if {$total / $count > $target} { set high $level } else { set low $level }
  }
  expr {max($low, $floor)}
}

set pad_cells {}
for {set round 0} {$round < 12} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set padded 0
  dict for {clock target} $insertion_targets {
    set rows {}
    foreach node $nodes {
      lassign $node node_clock input x y pins depth
      if {$node_clock ne $clock} continue
      lappend rows [list $node [expr {[terms_mean $pins] + $stage_allowance * $depth}] [llength $pins]]
    }
    set level [balance_level $clock $target $rows]
    foreach row $rows {
      lassign $row node mean
      set need [expr {$level - $mean}]
      if {$need <= $latency_tolerance} continue
      lassign $node node_clock input x y
      lappend pad_cells [get_full_name [insert_buffer -buffer_cell [delay_cell $need] -load_pins [sta_pin $input] \
        -location [list [um $x] [um $y]] -buffer_name ${clock}_delay -net_name ${clock}_delay_net]]
      incr padded
    }
  }
  if {!$padded} break
}

# LEAF TRIM
# A leaf or gate whose registers still arrive more than leaf_spread before the domain's late
# registers (the latest percent left aside) is delayed at its input.
set leaf_spread 0.5
for {set round 0} {$round < 4} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set padded 0
  dict for {clock target} $insertion_targets {
    set drivers [dict create]
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} continue
      set arrival [get_property $pin arrival_max_rise]
      lappend arrivals $arrival
      set term [$inst findITerm [get_name [$pin port]]]
      foreach load [[$term getNet] getITerms] {
        if {[$load isOutputSignal]} { dict lappend drivers [[$load getInst] getName] $arrival }
      }
    }
    set arrivals [lsort -real $arrivals]
    set late [lindex $arrivals [expr {[llength $arrivals] * 99 / 100}]]
    dict for {name leaf_arrivals} $drivers {
      set need [expr {$late - $leaf_spread - [tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals]}]
      if {$need <= 0.05} continue
      set driver [$block findInst $name]
      lassign [$driver getLocation] x y
      lappend pad_cells [get_full_name [insert_buffer -buffer_cell [delay_cell $need] \
        -load_pins [sta_pin [clock_input $driver]] -location [list [um $x] [um $y]] \
        -buffer_name ${clock}_delay -net_name ${clock}_delay_net]]
      incr padded
    }
  }
  if {!$padded} break
}

# LATE BRANCHES
for {set round 0} {$round < 4} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set removed 0
  dict for {clock target} $insertion_targets {
    incr removed [trim_late_branches $clock]
  }
  puts "cts: $removed delay cells taken off late branches"
  if {!$removed} break
}
set pad_cells [lmap name $pad_cells { if {[$block findInst $name] eq "NULL"} continue; set name }]

# ROOT PADDING
# Delay cells next to the port move every register of a domain alike, up to its target. They
# drive a root clkbuf_16, which drives the lines, since the lines' first repeaters can be
# legalized some way apart.
estimate_parasitics -placement
dict for {clock target} $insertion_targets {
  set port [$block findBTerm $clock]
  lassign [term_xy [lindex [$port getBPins] 0]] port_x port_y
  set location [list [um $port_x] [um $port_y]]
  set mean [predicted_mean $clock]
  puts [format "cts: %s structure mean latency %.3f ns predicted, target %.2f ns" $clock $mean $target]
  if {$target - $mean > 0.3} {
    lappend pad_cells [get_full_name [insert_buffer -buffer_cell $clock_buffer -net $clock -location $location \
      -buffer_name ${clock}_root -net_name ${clock}_root_net]]
    estimate_parasitics -placement
    set mean [predicted_mean $clock]
  }
  while {$target - $mean > 0.08} {
    lappend pad_cells [get_full_name [insert_buffer -buffer_cell [delay_cell [expr {$target - $mean}]] -net $clock -location $location \
      -buffer_name ${clock}_pad -net_name ${clock}_pad_net]]
    estimate_parasitics -placement
    set mean [predicted_mean $clock]
  }
  dict set achieved $clock $mean
  puts [format "cts: %s mean latency %.3f ns predicted after padding" $clock $mean]
}

# SRAM CLOCK FEEDS
# Each SRAM clock pin gets a clkbuf_16 beside it, fed from the nearest clk_core trunk net that
# is early enough, and delay cells ahead of that buffer until the pin is on plan. A feed tap on
# the trunk line drives the long wire to the pin, which loaded the trunk nets up to 420 fF when
# it hung on them directly.
set macro_target [expr {[dict get $achieved clk_core] + $macro_offset}]
set feed_delay 1.0
set feed_spans {}
foreach span $clock_spans(clk_core) {
  lassign $span net
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      if {[pin_arrival $term] + $stage_allowance * $net_depth($net) + $feed_delay <= $macro_target} { lappend feed_spans $span }
      break
    }
  }
}
set macro_cells {}
set index 0
foreach term $macro_terms {
  lassign [term_xy $term] pin_x pin_y
  set gate [lindex $macro_gates $index]
  if {$gate ne ""} {
    $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $gate setPlacementStatus PLACED
    lappend placements [list $gate $pin_x $pin_y]
  }
  set driver [add_driver $clock_buffer macro_clock_driver_$index macro_clock_$index $pin_x $pin_y \
    [list [lindex $feed_loads $index]]]
  lassign [nearest_piece $feed_spans $pin_x $pin_y] feed segment
  lassign $segment x1 y1 x2 y2
  set tap_x [expr {min(max($pin_x, min($x1, $x2)), max($x1, $x2))}]
  set tap_y [expr {min(max($pin_y, min($y1, $y2)), max($y1, $y2))}]
  set tap [add_driver $clock_buffer macro_clock_tap_$index macro_clock_tap_net_$index $tap_x $tap_y \
    [list [$driver findITerm A]]]
  [$tap findITerm A] connect $feed
  lappend macro_cells [$driver getName] [$tap getName]
  estimate_parasitics -placement
  set arrival [expr {[pin_arrival $term] + $stage_allowance * $net_depth($feed)}]
  while {$macro_target - $arrival > $latency_tolerance / 2} {
    lappend macro_cells [get_full_name [insert_buffer -buffer_cell [delay_cell [expr {$macro_target - $arrival}]] -load_pins [sta_pin [$driver findITerm A]] \
      -location [list [um $pin_x] [um $pin_y]] -buffer_name macro_clock_pad_$index -net_name macro_clock_pad_net_$index]]
    estimate_parasitics -placement
    set arrival [expr {[pin_arrival $term] + $stage_allowance * $net_depth($feed)}]
  }
  puts [format "cts: %s/%s latency %.3f ns, plan %.3f ns" [[$term getInst] getName] \
    [[$term getMTerm] getName] $arrival $macro_target]
  incr index
}
detailed_placement
settle_cells $placements $settle_limit

# Repair steps leave the structure as it is.
set clock_cells [concat $pad_cells $macro_cells]
dict for {clock lines} $trunk_lines {
  foreach inst $trunk_cells($clock) { lappend clock_cells [$inst getName] }
}
foreach name [array names leaf_cells] {
  foreach inst $leaf_cells($name) { lappend clock_cells [$inst getName] }
}
foreach inst [$block getInsts] {
  if {[regexp {_tap_[0-9]+$} [$inst getName]]} { lappend clock_cells [$inst getName] }
}
set clock_nets {}
foreach name [lsort -unique $clock_cells] {
  set net [[clock_output [$block findInst $name]] getNet]
  if {$net ne "NULL"} { lappend clock_nets [$net getName] }
}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    lappend clock_cells [$inst getName]
  }
}
set_dont_touch [get_cells [lmap name [lsort -unique $clock_cells] { string map {[ \\[ ] \\]} $name }]]
set_dont_touch [get_nets [lmap name $clock_nets { string map {[ \\[ ] \\]} $name }]]

# ROUTING LAYERS
# The clock layer setting leaves the router free to take clock nets down to met1 and met2: in
# release-1.1c, 18 of 35 mm of clk_core tap nets ran there, and the routed repair rerouted two
# clk_core trunk nets on met1 and met2 whole (959 um, 0.52 ns of slew at ss). Trunk and tap
# nets keep to met3 and met4, where the clock stage's wire estimates put them.
set long_clock_nets [lmap net $trunk_nets { $net getName }]
foreach inst [$block getInsts] {
  if {![regexp {_tap_[0-9]+$} [$inst getName]]} continue
  set net [[clock_output $inst] getNet]
  if {$net ne "NULL"} { lappend long_clock_nets [$net getName] }
}
keep_net_layers [get_nets [lmap name [lsort -unique $long_clock_nets] { string map {[ \\[ ] \\]} $name }]] $clock_layers
puts "cts: [llength [lsort -unique $long_clock_nets]] trunk and tap nets kept to $clock_layers"

# CONSTRAINTS
# Port budgets count from the mean arrival at the registers once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
# Setup on the largest RC at the slow corner, then hold on the smallest RC at both corners.
estimate_parasitics -placement
repair_timing -setup
use_rc min
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
use_rc max
estimate_parasitics -placement
repair_limits
detailed_placement
check_placement -verbose

# ROOT TRIM
# Legalizing around the hold buffers moves the structure a little, so each domain's mean is
# brought back to its target by the delay cells at its root. Latencies are read without derates.
unset_timing_derate
estimate_parasitics -placement
dict for {clock target} $insertion_targets {
  set port [$block findBTerm $clock]
  lassign [term_xy [lindex [$port getBPins] 0]] port_x port_y
  set mean [predicted_mean $clock]
  while {$mean - $target > $latency_tolerance / 2} {
    set pad ""
    foreach inst [$block getInsts] {
      if {[string match ${clock}_pad* [$inst getName]]} { set pad $inst }
    }
    if {$pad eq ""} break
    unbuffer $pad
    estimate_parasitics -placement
    set mean [predicted_mean $clock]
  }
  while {$target - $mean > 0.08} {
    set_dont_touch [insert_buffer -buffer_cell [delay_cell [expr {$target - $mean}]] -net $clock \
      -location [list [um $port_x] [um $port_y]] -buffer_name ${clock}_pad -net_name ${clock}_pad_net]
    estimate_parasitics -placement
    set mean [predicted_mean $clock]
  }
  puts [format "cts: %s mean latency %.3f ns predicted after repair" $clock $mean]
}
detailed_placement
read_constraints
set_propagated_clock [all_clocks]

# REPORTS
estimate_parasitics -placement
set report $report_dir/cts
report_design_area > $report.area.txt
report_clock_latency -digits 3 > $report.latency.txt
report_worst_slack -max -digits 3 > $report.wns.txt
report_worst_slack -min -digits 3 >> $report.wns.txt
report_tns -digits 3 >> $report.wns.txt
report_checks -path_delay max -format end -group_path_count 1 -scenes $slow_corner -digits 3 > $report.groups.txt
report_checks -path_delay min -format end -group_path_count 1 -scenes $fast_corner -digits 3 >> $report.groups.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.txt

# OUTPUT
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
