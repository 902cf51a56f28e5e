reset_tree: the reset distribution as a designed buffer tree
============================================================

The run is `make final` in the working tree's build (BUNDLES 16, four threads) with the new
flow/reset_tree.tcl, sourced twice from flow/place.tcl, and the hook keep_net_layers in
tools/layout_hooks.tcl. The change to the hooks file made the floorplan and power grid run again
as well. The figures before the change come from the build of commit a28a560 (the flow of
release-1.0), timed on its placement and global-route databases and on its final layout with the
final SPEF files.

Every figure below is the worst path through the domain's or2 output, from
`report_checks -through` at ss_100C_1v60 on the maximum extraction rules (recovery) and at
ff_n40C_1v95 on the minimum rules (removal), in func mode with the derates of constraints/func.sdc.
Clocks are ideal at placement and propagated after. The delay is the arrival at the RESET_B pin
less the arrival at the synchronizer's clock pin, and the buffer count is that of the recovery
path between the or2 and the pin.

Cause
-----

The placement stage removed the buffers on each synchronized reset and had the tree builder build
it as a clock tree. The repair stages then treated those nets as data and strung slew buffers
along them. In the final layout before the change the core reset reached u_builder.packet_next[0]
through 29 buffers, 9.70 ns after the synchronizer's clock, and clk_pkt's through 37. The
synchronizers sat where the placer put them (clk_core at x 0.75 mm, clk_pkt at x 1.38 mm and
clk_ring in the south-west corner, away from their registers), and the clk_cell or2 drove four
RESET_B pins directly, which left 0.075 ns of removal slack at ff.

Fix
---

The placement stage now fixes each synchronizer and its or2 at the middle of its domain's reset
pins before the scan chains are stitched, and after the incremental placement builds repeater
lines along the lanes and bands with taps and leaves formed by place, as the clock structure does
but without balance (specification, "Reset distribution"). The port's wire to the synchronizer
gets repeaters on the same 700 um span, because repair strung 37 small buffers (8.84 ns of the
10 ns bound) on the core port's wire in a first attempt that moved the synchronizer without it.
The tree's cells and nets are dont_touch, and trunk and port nets route on met3 and met4 at
twice the spacing.

::

   place: rst_core tree of 6 lines, 26 repeaters, 68 taps and 476 leaves for 6202 pins, 5 repeaters from the port
   place: rst_pkt tree of 3 lines, 7 repeaters, 7 taps and 25 leaves for 284 pins, 8 repeaters from the port

The longest core reset path in the final layout:

::

     6    0.053    0.264    0.396    4.889 ^ _29798_/X (sky130_fd_sc_hd__or2_4)
     2    0.148    0.246    0.470    5.359 ^ rst_core_trunk_16/X (sky130_fd_sc_hd__clkbuf_16)
     2    0.214    0.337    0.546    5.905 ^ rst_core_trunk_17/X (sky130_fd_sc_hd__clkbuf_16)
     3    0.254    0.397    0.641    6.546 ^ rst_core_trunk_18/X (sky130_fd_sc_hd__clkbuf_16)
     4    0.247    0.386    0.669    7.216 ^ rst_core_trunk_19/X (sky130_fd_sc_hd__clkbuf_16)
     2    0.151    0.252    0.574    7.790 ^ rst_core_trunk_20/X (sky130_fd_sc_hd__clkbuf_16)
     2    0.056    0.116    0.384    8.173 ^ rst_core_tap_1/X (sky130_fd_sc_hd__clkbuf_16)
     9    0.050    0.155    0.335    8.508 ^ rst_core_leaf_2/X (sky130_fd_sc_hd__clkbuf_8)
                   0.155    0.004    8.512 ^ u_cell_in_fifo.rd_data[24]$_DFFE_PP0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)
                                     7.092   slack (MET)

Results
-------

Buffers, delay in ns, recovery slack at ss and removal slack at ff, before (a28a560) and after
(reset_tree):

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 11 11 10 10 11 11

   * - domain, stage
     - buffers before
     - delay before
     - recovery before
     - removal before
     - buffers after
     - delay after
     - recovery after
     - removal after
   * - clk_core, place
     - 32
     - 9.032
     - +2.878
     - +0.561
     - 7
     - 4.421
     - +7.552
     - +0.483
   * - clk_core, global route
     - 25
     - 9.497
     - +1.409
     - +0.404
     - 7
     - 4.306
     - +7.245
     - +0.369
   * - clk_core, final
     - 29
     - 9.702
     - +1.875
     - +0.262
     - 7
     - 4.702
     - +7.092
     - +0.336
   * - clk_cell, place
     - 13
     - 10.641
     - +14.484
     - +0.046
     - 4
     - 2.799
     - +22.454
     - +0.433
   * - clk_cell, global route
     - 13
     - 10.312
     - +14.678
     - +0.074
     - 4
     - 2.803
     - +22.342
     - +0.313
   * - clk_cell, final
     - 13
     - 10.187
     - +14.805
     - +0.075
     - 4
     - 2.893
     - +22.267
     - +0.322
   * - clk_pkt, place
     - 25
     - 8.437
     - +7.351
     - +1.198
     - 5
     - 3.007
     - +12.783
     - +0.435
   * - clk_pkt, global route
     - 32
     - 11.826
     - +3.467
     - +1.574
     - 5
     - 3.229
     - +12.339
     - +0.314
   * - clk_pkt, final
     - 37
     - 12.596
     - +2.583
     - +1.646
     - 5
     - 3.304
     - +12.354
     - +0.331
   * - clk_ring, place
     - 16
     - 7.356
     - +31.631
     - +1.022
     - 3
     - 2.262
     - +36.804
     - +0.416
   * - clk_ring, global route
     - 12
     - 6.289
     - +32.549
     - +0.786
     - 3
     - 2.215
     - +36.791
     - +0.352
   * - clk_ring, final
     - 12
     - 6.269
     - +32.537
     - +0.793
     - 3
     - 2.224
     - +36.796
     - +0.352

The after figures no longer move with repair (four to seven stages at every stage of the flow).
The worst port wire is now rst_pkt_n to u_rst_pkt_sync.stage_out, 7.573 ns against 10.406 ns
(+2.833). In the final layout setup slack is +0.125 ns and hold +0.064 ns (before +0.160 and
+0.056), and check_placement passes on the final layout with the eight synchronizer cells and
four or2 gates fixed. The flow took 10 min 8 s (place 67 s, clock 66 s, global route 80 s,
detailed route 117 s, repair 148 s, final 33 s, GDS 71 s).

What failed or went unchecked
-----------------------------

- On the final SPEF rst_core_trunk_10_net reaches 0.51 ns of slew at ss, over the 0.5 ns limit,
  at five pins (the next repeater and four taps). The placement estimate kept every tree net under
  0.4 ns. The two slew pins of the build before (wire71999 and _31719_ at 0.61 ns) are gone. The
  span was then cut to 600 um, and run clock_structure_3 is the first to build the trees with it.
- The repair stages warn that switching neighbours could flip up to 13 trunk and port nets (RSZ-9971,
  worst rst_pkt_feed_trunk_3_net at 0.68 of the supply in the repair stage). The met3 and met4
  rule with double spacing did not clear it, and repair may not buffer these nets.
- At global route setup slack was -0.257 ns and hold -0.361 ns (before +0.038 and +0.029), which
  the repair stage closed. Placed setup slack fell from +1.487 to +0.710 ns. Neither was looked
  into.
- buffer_ports no longer puts a buffer on the four reset ports (RSZ-0085), since their first
  repeater is dont_touch, so each port drives its clkbuf_16 directly.
- Not run: the sign-off, equivalence, the floorplan check, the project checks, gate-level
  simulation and timing in shift mode. The netlist differs from the one that passed equivalence
  (new tie cells, or2_4 gates, the tree's buffers, and a chain order that now includes the
  synchronizers at their new places).
- The comments of flow/reset_tree.tcl were reworded after the run, so `make` will build the
  layout again from placement.
