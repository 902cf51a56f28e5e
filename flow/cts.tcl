source flow/setup.tcl
read_db $build_dir/place.odb
read_constraints
use_rc max
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# SCHEDULE
# Mean register latency at the slow corner for each domain, and the SRAM clock pins' offset
# from the clk_core mean.
set insertion_targets {clk_core 3.5 clk_cell 3.0 clk_pkt 3.0 clk_ring 3.0}
set macro_offset -0.5
set latency_tolerance 0.1

# LATENCY
# Latencies are read at the slow corner without the OCV derates, as the project's checks read them.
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

proc sta_pin {term} {
  get_pins [string map {[ \\[ ] \\]} [[$term getInst] getName]/[[$term getMTerm] getName]]
}

proc pin_arrival {term} {
  get_property [sta_pin $term] arrival_max_rise
}

proc term_xy {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM CLOCK PINS
# The tree builder puts the macros on the registers' tree with no regard to their offset, so
# their clock pins leave the net now and get their own drivers once the trees stand.
set macro_terms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach name {clk0 clk1} {
    set term [$inst findITerm $name]
    if {[[$term getNet] getName] ne "clk_core"} {
      error "[$inst getName]/$name is not on clk_core"
    }
    $term disconnect
    lappend macro_terms $term
  }
}

# CLOCK TREES
# The skew bound is half the 0.6 ns target within a domain, which leaves the rest to routing
# and the other corners.
build_clock_trees sky130_fd_sc_hd__clkbuf_16 $clock_buffers 0.3
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

# ROOT PADDING
# A tree that arrives early is delayed at its root, next to the clock port, which moves every
# register of the domain alike. A tree that arrives late cannot be helped here.
set pad_cells {}
dict for {clock target} $insertion_targets {
  set port [$block findBTerm $clock]
  lassign [term_xy [lindex [$port getBPins] 0]] port_x port_y
  set location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}]]
  set mean [register_mean $clock]
  puts [format "cts: %s tree mean latency %.3f ns, target %.2f ns" $clock $mean $target]
  while {$target - $mean > $latency_tolerance} {
    set cell [expr {$target - $mean > 0.9 ? "sky130_fd_sc_hd__dlygate4sd3_1" : "sky130_fd_sc_hd__clkbuf_2"}]
    lappend pad_cells [insert_buffer -buffer_cell $cell -net $clock -location $location \
      -buffer_name ${clock}_pad -net_name ${clock}_pad]
    estimate_parasitics -placement
    set mean [register_mean $clock]
  }
  dict set achieved $clock $mean
  puts [format "cts: %s mean latency %.3f ns after padding" $clock $mean]
}

# SRAM CLOCK DRIVERS
# Each SRAM clock pin gets a clkbuf_8 beside a buffer of the clk_core tree that arrives early
# enough, then delay cells at the pin until it is within tolerance of plan. The tree buffer is
# sought close to the pin first, so that the new wire stays short and its edge sharp.
set macro_target [expr {[dict get $achieved clk_core] + $macro_offset}]
set tree_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_.*_clk_core$} [$inst getName]]} continue
  set out [$inst findITerm X]
  lappend tree_buffers [list $out {*}[term_xy $out] [pin_arrival $out]]
}
set driver_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set wire_delay 0.0006
set macro_cells {}
set index 0
foreach term $macro_terms {
  lassign [term_xy $term] pin_x pin_y
  set slack_needed 0.45
  while 1 {
    set best ""
    foreach radius {250 500 1000 1e9} {
      set best_arrival -1
      foreach entry $tree_buffers {
        lassign $entry out x y arrival
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance > $radius} continue
        if {$arrival + $slack_needed + $wire_delay * $distance > $macro_target} continue
        if {$arrival > $best_arrival} {
          set best $entry
          set best_arrival $arrival
        }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} {
      error "cts: no tree buffer arrives early enough for [[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    lassign $best out x y
    set driver [odb::dbInst_create $block $driver_master macro_clock_driver_$index]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect [$out getNet]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$driver findITerm X] connect $net
    $term connect $net
    estimate_parasitics -placement
    set arrival [pin_arrival $term]
    if {$arrival <= $macro_target + $latency_tolerance} break
    $term disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set slack_needed [expr {$slack_needed + ($arrival - $macro_target)}]
  }
  lappend macro_cells [$driver getName]
  set pin [sta_pin $term]
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  while {$macro_target - $arrival > $latency_tolerance} {
    lappend macro_cells [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins $pin \
      -location $location -buffer_name macro_clock_pad_$index -net_name macro_clock_pad_$index]
    estimate_parasitics -placement
    set arrival [pin_arrival $term]
  }
  puts [format "cts: %s latency %.3f ns, plan %.3f ns" [get_full_name $pin] $arrival $macro_target]
  incr index
}
detailed_placement
set_dont_touch [get_cells [concat $pad_cells $macro_cells]]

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
