# REUSE OF RELEASE 1.1'S MULTIPLEXERS
# Written by hand from the two netlists; flow/length_field.tcl reads it. Release 1.1 drives each
# control_high[5:0] D pin from one multiplexer with a hold product (the register's own Q and the
# inverted select) and a load product (base_pipe[2] and template store read data p0_rdata[16+k]
# through a chain of buffers and inverters). Bits 1, 2, 3 and 5 are a22o cells, and bits 0 and 4
# are a2bb2o cells that hold on B1 and B2 and load through A1_N and A2_N, so their load product
# takes inverted sources. The change keeps every multiplexer and its hold product, and joins the
# two pins of the load product to the new function. The chains then drive nothing and stay where
# they are.
#
# A source is "gate NAME", the output of a gate of the reference cone (scripts/eco_cone.py) or of
# an extra gate below, or "pin INSTANCE PIN" in release 1.1's layout. The stage fails unless each
# multiplexer has the cell named here and the register's own Q, directly or through buffers, on
# the pin named as the hold.

# Gates of the reference cone that the change does not build: its six multiplexers, which the
# reused ones replace, the buffer of the inverted select and the inverter of UDP length bit 1,
# which fed only them. The a21oi of bit 4 is built because its XOR feeds an a2bb2o directly.
set cone_left_out {_38887_ _38888_ _38889_ _38890_ _38892_ _38894_ _38649_ _37184_}

# Inverted UDP length bits for the load products of bit 0 (an a2bb2o) and bit 3 (an a22o), which
# the reference cone has only inside its own multiplexers
set extra_gates {
  {length_bit0 sky130_fd_sc_hd__inv_1 {{A pin u_builder.udp_length[0]$_DFFE_PP0P_ Q} {Y cone length_bit0}}}
  {length_bit3 sky130_fd_sc_hd__inv_1 {{A pin u_builder.udp_length[3]$_DFFE_PP0P_ Q} {Y cone length_bit3}}}
}

# register, multiplexer cell, the pin that holds the register's own Q, and the load product's
# pins with their new sources. In the reference cone _38886_ is AND(base_pipe[2], length in
# range) and _38885_ its inverse, _38891_ is the XOR of UDP length bits 3 and 4, and _38893_
# gives bit 5 of the length less 8.
set mux_rewire {
  {u_builder.control_high[0]$_DFFE_PP0P_ sky130_fd_sc_hd__a2bb2o_1 B1 {{A2_N gate _38885_} {A1_N gate length_bit0}}}
  {u_builder.control_high[1]$_DFFE_PP0P_ sky130_fd_sc_hd__a22o_1 A2 {{B1 gate _38886_} {B2 pin u_builder.udp_length[1]$_DFFE_PP0P_ Q}}}
  {u_builder.control_high[2]$_DFFE_PP0P_ sky130_fd_sc_hd__a22o_1 B2 {{A1 gate _38886_} {A2 pin u_builder.udp_length[2]$_DFFE_PP0P_ Q}}}
  {u_builder.control_high[3]$_DFFE_PP0P_ sky130_fd_sc_hd__a22o_1 A2 {{B1 gate _38886_} {B2 gate length_bit3}}}
  {u_builder.control_high[4]$_DFFE_PP0P_ sky130_fd_sc_hd__a2bb2o_1 B1 {{A2_N gate _38885_} {A1_N gate _38891_}}}
  {u_builder.control_high[5]$_DFFE_PP0P_ sky130_fd_sc_hd__a22o_1 A2 {{B1 gate _38886_} {B2 gate _38893_}}}
}
