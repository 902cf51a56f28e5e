source flow/setup.tcl
# FINAL_SOURCE names the stage whose database is final: the routed repair, unless a grade adds the
# slew ECO after it.
read_db $build_dir/[expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "eco"}].odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# CELLS MOVED BY A SITE
# MOVED_CELLS lists cells and a move in sites, {name sites ...}, for a pin whose way in the
# sign-off's routing check flags where the router's own check passes. The cell moves, the row is
# legalized and filled again, and the nets of its pins are routed anew.
if {[info exists ::env(MOVED_CELLS)] && $::env(MOVED_CELLS) ne ""} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  remove_fillers
  global_route -start_incremental
  foreach {name sites} $::env(MOVED_CELLS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "final: no cell $name to move" }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $sites * $site_width}] $y
  }
  detailed_placement
  foreach {name sites} $::env(MOVED_CELLS) {
    set inst [$block findInst $name]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      $net clearGuides
      $term disconnect
      $term connect $net
    }
    puts "final: $name moved to [$inst getLocation]"
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
}

# LAYOUT
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/amux.odb
write_def $final_dir/amux.def
write_verilog $final_dir/amux.v
write_verilog -include_pwr_gnd -remove_cells [list $tap_master {*}$fill_masters] $final_dir/amux_pg.v
write_abstract_lef -bloat_occupied_layers $final_dir/amux.lef
write_sdc $final_dir/amux.sdc

# SCAN CHAIN LIST
# Repair may have put buffers, delay cells and inverter pairs into a chain, so the trace from
# each Q to the next SCD passes through every cell with one input.
proc next_scan_flop {net depth} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal] && [[$term getMTerm] getName] eq "SCD"} {
      return [$term getInst]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
    }
    if {$inputs != 1} continue
    set out "NULL"
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} { set out [$pin getNet] }
    }
    if {$out eq "NULL"} continue
    set found [next_scan_flop $out [expr {$depth - 1}]]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

set block [ord::get_db_block]
set chain_file [open $final_dir/scan_chains.txt w]
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set flops {}
  set flop [next_scan_flop [$port getNet] 64]
  while {$flop ne "" && [llength $flops] < 100000} {
    lappend flops $flop
    set flop [next_scan_flop [[$flop findITerm Q] getNet] 64]
  }
  set clock [get_name [get_property [get_pins [string map {[ \\[ ] \\]} [[lindex $flops 0] getName]]/CLK] clocks]]
  puts $chain_file "$chain $clock [llength $flops]"
}
close $chain_file

# PARASITICS OF EACH CORNER
foreach {corner rc} $corner_rc {
  write_extracted_spef $rc $final_dir/amux.def $final_dir/amux_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $final_dir/amux_$corner.spef
}

# REPORTS
set report $report_dir/final
report_design_area > $report.area.txt
report_worst_slack -max -digits 3 > $report.wns.txt
report_worst_slack -min -digits 3 >> $report.wns.txt
report_tns -digits 3 >> $report.wns.txt
report_checks -path_delay max -format end -group_path_count 1 -scenes $slow_corner -digits 3 > $report.groups.txt
report_checks -path_delay min -format end -group_path_count 1 -scenes $fast_corner -digits 3 >> $report.groups.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.txt
