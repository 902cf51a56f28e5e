set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)

# LIBRARIES
# The first library sets the units; the macro's view comes last.
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
set_thread_count $::env(THREADS)

# CELLS
# Scan flops, enable flops and latches stay out: the scan step swaps every flop for its
# scan twin, and the kit's only latch is the clock gate that the RTL instantiates.
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dl* sky130_fd_sc_hd__sdlclkp_*
}
unset_dont_use {sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# REGISTERS
# Registers keep their names and are neither merged nor dropped as constant, so that the
# layout and the RTL compare register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top -parameter BUNDLES=$::env(BUNDLES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 10 > $out_dir/checks.txt
write_netlist $out_dir/synth.v
