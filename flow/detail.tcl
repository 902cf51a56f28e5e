source flow/setup.tcl
read_db $build_dir/route_global.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
use_rc max
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc $report_dir/detail.drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# FILL
filler_placement $fill_masters
global_connect
check_placement -verbose

# REPORTS
set report $report_dir/detail
report_route_violations $report.check.rpt
check_antennas -report_file $report.antenna.txt
report_design_area > $report.area.txt

# OUTPUT
write_db $build_dir/route.odb
