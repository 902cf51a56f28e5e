# THE 100 MHZ SPEED GRADE, SCAN SHIFT
# The 83.33 MHz block's shift constraints (constraints/shift.sdc), since the shift rate does not
# change, with the grade's limit on the clock nets.
# CLOCKS
# Every clock port is driven at the shift rate.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_cell -period 40.0 [get_ports clk_cell]
create_clock -name clk_pkt -period 40.0 [get_ports clk_pkt]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# In scan shift the flops take their scan input, the clock gates pass the clock and the reset
# synchronizers hold their outputs inactive.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core clk_cell clk_pkt clk_ring}]
set_load 0.01 [all_outputs]

# DESIGN RULES
# Held as in functional mode. The SRAM view's limit on address and mask pins is out of reach.
set_max_transition 1.5 [current_design]
set_max_transition -data_path 0.5 [get_clocks clk_core]
# Every clock net is held to the tree plan's 0.40 ns at ss for trunk and tap nets, with 0.05 ns
# for what extraction adds to the clock stage's estimate, as in functional mode.
set_max_transition -clock_path 0.45 [all_clocks]

# A fanout bound makes the resets and the scan enable, which reach thousands of flops, get
# trees of buffers spread by place instead of chains.
set_max_fanout 20 [current_design]

source /opt/signoff/sdc.tcl

# SCAN PORTS
# Chains 0 to 6 are clocked by clk_core, 7 by clk_cell, 8 by clk_pkt and 9 by clk_ring.
# The tester gets a fifth of the shift period on each side.
set core_clock [at_mean_arrival clk_core]
set cell_clock [at_mean_arrival clk_cell]
set pkt_clock [at_mean_arrival clk_pkt]
set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$core_clock -max 8.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_clock -max 8.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$cell_clock -max 8.0 [get_ports scan_in[7]]
set_input_delay {*}$cell_clock -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$cell_clock -max 8.0 [get_ports scan_out[7]]
set_output_delay {*}$cell_clock -min 0.0 [get_ports scan_out[7]]
set_input_delay {*}$pkt_clock -max 8.0 [get_ports scan_in[8]]
set_input_delay {*}$pkt_clock -min 0.0 [get_ports scan_in[8]]
set_output_delay {*}$pkt_clock -max 8.0 [get_ports scan_out[8]]
set_output_delay {*}$pkt_clock -min 0.0 [get_ports scan_out[8]]
set_input_delay {*}$ring_clock -max 8.0 [get_ports scan_in[9]]
set_input_delay {*}$ring_clock -min 0.0 [get_ports scan_in[9]]
set_output_delay {*}$ring_clock -max 8.0 [get_ports scan_out[9]]
set_output_delay {*}$ring_clock -min 0.0 [get_ports scan_out[9]]

# FUNCTIONAL PORTS
# These are not used while shifting. They keep a fifth of the period so that no path is left
# untimed.
set cell_inputs [get_ports {cell_in_valid cell_in_data[*] cell_in_soc cell_in_conn[*] cell_out_ready}]
set cell_outputs [get_ports {cell_in_ready cell_out_valid cell_out_data[*] cell_out_soc cell_out_conn[*]}]
set pkt_inputs [get_ports {pkt_in_valid pkt_in_data[*] pkt_in_sop pkt_in_eop pkt_in_odd pkt_out_ready}]
set pkt_outputs [get_ports {pkt_in_ready pkt_out_valid pkt_out_data[*] pkt_out_sop pkt_out_eop pkt_out_odd}]
set ring_inputs [get_ports {ring_in_valid ring_in_sof ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_sof ring_out_data[*]}]
set_input_delay {*}$cell_clock -max 8.0 $cell_inputs
set_input_delay {*}$cell_clock -min 0.0 $cell_inputs
set_output_delay {*}$cell_clock -max 8.0 $cell_outputs
set_output_delay {*}$cell_clock -min 0.0 $cell_outputs
set_input_delay {*}$pkt_clock -max 8.0 $pkt_inputs
set_input_delay {*}$pkt_clock -min 0.0 $pkt_inputs
set_output_delay {*}$pkt_clock -max 8.0 $pkt_outputs
set_output_delay {*}$pkt_clock -min 0.0 $pkt_outputs
set_input_delay {*}$ring_clock -max 8.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 8.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# RESETS
# The reset ports still reach the reset synchronizers' own flops asynchronously.
set_input_delay {*}$core_clock 0.0 [get_ports rst_core_n]
set_input_delay {*}$cell_clock 0.0 [get_ports rst_cell_n]
set_input_delay {*}$pkt_clock 0.0 [get_ports rst_pkt_n]
set_input_delay {*}$ring_clock 0.0 [get_ports rst_ring_n]
set reset_ports [get_ports {rst_core_n rst_cell_n rst_pkt_n rst_ring_n}]
# Bounded as in functional mode, since the synchronizer samples the release.
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
# No hold check on an asynchronous input.
set_false_path -hold -from $reset_ports

# CROSSINGS
# The synchronizers' first stages are no scan flops, so functional crossings still end on them
# while shifting. They keep the functional bound.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks {clk_cell clk_pkt clk_ring}] -to [get_clocks clk_core]
# The same bound from the core towards the cell, packet and ring domains.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_cell clk_pkt clk_ring}]
# Hold has no meaning between clocks that the tester runs apart.
set_false_path -hold -from [get_clocks {clk_cell clk_pkt clk_ring}] -to [get_clocks clk_core]
# The same for crossings out of the core.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_cell clk_pkt clk_ring}]
