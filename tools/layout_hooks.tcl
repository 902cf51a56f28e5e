# LAYOUT HOOKS
# The flow's stages call these for the steps where laypnr's own options are used. flow/setup.tcl
# sources this file from LAYOUT_HOOKS, which tools.mk sets.

# Timing-driven placement that times the ports against the clock latency still to come.
proc place_cells {density args} {
  global_placement -timing_driven -virtual_cts -density $density {*}$args
}

# Slew, load and fanout repair that also covers ports under case analysis, such as scan_en.
proc repair_limits {} {
  repair_design -case_ports
}

# Counts the routing rule violations left in the design and writes them to a file.
proc report_route_violations {file} {
  detailed_route -check_only -output_drc $file
}

# Repair on extracted wires: each round is routed and extracted again, and a round that makes
# timing worse is taken back.
# With ECO_ANY_GAIN set, a round is routed for any gain, and a narrow miss at the end shortens
# late nets that go round and moves the clocks of late registers.
proc repair_routed {rules rounds setup_margin hold_margin limit_margin bottom top} {
  set gains {}
  if {[info exists ::env(ECO_ANY_GAIN)] && $::env(ECO_ANY_GAIN) ne ""} {
    set gains -all_gains
  }
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top] {*}$gains
}

# Routing layers that the routers and repairs keep to on the given nets.
proc keep_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Detailed route of the nets without wires, in which the nets given keep their wires as far as
# the router can.
proc route_around {held_nets drc_file bottom top} {
  detailed_route -first_nets $held_nets -output_drc $drc_file -bottom_routing_layer $bottom \
    -top_routing_layer $top -verbose 0
}
