source flow/setup.tcl
read_db $build_dir/final/amux.odb

# PARASITICS
# The port delays are counted from a register near the mean clock arrival, which the
# constraints pick when they are read, so the extracted wires of every corner come first.
foreach corner $corners {
  read_spef -corner $corner $build_dir/final/amux_$corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_IN)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(HANDOFF_SDC_OUT)
