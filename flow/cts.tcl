source flow/setup.tcl
read_db $build_dir/place.odb
read_sdc constraints/func.sdc
use_rc max
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1

# CLOCK TREES
# One tree for each clock port. The skew bound is half the 0.6 ns target within a domain,
# which leaves the rest to routing and the other corners.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers -max_skew 0.3

# Port budgets count from the mean arrival at the registers once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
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
repair_design -case_ports
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $report_dir/cts
report_design_area > $report.area.txt
report_clock_skew -digits 3 > $report.skew.txt
report_clock_latency -digits 3 > $report.latency.txt
report_worst_slack -max -digits 3 > $report.wns.txt
report_worst_slack -min -digits 3 >> $report.wns.txt
report_checks -path_delay max -format end -group_path_count 1 -scene $slow_corner -digits 3 > $report.groups.txt
report_checks -path_delay min -format end -group_path_count 1 -scene $fast_corner -digits 3 >> $report.groups.txt

# OUTPUT
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
