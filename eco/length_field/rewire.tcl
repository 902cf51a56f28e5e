# REUSE OF RELEASE 1.1'S MULTIPLEXERS
# Written by hand from the two netlists; flow/length_field.tcl reads it. Release 1.1 drives each
# control_high[5:0] D pin from one multiplexer: a hold product (the register's own Q and the
# inverted select, an inverter of base_pipe[2]) and a load product (base_pipe[2] and template
# store dout0[16+k] through a chain of buffers and inverters). The change keeps every multiplexer
# and its hold product, and joins the two pins of the load product to the new function. The
# chains then drive nothing and stay where they are.
#
# A source is "gate NAME", the output of a gate of the reference cone (scripts/eco_cone.py) or of
# an extra gate below, or "pin INSTANCE PIN" in release 1.1's layout. The stage fails unless each
# multiplexer has the cell named here and the register's own Q, directly or through one buffer, on
# the pin named as the hold.

# Gates of the reference cone that the change does not build: its six multiplexers, which the
# reused ones replace, the buffer of the inverted select and the two inverters that fed only
# them, and the a21oi that fed only the multiplexer of bit 4.
set cone_left_out {_39933_ _39934_ _39936_ _39937_ _39939_ _39941_ _39683_ _38971_ _38973_ _39938_}

# Gates that the reused multiplexers need beside the reference cone. Bit 4 takes the a21oi's
# inputs into an a21o, the XNOR of UDP length bits 3 and 4, which the a22o needs uninverted.
set extra_gates {
  {length_bit4 sky130_fd_sc_hd__a21o_1 {{A1 pin u_builder.udp_length[3]$_DFFE_PP0P_ Q} {A2 pin u_builder.udp_length[4]$_DFFE_PP0P_ Q} {B1 gate _39928_} {X cone length_bit4}}}
}

# register, multiplexer cell, the pin that holds the register's own Q, and the load product's
# pins with their new sources. In the reference cone _39935_ is AND(base_pipe[2], length in
# range), _38426_ inverts UDP length bit 3 and _39940_ gives bit 5 of the length less 8.
set mux_rewire {
  {u_builder.control_high[0]$_DFFE_PP0P_ sky130_fd_sc_hd__a22o_1 A2 {{B1 gate _39935_} {B2 pin u_builder.udp_length[0]$_DFFE_PP0P_ Q}}}
  {u_builder.control_high[1]$_DFFE_PP0P_ sky130_fd_sc_hd__a22o_1 A2 {{B1 gate _39935_} {B2 pin u_builder.udp_length[1]$_DFFE_PP0P_ Q}}}
  {u_builder.control_high[2]$_DFFE_PP0P_ sky130_fd_sc_hd__a22o_1 A2 {{B1 gate _39935_} {B2 pin u_builder.udp_length[2]$_DFFE_PP0P_ Q}}}
  {u_builder.control_high[3]$_DFFE_PP0P_ sky130_fd_sc_hd__a22o_1 A2 {{B1 gate _39935_} {B2 gate _38426_}}}
  {u_builder.control_high[4]$_DFFE_PP0P_ sky130_fd_sc_hd__a22o_1 A2 {{B1 gate _39935_} {B2 gate length_bit4}}}
  {u_builder.control_high[5]$_DFFE_PP0P_ sky130_fd_sc_hd__a22o_1 A2 {{B1 gate _39935_} {B2 gate _39940_}}}
}
