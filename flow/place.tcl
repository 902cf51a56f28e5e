source flow/setup.tcl
read_db $build_dir/pdn.odb
read_constraints
use_rc max
set_routing_layers -signal $signal_layers -clock $clock_layers

set_placement_padding -masters $padded_masters -left 1 -right 1

# FIRST PLACEMENT
# The design is placed before the chains are stitched, so that they follow the cells. The cells
# fill a sixth of the free area. A density of 0.65 packed the center band and both lanes, and
# global routing overflowed by 10,492. At 0.45 the overflow was 7,129, and placed slack rose
# from 0.91 to 1.79 ns.
set place_density 0.45
place_cells $place_density

# RESET SYNCHRONIZERS
set reset_step synchronizers
source flow/reset_tree.tcl

# SCAN CHAINS
set scan_step stitch
source flow/scan.tcl

# PLACEMENT
place_cells $place_density -incremental

# Remove the floorplan's regions before repair and legalization. They are meant for global
# placement only, and the legalizer treats a region as a fence for every other cell, which
# pushed the gates of the regions' registers hundreds of microns away.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# RESET TREES
set reset_step trees
source flow/reset_tree.tcl

# The legal placement before any repair, for the classes of failing paths before and after it
# (runs/core100.rst). Writing it changes nothing in the layout.
write_db $build_dir/place_before_repair.odb

# REPAIR
buffer_ports
estimate_parasitics -placement
repair_limits
repair_timing -setup -setup_margin 0.0
repair_limits
detailed_placement

# Repair setup again on the legal placement, which closes much of what legalization moved.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
repair_limits
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $report_dir/place
report_design_area > $report.area.txt
check_setup -verbose > $report.check_setup.txt
report_worst_slack -max -digits 3 > $report.wns.txt
report_tns -digits 3 >> $report.wns.txt
report_checks -path_delay max -format end -group_path_count 1 -scenes $slow_corner -digits 3 > $report.groups.txt
foreach clock {clk_core clk_cell clk_pkt clk_ring} {
  report_checks -path_delay max -group_path_count 3 -to [get_clocks $clock] -scenes $slow_corner \
    -fields {slew cap fanout} -digits 3 > $report.setup.$clock.txt
}
set sram_outputs [get_pins -hierarchical {*u_macro/dout0* *u_macro/dout1*}]
set sram_inputs [get_pins -hierarchical {*u_macro/addr* *u_macro/din0* *u_macro/wmask0* *u_macro/csb* *u_macro/web0}]
report_checks -path_delay max -through $sram_outputs -group_path_count 5 -scenes $slow_corner \
  -fields {slew cap fanout} -digits 3 > $report.sram_read.txt
report_checks -path_delay max -to $sram_inputs -group_path_count 5 -scenes $slow_corner \
  -fields {slew cap fanout} -digits 3 > $report.sram_inputs.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.txt

# OUTPUT
write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
