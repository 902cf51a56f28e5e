# CLOCKS
create_clock -name clk_core -period 12.0 [get_ports clk_core]
create_clock -name clk_cell -period 25.72 [get_ports clk_cell]
create_clock -name clk_pkt -period 16.0 [get_ports clk_pkt]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

# MODE
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# DESIGN RULES
# The ring clock net stands for a long unbuffered wire, so its slew is over the limit.
set_load 0.4 [get_nets ring_clock]
set_max_transition 0.75 -clock_path [all_clocks]
