# REUSE OF RELEASE 1.1'S MULTIPLEXERS
# Written by hand from the two netlists; flow/length_field.tcl reads it. Release 1.1 drives each
# control_high[5:0] D pin from one multiplexer with a hold product (the register's own Q and the
# inverted select) and a load product (base_pipe[2] and template store read data p0_rdata[16+k]
# through a chain of buffers and inverters). Bits 0 to 4 are a22o cells that hold on A1 and A2
# and load through B1 and B2. Bit 5 is an a2bb2o cell that holds on B1 and B2 and loads through
# A1_N and A2_N, so its load product takes inverted sources. The change keeps every multiplexer
# and its hold product, and joins the two pins of the load product to the new function. The
# chains then drive nothing and stay where they are.
#
# A source is "gate NAME", the output of a gate of the reference cone (scripts/eco_cone.py) or of
# an extra gate below, or "pin INSTANCE PIN" in release 1.1's layout. The stage fails unless each
# multiplexer has the cell named here and the register's own Q, directly or through buffers, on
# the pin named as the hold.

# Gates of the reference cone that the change does not build: its six multiplexers, which the
# reused ones replace, and the inverter of UDP length bit 0, which fed only the multiplexer of
# bit 0.
set cone_left_out {_39522_ _39524_ _39525_ _39526_ _39528_ _39530_ _37985_}

# Inverted sources for the load products of bits 3 and 4 (a22o) and bit 5 (a2bb2o), which the
# reference cone has only inside its own multiplexers
set extra_gates {
  {length_bit3 sky130_fd_sc_hd__inv_1 {{A pin u_builder.udp_length[3]$_DFFE_PP0P_ Q} {Y cone length_bit3}}}
  {length_bit4 sky130_fd_sc_hd__inv_1 {{A cone cone_15} {Y cone length_bit4}}}
  {length_bit5 sky130_fd_sc_hd__inv_1 {{A cone cone_17} {Y cone length_bit5}}}
}

# register, multiplexer cell, the pin that holds the register's own Q, and the load product's
# pins with their new sources. In the reference cone _39521_ is NAND(base_pipe[2], length in
# range) and _39523_ its inverse, _39527_ is the XOR of UDP length bits 3 and 4, and _39529_
# gives bit 5 of the length less 8.
set mux_rewire {
  {u_builder.control_high[0]$_DFFE_PP0P_ sky130_fd_sc_hd__a22o_1 A2 {{B1 gate _39523_} {B2 pin u_builder.udp_length[0]$_DFFE_PP0P_ Q}}}
  {u_builder.control_high[1]$_DFFE_PP0P_ sky130_fd_sc_hd__a22o_1 A2 {{B1 gate _39523_} {B2 pin u_builder.udp_length[1]$_DFFE_PP0P_ Q}}}
  {u_builder.control_high[2]$_DFFE_PP0P_ sky130_fd_sc_hd__a22o_1 A2 {{B1 gate _39523_} {B2 pin u_builder.udp_length[2]$_DFFE_PP0P_ Q}}}
  {u_builder.control_high[3]$_DFFE_PP0P_ sky130_fd_sc_hd__a22o_1 A2 {{B1 gate _39523_} {B2 gate length_bit3}}}
  {u_builder.control_high[4]$_DFFE_PP0P_ sky130_fd_sc_hd__a22o_2 A2 {{B1 gate _39523_} {B2 gate length_bit4}}}
  {u_builder.control_high[5]$_DFFE_PP0P_ sky130_fd_sc_hd__a2bb2o_1 B2 {{A2_N gate _39521_} {A1_N gate length_bit5}}}
}
