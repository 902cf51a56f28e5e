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
# Routing detours in the congested lanes make a few gated branches of clk_core late, behind
# clock buffers too small for their wires, and stretch the long feeds of some SRAM clock pins.
# On extracted wires at the slow corner, the buffers on the latest register's clock path are
# sized up until the register latencies lie within the skew bound, and the delay cells at each
# SRAM clock pin are added or taken out until the pin is back on its scheduled offset.
set skew_bound 0.5
set macro_offset -0.5
set offset_tolerance 0.1
set clock_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc term_xy {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sta_pin {term} {
  get_pins [string map {[ \\[ ] \\]} [[$term getInst] getName]/[[$term getMTerm] getName]]
}

proc core_latencies {} {
  set rows {}
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    lappend rows [list [get_property $pin arrival_max_rise] $inst]
  }
  lsort -real -index 0 $rows
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

set macro_clock_cells [get_cells -quiet {macro_clock_* clk_*_pad*}]
if {[llength $macro_clock_cells]} { unset_dont_touch $macro_clock_cells }
remove_fillers
global_route -start_incremental
extract_parasitics -ext_model_file $rules_max -for_timing
unset_timing_derate
# Clock pin slew is held to 150 ps at the typical corner, about 220 ps here at the slow one,
# and every other pin of the trees to 0.5 ns. The driver of a slower net is sized up, and a long
# SRAM feed gets a repeater.
set register_slew 0.22
set tree_slew 0.45
set gate_sizes {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set resized {}
set split 0
for {set round 0} {$round < 4} {incr round} {
  set slow_nets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![regexp {__(clkbuf|clkinv|sdlclkp|sdf|df)} $master]} continue
    if {[regexp {__(clkbuf|clkinv)} $master] && ![regexp {^(clkbuf_|macro_clock)} [$inst getName]]} continue
    set input [$inst findITerm CLK]
    set limit $register_slew
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
      set limit $tree_slew
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    if {[get_property [sta_pin $input] slew_max] <= $limit} continue
    if {[lsearch $slow_nets [$input getNet]] < 0} { lappend slow_nets [$input getNet] }
  }
  if {![llength $slow_nets]} break
  foreach net $slow_nets {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set master [[$driver getMaster] getName]
    set grown 0
    foreach sizes [list $clock_sizes $gate_sizes] {
      set size [lsearch $sizes $master]
      if {$size >= 0 && $size < [llength $sizes] - 1 && ![$driver isDoNotTouch]} {
        replace_cell [$driver getName] [lindex $sizes [expr {$size + 1}]]
        lappend resized [$driver getName]
        set grown 1
      }
    }
    if {$grown} continue
    if {![string match macro_clock* [$driver getName]]} {
      # A leaf buffer at its largest size gets a twin on the same input for the far half of its
      # registers. Only leaves are split this way, so the new input wire stays short.
      set input [$driver findITerm A]
      if {$input eq "NULL" || ![regexp {__clkbuf_} $master]} continue
      set loads {}
      set leaf 1
      lassign [$driver getLocation] driver_x driver_y
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        if {[[$term getMTerm] getName] ne "CLK"} { set leaf 0 }
        lassign [term_xy $term] x y
        lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $term]
      }
      if {!$leaf || [llength $loads] < 2} continue
      set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
      set sum_x 0.0
      set sum_y 0.0
      foreach load $far {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      set twin [odb::dbInst_create $block [$driver getMaster] clock_twin_$split]
      $twin setLocation [expr {int($sum_x / [llength $far])}] [expr {int($sum_y / [llength $far])}]
      $twin setPlacementStatus PLACED
      [$twin findITerm A] connect [$input getNet]
      set twin_net [odb::dbNet_create $block clock_twin_net_$split]
      $twin_net setSigType CLOCK
      [$twin findITerm X] connect $twin_net
      foreach load $far {
        [lindex $load 3] disconnect
        [lindex $load 3] connect $twin_net
      }
      incr split
      continue
    }

    # An SRAM feed may take another stage, since its delay cells are trimmed below. The
    # repeater goes halfway to its loads.
    lassign [$driver getLocation] driver_x driver_y
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      lassign [term_xy $term] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [sta_pin $term]
    }
    set x [expr {($driver_x + $sum_x / [llength $pins]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / [llength $pins]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pins -location [list $x $y] \
      -buffer_name macro_clock_repeater -net_name macro_clock_repeater
    incr split
  }
}
puts "eco: [llength $resized] clock cells sized up and $split clock nets split or repeated for slew"

for {set round 0} {$round < 100} {incr round} {
  set rows [core_latencies]
  set spread [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]
  if {$spread <= $skew_bound} break

  # The smallest buffer on the latest path, the one nearest the register first.
  set best ""
  set best_size 99
  set inst [net_driver [[[lindex $rows end 1] findITerm CLK] getNet]]
  while {$inst ne ""} {
    set size [lsearch $clock_sizes [[$inst getMaster] getName]]
    if {$size >= 0 && $size < [llength $clock_sizes] - 1 && $size < $best_size && ![$inst isDoNotTouch]} {
      set best $inst
      set best_size $size
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set inst [net_driver [$input getNet]]
  }
  if {$best eq ""} break
  replace_cell [$best getName] [lindex $clock_sizes [expr {$best_size + 1}]]
  lappend resized [$best getName]
}
# Where no buffer on the latest path can grow, the earliest leaves are held back instead, each by
# a clkbuf_2 ahead of its driver.
set held 0
for {set round 0} {$round < 4} {incr round} {
  set rows [core_latencies]
  set floor [expr {[lindex $rows end 0] - $skew_bound}]
  set leaves {}
  foreach row $rows {
    if {[lindex $row 0] >= $floor} break
    set leaf [net_driver [[[lindex $row 1] findITerm CLK] getNet]]
    if {$leaf ne "" && [lsearch $leaves $leaf] < 0 && ![$leaf isDoNotTouch]} { lappend leaves $leaf }
  }
  if {![llength $leaves]} break
  foreach leaf $leaves {
    set input [$leaf findITerm A]
    if {$input eq "NULL"} { set input [$leaf findITerm CLK] }
    if {$input eq "NULL"} continue
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [sta_pin $input] \
      -buffer_name clock_hold_back -net_name clock_hold_back
    incr held
  }
}
puts "eco: $held clock leaves held back"

set rows [core_latencies]
set total 0.0
foreach row $rows { set total [expr {$total + [lindex $row 0]}] }
set core_mean [expr {$total / [llength $rows]}]
puts [format "eco: clk_core registers %.3f to %.3f ns, mean %.3f ns, %d buffers sized up" \
  [lindex $rows 0 0] [lindex $rows end 0] $core_mean [llength $resized]]

set macro_target [expr {$core_mean + $macro_offset}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend macros $inst }
}
set index 0
foreach inst $macros {
  foreach name {clk0 clk1} {
    set term [$inst findITerm $name]
    set pin [sta_pin $term]
    set latency [get_property $pin arrival_max_rise]
    while {$latency - $macro_target > $offset_tolerance} {
      set pad [net_driver [$term getNet]]
      if {![string match macro_clock_pad* [$pad getName]]} break
      unset_dont_touch [get_cells [$pad getName]]
      remove_buffers [get_cells [$pad getName]]
      set latency [get_property $pin arrival_max_rise]
    }
    while {$macro_target - $latency > $offset_tolerance} {
      set pad [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins $pin \
        -buffer_name macro_clock_trim_$index -net_name macro_clock_trim_$index]
      set_dont_touch $pad
      estimate_parasitics -placement
      extract_parasitics -ext_model_file $rules_max -for_timing
      set latency [get_property $pin arrival_max_rise]
    }
    puts [format "eco: %s/%s latency %.3f ns, plan %.3f ns" [$inst getName] $name $latency $macro_target]
    incr index
  }
}
set_dont_touch [get_cells {macro_clock_* clk_*_pad*}]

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

# The margins cover the difference between this extraction and sign-off's, which was 70 ps of
# setup on an SRAM read and a score of slew misses on long nets. Eight rounds are given because a
# round that also works on setup can be taken back whole, and the later rounds fix only a few nets.
repair_routed $rules_max 8 0.1 0.05 10 met1 met4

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
