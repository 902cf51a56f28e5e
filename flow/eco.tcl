source flow/setup.tcl
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
use_rc max
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1

# REPAIR ON EXTRACTED WIRES
# Detours around the congested bands leave long nets whose slew only shows once the wires are
# extracted. Repair runs on the maximum RC, and each round is routed and extracted again.
set rules_max $rc_rules_dir/rules.openrcx.sky130A.max.calibre
repair_routed $rules_max 4 0.0 0.05 met1 met4

# FILL
# Repair moved cells, so the gaps are filled again.
remove_fillers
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
