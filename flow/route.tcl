source flow/setup.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
use_rc max
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# GLOBAL ROUTE
# Signals stay on met1 to met4; met5 holds the supply straps alone. The lower layers lose most
# capacity to the rails and pin access.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -congestion_report_file $report_dir/route.congestion.rpt -allow_congestion

# REPAIR
estimate_parasitics -global_routing
repair_limits
repair_timing -setup
use_rc min
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.05
use_rc max
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
# The SRAM LEF copy carries gate areas on its inputs, so the nets into the macros are judged too.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
set report $report_dir/route
report_design_area > $report.area.txt
report_worst_slack -max -digits 3 > $report.wns.txt
report_worst_slack -min -digits 3 >> $report.wns.txt
report_tns -digits 3 >> $report.wns.txt
report_checks -path_delay max -format end -group_path_count 1 -scenes $slow_corner -digits 3 > $report.groups.txt
report_checks -path_delay min -format end -group_path_count 1 -scenes $fast_corner -digits 3 >> $report.groups.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.txt

# OUTPUT
write_db $build_dir/route_global.odb
