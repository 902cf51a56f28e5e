clock_structure: designed trunks in place of the tree builder
=============================================================

The run is `make final` in a separate build of the working tree (BUNDLES 16, four threads) with
the new flow/cts.tcl and the reworked clock parts of flow/eco.tcl, then `make checks` and
`signoff run signoff/amux.toml --only slack,electrical,clocks`. The placement is the same as in
signoff4 (the flow was run again from synthesis and gave the same placed design). The clock
stage figures come from `make check-clock-tree CHECK_STAGE=cts`, the global-route figures from
`CHECK_STAGE=route_global` (both with estimated parasitics), the final ones from the final SPEF.

The trial is not part of the flow on main, whose layouts still take the tree builder's trees,
because it missed setup and its targets (below). Its scripts are kept as a patch against commit
d8ab0ee in tools/trials/clock_structure.patch (flow/cts.tcl, the clock parts of flow/eco.tcl and
the stage option of the clock tree check), so that the run can be rebuilt.

Cause
-----

The tree builder gave 11 to 16 stages of 0.3 to 0.6 ns at ss. On clk_pkt the 32 packet FIFO
gates sat behind seven buffers, and the builder then built four more levels behind each gate for
its 36 registers, which the placement spreads over up to 1.3 mm by bit. The free registers were
delayed to the gated branches' 4 ns. From the final layout of signoff4, latest branch of clk_pkt:

::

   clkbuf_0_clk_pkt/X          clkbuf_16  fo 2  cell 0.487  at 0.739
   clkbuf_leaf_11_clk_pkt/X    clkbuf_16  fo 2  cell 0.264  at 2.371
   u_pkt_in_fifo.g_entry[22]   sdlclkp_4  fo 1  cell 0.322  at 2.694
   clkbuf_0__00633_/X          clkbuf_16  fo 3  cell 0.339  at 3.036
   clkbuf_leaf_3__00633_/X     clkbuf_16  fo 2  cell 0.414  at 4.313

Structure
---------

Each domain now has trunk lines from its port with a clkbuf_16 every 900 um (double width and
spacing on met3 and met4), taps on the lines, clkbuf_16 leaves of up to 16 registers, and gates
on the trunk with branch buffers beside them (specification, "Clock structure"). Early taps and
gates are padded with delay cells, early leaves are padded up to 0.5 ns below the late registers,
and root delay cells set each mean. clk_core has 26 repeaters, 1,218 leaves and 116 nodes on the
trunk. The stage delays along the latest clk_core branch at the clock stage:

::

   clk_core_trunk_7/X         clkbuf_16  fo 4   cell 0.441  at 0.607  slew 0.294
   clk_core_trunk_8/X         clkbuf_16  fo 17  cell 0.573  at 1.219  slew 0.422
   (two delay cells)                                        at 1.751
   clk_core_gate_tap_12/X     clkbuf_16  fo 8   cell 0.407  at 2.173
   u_extractor.u_stage_gate   sdlclkp_4  fo 7   cell 0.619  at 2.794  slew 0.372
   clk_core_gate_122_branch_2 clkbuf_16  fo 10  cell 0.661  at 3.525  slew 0.543
   clk_core_gate_122_leaf_10  clkbuf_16  fo 16  cell 0.511  at 4.041

(exp-k, before the branch buffers were limited to six leaves.)

Results
-------

Mean register latency at ss in ns, with the skew (latest less earliest) in brackets.

.. list-table::
   :header-rows: 1

   * - domain
     - signoff4, clock stage
     - signoff4, final
     - new, clock stage
     - new, global route
     - new, final
   * - clk_core (3.5)
     - 4.264
     - 4.530 (0.506)
     - 3.439 (0.803)
     - 4.020 (1.211)
     - 3.824 (0.739)
   * - clk_cell (3.0)
     - 2.967
     - 3.075
     - 3.009 (0.379)
     - 3.344 (0.525)
     - 3.196 (0.458)
   * - clk_pkt (3.0)
     - 3.824
     - 4.033 (0.527)
     - 3.053 (0.345)
     - 3.360 (0.743)
     - 3.106 (0.513)
   * - clk_ring (3.0)
     - 3.002
     - 3.019
     - 3.128 (0.182)
     - 3.166 (0.157)
     - 3.098 (0.212)

Skew at tt and ff is within 0.6 ns at every stage. At the clock stage setup slack was +0.923 ns
and hold +0.025 ns (estimates). From the final checks and sign-off:

::

   clk_core  ss_100C_1v60   12438   3.824   3.567   4.306  0.739    3.50  +0.324  FAIL skew, insertion
   clk_pkt   ss_100C_1v60    1450   3.106   2.877   3.391  0.513    3.00  +0.106  pass
   PASS  clocks       28 of 28 items passed
   FAIL  slack        fail setup/func/ss_100C_1v60: -0.15197 ns, u_tpl.g_ram[0].u_ram.u_macro/dout1[0]
                      to u_tpl.g_ram[0].u_ram.p1_rdata[0]$_DFFE_PP_/D; 3 of 31372 endpoints miss
   OPEN  electrical   fail slew/func/ss_100C_1v60: 127 pins over; worst load_slew66016/A 1.883 ns
                      (at most 1.5), clk_core_gate_3_leaf_0/A 0.6948 ns (at most 0.5)

What failed or went unchecked
-----------------------------

- clk_pkt reached its target (4.03 to 3.11 ns) and clk_core came down from 4.53 to 3.82 ns, but
  clk_core is still 0.32 ns over, its skew is 0.74 ns at ss, and clk_cell is 0.20 ns over. The
  extracted latencies are 0.2 to 0.4 ns above the clock stage's estimates, and the clock stage
  aims at the target itself. The latest branches are the FIFO gates' branch nets, which run up to
  0.65 mm from the gate (0.66 ns, 0.54 ns of slew).
- The repair stage held back 501 early leaves, which raised the clk_core mean further, and has
  no root delay cells to take out on clk_core.
- Four SRAM clk0 pins (u_pcs and u_pms) are 0.17 to 0.27 ns late after the trim. Their feeds hang
  on trunk spans that are early enough on estimates but not once extracted, so the trim after
  the last detailed route has no delay cell to remove. 14 of 18 pins are within 0.15 ns.
- Sign-off: setup misses by 0.152 ns on the u_tpl port 1 read, and 127 pins break slew at ss,
  among them branch and leaf inputs of clk_core up to 0.69 ns.
- The global-route check reads estimates from the router's guides, which came out higher than the
  final extraction for every domain.
- The whole sign-off, the bench runs on the final netlist and equivalence were not run.
