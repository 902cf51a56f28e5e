signoff4: whole sign-off of the margined repair
===============================================

signoff4 is `make signoff` at commit c609214 (BUNDLES 16, four threads, `build/amux`): the layout
of signoff3 with the leaf twins' nets renamed. The sign-off took 38 minutes with eight cores.

The verdict was SIGNOFF FAIL: 26 checks passed, antenna and electrical failed on items of the
pending list, and drc failed only because its pending row for npc.2 had nothing left under it
(the row is removed). So the layout has one antenna fault and 16 slew misses left.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff2
     - signoff4
   * - worst setup slack, all modes and corners
     - -0.058 ns
     - +0.367 ns
   * - worst hold slack
     - +0.054 ns
     - +0.052 ns
   * - slew misses at ss
     - 23 pins, worst 1.119 ns
     - 16 pins, worst 0.729 ns, all on clk_core tree nets
   * - register clock pins over 150 ps at typical
     - 17, worst 194.7 ps
     - none, worst 145.5 ps
   * - DRC markers
     - 1 (npc.2)
     - none
   * - antenna faults
     - 1 net
     - the same net
   * - mutants caught
     - 25 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - IR drop, power
     - 1.14%, 160.2 mW
     - 1.14%, 160.2 mW
   * - clk_core skew at ss (project check)
     - 0.506 ns
     - 0.506 ns
   * - SRAM clock offsets off plan (project check)
     - 2 of 18
     - the same 2 of 18

::

   OPEN  antenna      fail nets: net20655 on met4 at u_pms.g_ram[1].u_ram.u_macro/din0[15] (ratio 1516.40, at most 400.00)
   OPEN  electrical   fail slew/func/ss_100C_1v60: 16 pins over; worst antload110/A 0.729 ns (at most 0.5)
   FAIL  drc          fail pending/rule/npc.2: nothing fails under the pending row amux:drc:rule/npc.2: remove the row

The project's checks on the same layout: insertion delay at ss 4.530 ns on clk_core and 4.033 ns on
clk_pkt (targets 3.5 and 3.0), clk_cell 3.075 ns and clk_ring 3.019 ns; skew within 0.6 ns in
every domain at every corner (0.527 ns on clk_pkt at ss the most); hold buffers 0.80%; the scan
shift passes through all ten chains; the four-state reset simulation passes; every check fails on
its bad input.

Next fixes
----------

- The slew misses are clk_core tree nets whose drivers are already clkbuf_16. The repair stage
  gives twins only to leaves; a twin for such a tree buffer, placed beside it, was tried in a
  scratch folder and made the spread of the tree worse, so tree nets need their loads split by
  place before routing, in the clock stage.
- The antenna fault needs a buffer beside the SRAM pin, so that the met4 wire into the pin is
  short. Not tried.
- The two SRAM feeds that the trim reads on plan but the final extraction reads late need the trim
  to run on the routed feed, after the last detailed route.
