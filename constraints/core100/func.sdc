# THE 100 MHZ SPEED GRADE, FUNCTIONAL MODE
# The same constraints as the 83.33 MHz block's (constraints/func.sdc), with every figure that
# follows the core period derived from it. The period comes from the configuration: make passes
# the grade's design file's clk_core period_ns as CORE_PERIOD_NS, and the sign-off configuration
# sets the same variable.
if {![info exists ::env(CORE_PERIOD_NS)]} {
  error "CORE_PERIOD_NS is not set: the grade's constraints take the core period from the configuration"
}
set core_period $::env(CORE_PERIOD_NS)
# Setup uncertainty is 3% of each period, as the specification's limits give it.
set core_setup_uncertainty [expr {0.03 * $core_period}]
# The tester gets a fifth of the core period on each side of every scan chain.
set scan_port_budget [expr {0.2 * $core_period}]

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cell -period 25.72 [get_ports clk_cell]
create_clock -name clk_pkt -period 16.0 [get_ports clk_pkt]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 0.772 [get_clocks clk_cell]
set_clock_uncertainty -setup 0.48 [get_clocks clk_pkt]
set_clock_uncertainty -setup 1.2 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode holds scan shift and the reset bypass off.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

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
# The SRAM view limits address and mask slew to 0.04 ns, below what any cell drives. The flow
# reads a copy without that limit. The design-wide limit is the cells' own 1.5 ns, and every
# SRAM input lies on a clk_core data path, which is held to the 0.5 ns default of the SRAM view.
set_max_transition 1.5 [current_design]
set_max_transition -data_path 0.5 [get_clocks clk_core]
# Every clock net is held to the tree plan's 0.40 ns at ss for trunk and tap nets, with 0.05 ns
# for what extraction adds to the clock stage's estimate.
set_max_transition -clock_path 0.45 [all_clocks]

# A fanout bound makes the resets and the scan enable, which reach thousands of flops, get
# trees of buffers spread by place instead of chains.
set_max_fanout 20 [current_design]

source /opt/signoff/sdc.tcl

# CELL INTERFACE
set cell_clock [at_mean_arrival clk_cell]
set cell_inputs [get_ports {cell_in_valid cell_in_data[*] cell_in_soc cell_in_conn[*] cell_out_ready}]
set cell_outputs [get_ports {cell_in_ready cell_out_valid cell_out_data[*] cell_out_soc cell_out_conn[*]}]
set_input_delay {*}$cell_clock -max 11.6 $cell_inputs
set_input_delay {*}$cell_clock -min 0.4 $cell_inputs
set_output_delay {*}$cell_clock -max 11.6 $cell_outputs
set_output_delay {*}$cell_clock -min 0.0 $cell_outputs

# PACKET INTERFACE
set pkt_clock [at_mean_arrival clk_pkt]
set pkt_inputs [get_ports {pkt_in_valid pkt_in_data[*] pkt_in_sop pkt_in_eop pkt_in_odd pkt_out_ready}]
set pkt_outputs [get_ports {pkt_in_ready pkt_out_valid pkt_out_data[*] pkt_out_sop pkt_out_eop pkt_out_odd}]
set_input_delay {*}$pkt_clock -max 6.4 $pkt_inputs
set_input_delay {*}$pkt_clock -min 0.0 $pkt_inputs
set_output_delay {*}$pkt_clock -max 7.2 $pkt_outputs
set_output_delay {*}$pkt_clock -min 0.0 $pkt_outputs

# RING
set ring_clock [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_sof ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_sof ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 20.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 20.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# SCAN PORTS
# Chains 0 to 6 are clocked by clk_core, 7 by clk_cell, 8 by clk_pkt and 9 by clk_ring. The
# tester gets a fifth of the core period on each side of every chain ($scan_port_budget).
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max $scan_port_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_clock -max $scan_port_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$cell_clock -max $scan_port_budget [get_ports scan_in[7]]
set_input_delay {*}$cell_clock -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$cell_clock -max $scan_port_budget [get_ports scan_out[7]]
set_output_delay {*}$cell_clock -min 0.0 [get_ports scan_out[7]]
set_input_delay {*}$pkt_clock -max $scan_port_budget [get_ports scan_in[8]]
set_input_delay {*}$pkt_clock -min 0.0 [get_ports scan_in[8]]
set_output_delay {*}$pkt_clock -max $scan_port_budget [get_ports scan_out[8]]
set_output_delay {*}$pkt_clock -min 0.0 [get_ports scan_out[8]]
set_input_delay {*}$ring_clock -max $scan_port_budget [get_ports scan_in[9]]
set_input_delay {*}$ring_clock -min 0.0 [get_ports scan_in[9]]
set_output_delay {*}$ring_clock -max $scan_port_budget [get_ports scan_out[9]]
set_output_delay {*}$ring_clock -min 0.0 [get_ports scan_out[9]]

# RESETS
# Each reset port is asserted asynchronously and released through the reset synchronizer of its
# own domain, whose clock it is given.
set_input_delay {*}$core_clock 0.0 [get_ports rst_core_n]
set_input_delay {*}$cell_clock 0.0 [get_ports rst_cell_n]
set_input_delay {*}$pkt_clock 0.0 [get_ports rst_pkt_n]
set_input_delay {*}$ring_clock 0.0 [get_ports rst_ring_n]
set reset_ports [get_ports {rst_core_n rst_cell_n rst_pkt_n rst_ring_n}]
# The ports enter in the west and the packet domain's synchronizer sits in the east, so the
# bound on the asynchronous input allows a buffered wire across the strip. It follows the strip's
# length (5.86 mm at up to about 1 ns per mm at ss), not the core period, and stays 10.0 ns.
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
# No hold check on an asynchronous input, whose release the synchronizer samples twice.
set_false_path -hold -from $reset_ports

# CROSSINGS
# FIFO words, Gray pointers, held ring requests and the crossing reset handshakes pass between
# asynchronous clocks through two-stage synchronizers or under a synchronized qualifier. The
# bound is the core period, the shorter of each pair, so a Gray pointer moves one bit per
# capture and held data settles before its qualifier arrives.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {clk_cell clk_pkt clk_ring}] -to [get_clocks clk_core]
# The same bound from the core towards the cell, packet and ring domains.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_cell clk_pkt clk_ring}]
# Hold has no meaning between asynchronous clocks, since the synchronizers take any arrival.
set_false_path -hold -from [get_clocks {clk_cell clk_pkt clk_ring}] -to [get_clocks clk_core]
# The same for crossings out of the core.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_cell clk_pkt clk_ring}]
