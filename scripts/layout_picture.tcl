# LAYOUT PICTURE
# Inputs come from the environment: LAYOUT_DEF, SRAM_LEF and PICTURE.
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(LAYOUT_DEF)

# Supply wires hide the cells at this scale, so they are left out.
save_image -resolution 1.5 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
