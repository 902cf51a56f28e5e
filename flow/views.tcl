# TIMING VIEW OF ONE CORNER
# Load one corner per session. With several corners loaded, the fast view would take the slow
# clock-to-output and hide hold misses at the next level up.
set corner $::env(VIEW_CORNER)
set build_dir $::env(BUILD_DIR)
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_liberty $kit_dir/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $build_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $build_dir/final/amux.odb

# Read the constraints without their driving cells, which the model would count into every
# input arc.
set ::clock_tree_built 1
read_sdc $build_dir/final/views.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final/amux_$corner.spef
write_timing_model -library_name amux_$corner $build_dir/final/amux_$corner.lib
