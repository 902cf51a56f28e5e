# REUSE OF RELEASE 1.1'S MULTIPLEXERS
# Written by hand from the two netlists; flow/length_field.tcl reads it. Release 1.1 drives each
# control_high[5:0] D pin from one multiplexer with a hold product (the register's own Q and the
# inverted select) and a load product (base_pipe[2] and template store read data p0_rdata[16+k]
# through a chain of buffers and inverters). Five are a22o_1 cells and the one of bit 2 an a22o_2,
# and all six hold on A1 and A2 and load through B1 and B2, so every load product takes
# uninverted sources. The change keeps every
# multiplexer and its hold product, and joins the two pins of the load product to the new
# function. The chains then drive nothing and stay where they are.
#
# A source is "gate NAME", the output of a gate of the reference cone (scripts/eco_cone.py) or of
# an extra gate below, or "pin INSTANCE PIN" in release 1.1's layout. The stage fails unless each
# multiplexer has the cell named here and the register's own Q, directly or through buffers, on
# the pin named as the hold.

# Gates of the reference cone that the change does not build: its six multiplexers, which the
# reused ones replace, and the gates that fed only them: the inverters of UDP length bits 0 and 1
# and the clkbuf_4 of the inverted select.
set cone_left_out {_042994_ _042995_ _042997_ _042998_ _043000_ _043002_ _041289_ _041300_ _042757_}

# Uninverted sources for the load products of bits 3 and 4, which the reference cone has only
# inside its own multiplexers: the length less 8 has bit 3 the inverse of UDP length bit 3, and
# the a21oi _042999_ (cone_17) gives the XOR of bits 3 and 4, the inverse of bit 4.
set extra_gates {
  {length_bit3 sky130_fd_sc_hd__inv_1 {{A pin u_builder.udp_length[3]$_DFFE_PP0P_ Q} {Y cone length_bit3}}}
  {length_bit4 sky130_fd_sc_hd__inv_1 {{A cone cone_17} {Y cone length_bit4}}}
}

# register, multiplexer cell, the pin that holds the register's own Q, and the load product's
# pins with their new sources. In the reference cone _042996_ is AND(base_pipe[2], length in
# range), the inverse of the nand3 _042993_, and the o21ai _043001_ gives bit 5 of the length
# less 8.
set mux_rewire {
  {u_builder.control_high[0]$_DFFE_PP0P_ sky130_fd_sc_hd__a22o_1 A2 {{B1 gate _042996_} {B2 pin u_builder.udp_length[0]$_DFFE_PP0P_ Q}}}
  {u_builder.control_high[1]$_DFFE_PP0P_ sky130_fd_sc_hd__a22o_1 A2 {{B1 gate _042996_} {B2 pin u_builder.udp_length[1]$_DFFE_PP0P_ Q}}}
  {u_builder.control_high[2]$_DFFE_PP0P_ sky130_fd_sc_hd__a22o_2 A2 {{B1 gate _042996_} {B2 pin u_builder.udp_length[2]$_DFFE_PP0P_ Q}}}
  {u_builder.control_high[3]$_DFFE_PP0P_ sky130_fd_sc_hd__a22o_1 A2 {{B1 gate _042996_} {B2 gate length_bit3}}}
  {u_builder.control_high[4]$_DFFE_PP0P_ sky130_fd_sc_hd__a22o_1 A2 {{B1 gate _042996_} {B2 gate length_bit4}}}
  {u_builder.control_high[5]$_DFFE_PP0P_ sky130_fd_sc_hd__a22o_1 A2 {{B1 gate _042996_} {B2 gate _043001_}}}
}
