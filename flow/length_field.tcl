source flow/setup.tcl
set start_dir $::env(LENGTH_FIELD_START)
read_db $start_dir/amux.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The patched RTL's gates ahead of the changed registers, from the reference netlist
source $build_dir/cone.tcl

proc sta_pin {term} {
  get_pins [string map {[ \\[ ] \\]} [[$term getInst] getName]/[[$term getMTerm] getName]]
}

proc sta_net {net} {
  get_nets [string map {[ \\[ ] \\]} [$net getName]]
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

proc output_term_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

proc signal_terms {inst} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL"} { lappend terms $term }
  }
  return $terms
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set box [$wire getBBox]
  if {$box eq "NULL"} { return "[$wire length]" }
  list [$wire getLength] [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# START
# Every cell's place and every net's wire, to count what the change moves and reroutes
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_wires [dict create]
foreach net [$block getNets] {
  dict set start_wires [$net getName] [wire_signature $net]
}

# CHANGED REGISTERS
# The registers that form control word bits [21:16], and release 1.1's multiplexer in front of
# each (eco/length_field/rewire.tcl)
source eco/length_field/rewire.tcl
set registers {}
foreach load $cone_loads {
  lassign $load name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "length_field: register $name is not in the layout" }
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "length_field: $name/$pin has no net" }
  lappend registers $inst
}
if {[llength $registers] != 6 || [llength $mux_rewire] != 6} {
  error "length_field: [llength $registers] changed registers and [llength $mux_rewire] multiplexers, where 6 must be"
}

proc is_gate {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  expr {![$master isBlock] && ![string match *__df* $name] && ![string match *__sdf* $name] \
    && ![string match *__dl* $name] && ![string match *__conb* $name]}
}

# Each multiplexer must be the cell named, drive its register's D pin alone, and have the
# register's own Q on its hold pin, directly or through buffers. Its load pins must be the other
# product's pair. An a2bb2o loads through A1_N and A2_N, so rewire.tcl gives it inverted sources.
set products {
  sky130_fd_sc_hd__a22o_1 {{A1 A2} {B1 B2}}
  sky130_fd_sc_hd__a22o_2 {{A1 A2} {B1 B2}}
  sky130_fd_sc_hd__a22o_4 {{A1 A2} {B1 B2}}
  sky130_fd_sc_hd__a2bb2o_1 {{A1_N A2_N} {B1 B2}}
  sky130_fd_sc_hd__a2bb2o_2 {{A1_N A2_N} {B1 B2}}
  sky130_fd_sc_hd__a2bb2o_4 {{A1_N A2_N} {B1 B2}}
}
set muxes {}
foreach entry $mux_rewire {
  lassign $entry name master hold pins
  set register [$block findInst $name]
  if {$register eq "NULL" || [lsearch $registers $register] < 0} { error "length_field: $name is not a changed register" }
  set d_net [[$register findITerm D] getNet]
  set driver [output_term_of $d_net]
  if {$driver eq ""} { error "length_field: nothing drives $name/D" }
  set mux [$driver getInst]
  if {[[$mux getMaster] getName] ne $master} {
    error "length_field: $name/D is driven by [[$mux getMaster] getName] [$mux getName], where $master must be"
  }
  if {[llength [$d_net getITerms]] != 2} { error "length_field: [$mux getName] drives more than $name/D" }
  if {![dict exists $products $master]} { error "length_field: $master is not a multiplexer that the stage can rewire" }

  set q_net [[$register findITerm Q] getNet]
  set net [[$mux findITerm $hold] getNet]
  set buffers {}
  while {$net ne $q_net} {
    set hold_driver [output_term_of $net]
    if {$hold_driver eq "" || ![regexp {__(clk)?buf_[0-9]+$} [[[$hold_driver getInst] getMaster] getName]]} {
      error "length_field: [$mux getName]/$hold is not $name/Q"
    }
    lappend buffers [[$hold_driver getInst] getName]
    set net [[[$hold_driver getInst] findITerm A] getNet]
  }

  set load_pins [lsort [lmap connection $pins { lindex $connection 0 }]]
  set hold_pair [lsearch -inline [dict get $products $master] *$hold*]
  set load_pair [lsearch -inline -not [dict get $products $master] *$hold*]
  if {[lsearch -exact $hold_pair $hold] < 0 || [string match *_N $hold] || $load_pins ne [lsort $load_pair]} {
    error "length_field: [$mux getName] holds on $hold and loads on $load_pins, where the load pins must be $load_pair"
  }
  lappend muxes [list $mux $pins]
  puts "length_field: $name keeps [$mux getName] $master, hold on $hold[expr {[llength $buffers] ? " through [join $buffers {, }]" : ""}]"
}

# SOURCES
# A net that feeds the new gates, by the pin that drives it in both netlists
proc source_net {kind args} {
  global block
  switch $kind {
    pin {
      lassign $args name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "length_field: $name is not in the layout" }
      set term [$inst findITerm $pin]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "length_field: $name/$pin has no net" }
      return [$term getNet]
    }
    port {
      set port [$block findBTerm [lindex $args 0]]
      if {$port eq "NULL"} { error "length_field: port [lindex $args 0] is not in the layout" }
      return [$port getNet]
    }
  }
  error "length_field: unknown source $kind"
}

# The gates to build: the reference cone without the gates left out, and the extra gates
set built_gates {}
set gate_outputs [dict create]
foreach gate [concat $cone_gates $extra_gates] {
  lassign $gate name master connections
  if {[lsearch $cone_left_out $name] >= 0} continue
  foreach connection $connections {
    if {[lindex $connection 1] eq "cone" && [lsearch {X Y} [lindex $connection 0]] >= 0} {
      dict set gate_outputs $name [lindex $connection 2]
    }
  }
  lappend built_gates $gate
}
foreach name $cone_left_out {
  if {[lsearch -index 0 $cone_gates $name] < 0} { error "length_field: $name is not in the reference cone" }
}
proc gate_net {name} {
  global gate_outputs
  if {![dict exists $gate_outputs $name]} { error "length_field: $name is not a gate that the stage builds" }
  dict get $gate_outputs $name
}

set source_nets {}
foreach gate $built_gates {
  lassign $gate name master connections
  foreach connection $connections {
    lassign $connection pin kind
    if {$kind ne "cone" && $kind ne "gate"} {
      set net [source_net $kind {*}[lrange $connection 2 end]]
      if {[lsearch $source_nets $net] < 0} { lappend source_nets $net }
    }
  }
}
# The nets that the multiplexers' load pins leave, and the register pins that they join
set left_nets {}
foreach entry $muxes {
  lassign $entry mux pins
  foreach connection $pins {
    lassign $connection pin kind
    set net [[$mux findITerm $pin] getNet]
    if {$net eq "NULL"} { error "length_field: [$mux getName]/$pin has no net" }
    if {[lsearch $left_nets $net] < 0} { lappend left_nets $net }
    if {$kind eq "pin"} {
      set net [source_net pin {*}[lrange $connection 2 end]]
      if {[lsearch $source_nets $net] < 0} { lappend source_nets $net }
    }
  }
}

# TIMING BEFORE
# Release 1.1's endpoints behind every source net and every net that a multiplexer leaves, on its
# own extracted wires
foreach corner $corners {
  read_spef -corner $corner $start_dir/amux_$corner.spef
}
set endpoints {}
foreach net [concat $source_nets $left_nets] {
  foreach pin [get_fanout -from [sta_net $net] -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {[lsearch -exact $endpoints $name] < 0} { lappend endpoints $name }
  }
}
foreach load $cone_loads {
  lassign $load name pin
  if {[lsearch -exact $endpoints $name/$pin] < 0} { lappend endpoints $name/$pin }
}
set endpoints [lsort $endpoints]
proc endpoint_slacks {endpoints} {
  set slacks [dict create]
  foreach name $endpoints {
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    if {$pin eq ""} { set pin [get_ports $pattern] }
    dict set slacks $name [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $slacks
}
set slacks_before [endpoint_slacks $endpoints]
puts "length_field: [llength $source_nets] source nets, [llength $left_nets] nets left by the multiplexers, [llength $endpoints] endpoints behind them"

# NETLIST CHANGE
# The router keeps to the layers of the other stages. The capacity that global routing held back
# for detailed routing is given free, since every other net is routed already. Where it was held,
# the new nets overflowed 38 gcell edges that had free tracks, and the router moved 190 other
# nets out of their way.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer 0.0
}
global_route -start_incremental

set touched_nets [concat $source_nets $left_nets]
set removed_gates {}

# The new gates; their output nets are new.
set cone_nets [dict create]
set new_gates {}
set index 0
proc cone_net {name} {
  global cone_nets block
  if {![dict exists $cone_nets $name]} {
    set net [odb::dbNet_create $block length_field_net_[dict size $cone_nets]]
    $net setSigType SIGNAL
    dict set cone_nets $name $net
  }
  dict get $cone_nets $name
}
foreach gate $built_gates {
  lassign $gate name master connections
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} { error "length_field: no cell $master" }
  set inst [odb::dbInst_create $block $master_object length_field_$index]
  lappend new_gates $inst
  foreach connection $connections {
    lassign $connection pin kind
    switch $kind {
      cone { set net [cone_net [lindex $connection 2]] }
      gate { set net [cone_net [gate_net [lindex $connection 2]]] }
      default { set net [source_net $kind {*}[lrange $connection 2 end]] }
    }
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "length_field: $master has no pin $pin" }
    $term connect $net
    if {[lsearch $touched_nets $net] < 0} { lappend touched_nets $net }
  }
  incr index
}

# The multiplexers' load pins join the new function.
set rewired_pins {}
foreach entry $muxes {
  lassign $entry mux pins
  foreach connection $pins {
    lassign $connection pin kind
    if {$kind eq "gate"} {
      set net [cone_net [gate_net [lindex $connection 2]]]
    } else {
      set net [source_net $kind {*}[lrange $connection 2 end]]
    }
    set term [$mux findITerm $pin]
    $term disconnect
    $term connect $net
    lappend rewired_pins $term
    if {[lsearch $touched_nets $net] < 0} { lappend touched_nets $net }
  }
}
foreach name [dict keys $cone_nets] {
  if {[llength [[dict get $cone_nets $name] getITerms]] < 2} { error "length_field: new net $name has no load" }
}
puts "length_field: [llength $new_gates] gates in, [dict size $cone_nets] new nets"

# DEAD LOGIC
# A net that a multiplexer left with no load loses its wire, which ends on the multiplexer's pin.
# Its driver, and every gate whose loads are all dead, stays in place with its wires: the ends of
# the chains that carried template store read data [21:16]. A chain that also feeds the register
# read path keeps its load there and is not dead. Each load pin leaves at most one dead net.
set dead_gates {}
set dead_nets {}
set frontier {}
foreach net $left_nets {
  set loads 0
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} { incr loads }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    lappend dead_nets $net
    lappend frontier $net
  }
}
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set driver [output_term_of $net]
  if {$driver eq "" || ![is_gate [$driver getInst]] || [lsearch $dead_gates [$driver getInst]] >= 0} continue
  set dead 1
  foreach term [$net getITerms] {
    if {![$term isOutputSignal] && [lsearch $dead_gates [$term getInst]] < 0} { set dead 0 }
  }
  if {!$dead} continue
  set inst [$driver getInst]
  lappend dead_gates $inst
  foreach term [signal_terms $inst] {
    if {![$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend frontier [$term getNet] }
  }
}
set load_count [llength $rewired_pins]
if {[llength $dead_nets] == 0 || [llength $dead_nets] > $load_count || [llength $dead_gates] < [llength $dead_nets]
    || [llength $dead_gates] > 48} {
  error "length_field: [llength $dead_nets] nets without a load and [llength $dead_gates] dead gates, where 1 to $load_count and 1 to 48 must be"
}
foreach net $dead_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set kept {}
foreach net $touched_nets {
  if {[lsearch $dead_nets $net] < 0} { lappend kept $net }
}
set touched_nets $kept
puts "length_field: [llength $dead_nets] nets left without a load lose their wires; [llength $dead_gates] dead gates stay in place"
foreach inst $dead_gates { puts "length_field:   dead [$inst getName] [[$inst getMaster] getName]" }
set dead_gate_names [lmap inst $dead_gates { $inst getName }]
set dead_net_names [lmap net $dead_nets { $net getName }]

# PLACEMENT
# Each new gate goes into free sites beside the pins that it joins, in order from the sources, so
# that a gate fed by new gates sits beside them. No other cell moves. Free sites are fill, and the
# sites that a new gate leaves when repair places it again. A gate keeps four sites of fill from
# any other cell, because the router moved the wires into the pins of abutting cells: in the
# first trial 102 nets of cells next to a new gate were routed again. A freed site of exactly the
# gate's width is taken as it is.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin [expr {4 * $site_width}]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list $row [$box xMin] [$box xMax]]
}
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend row_cells $y [list [$box xMin] [$box xMax] $inst]
  }
}
foreach y [dict keys $row_cells] {
  dict set row_cells $y [lsort -integer -index 0 [dict get $row_cells $y]]
}

proc is_free {inst} {
  expr {$inst eq "freed" || [lsearch $::fill_masters [[$inst getMaster] getName]] >= 0}
}

# A gate goes to the median of its placed pins: the pins that drive its inputs and the placed
# cells that it drives, here the registers and the reused multiplexers. With an even count the
# drivers' median counts once more, so that a gate between one driver and one load sits by the
# driver and its own output, which repair can size, takes the long wire. The AND of base_pipe[2]
# and the length range then sits with the six multiplexers, and gates of UDP length bits with the
# registers.
proc pin_centre {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc joined_places {inst} {
  set xs {}
  set ys {}
  set driver_xs {}
  set driver_ys {}
  foreach term [signal_terms $inst] {
    set net [$term getNet]
    if {[$term isOutputSignal] || $net eq "NULL"} continue
    set driver [output_term_of $net]
    if {$driver eq "" || [[$driver getInst] getPlacementStatus] eq "NONE"} continue
    lassign [pin_centre $driver] x y
    lappend driver_xs $x
    lappend driver_ys $y
  }
  set xs $driver_xs
  set ys $driver_ys
  foreach other [[[output_term $inst] getNet] getITerms] {
    set peer [$other getInst]
    if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
    lassign [pin_centre $other] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { error "length_field: [$inst getName] joins no placed pin" }
  if {[llength $xs] % 2 == 0 && [llength $driver_xs]} {
    lappend xs [median $driver_xs]
    lappend ys [median $driver_ys]
  }
  list [median $xs] [median $ys]
}

# The median puts a gate with most of its pins and leaves one long wire, where the mean left
# three wires of 100 um to a gate between the two groups.
proc median {values} {
  set values [lsort -integer $values]
  set count [llength $values]
  if {$count % 2} { return [lindex $values [expr {$count / 2}]] }
  expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2}
}

# Best window for a gate of width dbu: {cost y x covered}, where covered lists the row entries
# under it
proc free_window {target_x target_y width reach} {
  global rows row_cells row_height site_width margin
  set best ""
  dict for {y entry} $rows {
    if {abs($y + $row_height / 2 - $target_y) > $reach || ![dict exists $row_cells $y]} continue
    lassign $entry row row_start row_end
    set runs {}
    set run {}
    foreach cell [dict get $row_cells $y] {
      lassign $cell start end inst
      if {[is_free $inst] && ([llength $run] == 0 || [lindex $run end 1] == $start)} {
        lappend run $cell
        continue
      }
      if {[llength $run]} { lappend runs $run }
      set run [expr {[is_free $inst] ? [list $cell] : {}}]
    }
    if {[llength $run]} { lappend runs $run }
    foreach run $runs {
      set start [lindex $run 0 0]
      set end [lindex $run end 1]
      if {[llength $run] == 1 && [lindex $run 0 2] eq "freed" && $end - $start == $width} {
        set low $start
        set high $start
      } else {
        set low [expr {$start == $row_start ? $start : $start + $margin}]
        set high [expr {($end == $row_end ? $end : $end - $margin) - $width}]
      }
      if {$high < $low} continue
      set x [expr {$target_x - $width / 2}]
      set x [expr {min(max($x, $low), $high)}]
      set x [expr {$row_start + (($x - $row_start) / $site_width) * $site_width}]
      if {$x < $low} { incr x $site_width }
      if {$x > $high} continue
      set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set covered {}
        foreach cell $run {
          if {[lindex $cell 1] > $x && [lindex $cell 0] < $x + $width} { lappend covered $cell }
        }
        set best [list $cost $y $x $covered]
      }
    }
  }
  return $best
}

# Puts a gate into the best free window near a point, taking out the fill under it
set removed_fill {}
set placed {}
proc place_gate {inst target_x target_y} {
  global rows row_cells dbu removed_fill placed
  set width [[$inst getMaster] getWidth]
  set window ""
  foreach reach {20 60 200} {
    set window [free_window $target_x $target_y $width [expr {$reach * $dbu}]]
    if {$window ne ""} break
  }
  if {$window eq ""} { error "length_field: no free sites for [$inst getName] near its pins" }
  lassign $window cost y x covered
  lassign [dict get $rows $y] row
  foreach cell $covered {
    set cells [dict get $row_cells $y]
    set at [lsearch -exact $cells $cell]
    dict set row_cells $y [lreplace $cells $at $at]
    set fill [lindex $cell 2]
    if {$fill ne "freed"} {
      lappend removed_fill [$fill getName]
      odb::dbInst_destroy $fill
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set cells [dict get $row_cells $y]
  lappend cells [list $x [expr {$x + $width}] $inst]
  dict set row_cells $y [lsort -integer -index 0 $cells]
  lappend placed [list [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [format %.1f [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($dbu)}]]]
}

# A gate that is placed again leaves its sites free.
proc free_gate {inst} {
  global row_cells
  set y [[$inst getBBox] yMin]
  if {![dict exists $row_cells $y]} return
  set cells [dict get $row_cells $y]
  set at [lsearch -exact -index 2 $cells $inst]
  if {$at < 0} return
  lassign [lindex $cells $at] x0 x1
  dict set row_cells $y [lreplace $cells $at $at [list $x0 $x1 freed]]
}

set pending $new_gates
while {[llength $pending]} {
  set ready {}
  foreach inst $pending {
    set waiting 0
    foreach term [signal_terms $inst] {
      if {[$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal] && [lsearch $pending [$other getInst]] >= 0} { set waiting 1 }
      }
    }
    if {!$waiting} { lappend ready $inst }
  }
  if {![llength $ready]} { error "length_field: the new gates form a loop" }
  foreach inst $ready {
    place_gate $inst {*}[joined_places $inst]
  }
  set waiting {}
  foreach inst $pending {
    if {[lsearch $ready $inst] < 0} { lappend waiting $inst }
  }
  set pending $waiting
}

# REPAIR OF THE NEW NETS
# The reference netlist's gates are of the smallest sizes, and the change spans 420 um from the
# UDP length registers to control_high. Only the touched nets are repaired, in rounds on
# placement estimates. A new gate that drives a net over its slew or load limit takes the next
# size and is placed again, and a register that does gets a buffer beside it for the new gates
# alone. The resizer's own repair, held to these nets, added 66 buffers in the first trial.
# Other nets keep release 1.1's extracted wires, and the timer estimates the touched ones.
# This extraction reads long wires up to 27% lighter than sign-off's (runs/extraction.rst), so
# the touched nets are held to 75% of the data-path transition limit of constraints/func.sdc
# (0.5 ns), the share at which release 2.0's slew ECO lists a driver on the same extraction.
use_rc max
set_max_transition -data_path [expr {0.75 * 0.5}] [get_clocks clk_core]

proc touched_misses {file} {
  global block touched_nets
  report_check_types -max_slew -max_capacitance -violators > $file
  set misses {}
  set report [open $file]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name pin]} continue
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL"} continue
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    if {[lsearch $touched_nets $net] >= 0 && [lsearch $misses $net] < 0} { lappend misses $net }
  }
  close $report
  return $misses
}

proc next_size {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base size]} { return "" }
  foreach bigger {1 2 4 8 12 16} {
    if {$bigger > $size && [[ord::get_db] findMaster ${base}_$bigger] ne "NULL"} { return ${base}_$bigger }
  }
  return ""
}

set sized 0
set buffered 0

proc add_buffer {loads x y} {
  global block new_gates touched_nets buffered dbu
  set name length_field_buffer_$buffered
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net]]
  lappend new_gates $buffer
  lappend touched_nets [[output_term $buffer] getNet]
  place_gate $buffer $x $y
  incr buffered
}

# A round mends each touched net over a limit. A new gate takes one size up to size 4, and a new
# buffer every size up to 16. A gate at size 4, or a register, gets a buffer beside it for the
# loads that the change gave it.
proc repair_touched {stage} {
  global block new_gates report_dir sized buffered rewired_pins
  set changed 0
  for {set round 0} {$round < 4} {incr round} {
    set misses [touched_misses $report_dir/length_field.limits_${stage}_$round.txt]
    puts "length_field: $stage repair round $round, [llength $misses] touched nets over a limit"
    if {![llength $misses]} break
    foreach net $misses {
      set driver [output_term_of $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set new [expr {[lsearch $new_gates $inst] >= 0}]
      set bigger [next_size $master]
      if {$new && $bigger ne "" && ([string match *__buf_* $master] || ![regexp {_([0-9]+)$} $bigger -> next] || $next <= 4)} {
        lassign [lrange [$inst getLocation] 0 1] x y
        free_gate $inst
        replace_cell [$inst getName] $bigger
        place_gate $inst $x $y
        incr sized
        incr changed
        continue
      }
      set loads {}
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        if {$new || [lsearch $new_gates [$term getInst]] >= 0 || [lsearch $rewired_pins $term] >= 0} {
          lappend loads [sta_pin $term]
        }
      }
      if {![llength $loads]} continue
      if {$new && [string match *__buf_* $master]} {
        puts "length_field: [$inst getName] cannot drive [$net getName]"
        continue
      }
      set box [$driver getBBox]
      add_buffer $loads [$box xMin] [$box yMin]
      incr changed
    }
  }
  return $changed
}

repair_touched placement
puts "length_field: repair on placement sized $sized new gates and added $buffered buffers"

foreach entry $placed {
  lassign $entry name master x y distance
  puts [format "length_field:   in %-18s %-26s at %9.3f %9.3f, %5.1f um from its pins" $name $master $x $y $distance]
}
puts "length_field: [llength $removed_fill] fill cells taken out: [join $removed_fill { }]"
global_connect
check_placement -verbose

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again. Global routing takes
# the overflow that they leave, because ripping up the nets around it moved 30 more nets in
# the first trials. In detailed routing every other net gives way last: with the default order
# 134 nets beside the new gates were routed again, mostly for a via or a jog.
global_route -end_incremental -allow_congestion -congestion_iterations 0
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch $touched_nets $net] >= 0} continue
  lappend held_nets [$net getName]
}
route_around $held_nets $report_dir/length_field.drc.rpt met1 met4

# REPAIR ON EXTRACTED WIRES
# Placement estimates lead wires round closed layers, so the touched nets are judged again on
# their routed wires at the maximum RC, and what repair changes is routed again.
set rules_max $rc_rules_dir/rules.openrcx.sky130A.max.calibre
for {set pass 0} {$pass < 2} {incr pass} {
  extract_parasitics -ext_model_file $rules_max -for_timing
  global_route -start_incremental
  set changed [repair_touched extraction_$pass]
  global_route -end_incremental -allow_congestion -congestion_iterations 0
  if {!$changed} break
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch $touched_nets $net] >= 0} continue
    lappend held_nets [$net getName]
  }
  route_around $held_nets $report_dir/length_field.drc.rpt met1 met4
}
puts "length_field: repair in all sized $sized new gates and added $buffered buffers"
puts "length_field: wiring faults [check_wiring]"

# FILL
filler_placement $fill_masters
global_connect
check_placement -verbose
write_db $build_dir/length_field.odb

# CHANGE
# Fill is counted apart from the logic.
set added 0
set fill_added 0
set moved {}
set resized {}
set names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set names $name 1
  set fill [expr {[lsearch $fill_masters $master] >= 0}]
  if {![dict exists $start_places $name]} {
    if {$fill} { incr fill_added } else { incr added }
    continue
  }
  lassign [dict get $start_places $name] start_master x y orient
  if {$fill || [lsearch $fill_masters $start_master] >= 0} continue
  lassign [$inst getLocation] at_x at_y
  if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} { lappend moved $name }
  if {$master ne $start_master} { lappend resized $name }
}
set removed 0
dict for {name entry} $start_places {
  if {![dict exists $names $name] && [lsearch $fill_masters [lindex $entry 0]] < 0} { incr removed }
}
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_signature $net]} { lappend rerouted $name }
}
puts "length_field: cells added $added, removed $removed, resized [llength $resized], moved [llength $moved]"
puts "length_field: fill cells added $fill_added, taken out [llength $removed_fill]"
puts "length_field: nets rerouted [llength $rerouted], of them touched [llength $touched_nets]"
foreach name $rerouted { puts "length_field:   rerouted $name" }
if {[llength $moved]} { error "length_field: cells moved: [join $moved { }]" }

# For the final stage and the record
set change_file [open $report_dir/length_field.change.tcl w]
puts $change_file "set removed_gates [list $removed_gates]"
puts $change_file "set dead_gates [list $dead_gate_names]"
puts $change_file "set dead_nets [list $dead_net_names]"
puts $change_file "set rewired_pins [list [lmap term $rewired_pins { list [[$term getInst] getName] [[$term getMTerm] getName] }]]"
puts $change_file "set removed_fill [list $removed_fill]"
puts $change_file "set new_gates [list [lmap inst $new_gates { $inst getName }]]"
puts $change_file "set touched_nets [list [lmap net $touched_nets { $net getName }]]"
puts $change_file "set rerouted [list $rerouted]"
puts $change_file "set slacks_before [list $slacks_before]"
close $change_file
