source flow/setup.tcl
read_db $build_dir/length_field.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $report_dir/length_field.change.tcl
set final_dir $build_dir/final
file mkdir $final_dir

proc extract_corners {} {
  global corner_rc corners rc_rules_dir final_dir
  foreach {corner rc} $corner_rc {
    extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $final_dir/amux_$corner.spef
  }
  foreach corner $corners {
    read_spef -corner $corner $final_dir/amux_$corner.spef
  }
}

# Touched nets over a slew, load or fanout limit, read from the limit report
proc touched_misses {file} {
  global block touched_nets
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set misses {}
  set report [open $file]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name pin]} continue
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL"} continue
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set net [[$term getNet] getName]
    if {[lsearch -exact $touched_nets $net] >= 0 && [lsearch -exact $misses $net] < 0} { lappend misses $net }
  }
  close $report
  return $misses
}

# EXTRACTION
extract_corners

# TOUCHED NETS
# The change stage repaired them on its own extraction. This one, at every corner, is the one
# that the hand-off gets.
set misses [touched_misses $report_dir/length_field_final.limits.txt]
puts "length_field_final: [llength $misses] touched nets over a slew, load or fanout limit"

# TOUCHED PATHS
# Setup and hold of each endpoint behind the change, the worst over the corners, on release
# 1.1's SPEF and on this layout's
set slack_file [open $report_dir/length_field.slack.txt w]
set header [format "%-60s %9s %9s %9s %9s" endpoint setup_1.1 setup_1.2 hold_1.1 hold_1.2]
puts $slack_file $header
puts "length_field_final:   $header"
set worst_setup 1e9
set worst_hold 1e9
dict for {name before} $slacks_before {
  set pattern [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $pattern]
  if {$pin eq ""} { set pin [get_ports $pattern] }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  set row [format "%-60s %9.3f %9.3f %9.3f %9.3f" $name [lindex $before 0] $setup [lindex $before 1] $hold]
  puts $slack_file $row
  puts "length_field_final:   $row"
}
close $slack_file
puts [format "length_field_final: %d endpoints behind the change, worst setup %.3f ns, worst hold %.3f ns" \
  [dict size $slacks_before] $worst_setup $worst_hold]

# LAYOUT
write_db $final_dir/amux.odb
write_def $final_dir/amux.def
write_verilog $final_dir/amux.v
write_verilog -include_pwr_gnd -remove_cells [list $tap_master {*}$fill_masters] $final_dir/amux_pg.v
write_abstract_lef -bloat_occupied_layers $final_dir/amux.lef
write_sdc $final_dir/amux.sdc

# The change joins no scan pin, so release 1.1's chains stand.
file copy -force $::env(LENGTH_FIELD_START)/scan_chains.txt $final_dir/scan_chains.txt

# REPORTS
set report $report_dir/final
report_design_area > $report.area.txt
report_worst_slack -max -digits 3 > $report.wns.txt
report_worst_slack -min -digits 3 >> $report.wns.txt
report_tns -digits 3 >> $report.wns.txt
report_checks -path_delay max -format end -group_path_count 1 -scenes $slow_corner -digits 3 > $report.groups.txt
report_checks -path_delay min -format end -group_path_count 1 -scenes $fast_corner -digits 3 >> $report.groups.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.txt
