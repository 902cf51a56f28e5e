release-1.0: the release run
============================

The run is `make signoff` in a clean clone of commit 3baa7ec with an empty build folder (BUNDLES
16, four threads for the flow, eight jobs for the sign-off). It built every stage from synthesis
to the hand-off views, ran `signoff run signoff/amux.toml -j 8 --record`, then the project's
checks with their bad inputs and the four-state reset simulation. The flow is the designed clock
structure of run clock_structure_2 (a2), and the build reproduced that attempt's figures exactly.

Verdict
-------

::

   SIGNOFF OPEN amux (not signed off): 29 passed; open: electrical; not applicable: frozen, levels, faults, record
   OPEN  electrical   17 of 19 items passed, 397 s
           fail slew/func/ss_100C_1v60: 57 pins over; worst _31719_/Y 0.5948 ns (at most 0.5), wire71999/A 0.5948 ns (at most 0.5)
           fail slew/shift/ss_100C_1v60: 57 pins over; worst _31719_/Y 0.5948 ns (at most 0.5), wire71999/A 0.5948 ns (at most 0.5)
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        45 of 45 items passed, 399 s
   PASS  clocks       28 of 28 items passed, 602 s
   PASS  antenna      1 of 1 items passed, 226 s
   PASS  lvs          10 of 10 items passed, 1364 s
   PASS  drc          3 of 3 items passed, 2465 s

Every other check of the sign-off passed (lock, design, size, structure, bench 18 of 18, equiv,
crossings, coverage, grid, placement, parasitics, corners, gatesim 24 of 24, power, macros,
constrained, exceptions, sdc, routing, rtl, ir, mutants, goals). Since electrical is open,
`signoff run signoff/amux.toml --release` was not run.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree (insertion and skew)
     - 2 of 12 rows missed: clk_core 3.748 ns (skew 0.714 ns) and clk_pkt 3.263 ns at ss;
       clk_cell 3.040, clk_ring 2.958, skew at tt and ff within 0.6 ns
   * - skew schedule
     - pass, all 18 SRAM clock pins within 0.08 ns of the -0.5 ns offset
   * - hold buffers
     - pass, 0.75% of standard-cell area
   * - clock slew
     - printed only, since no SDC limits the clock paths (worst clock pin 0.537 ns at ss)
   * - utilization
     - 51.91% of the core, macros included (printed only)
   * - scan shift
     - pass, 10 chains
   * - power sources
     - pass
   * - four-state reset run (xcheck)
     - pass, seeds 1 to 3
   * - bad inputs
     - every bad case of the checks above failed as it must

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, every mode and corner
     - +0.110 ns (u_pool.g_ram[3] port 1 read into p1_rdata[30], func at ss)
   * - hold slack, every mode and corner
     - +0.053 ns (func and shift at ff)
   * - power (workload, tt)
     - 157.5 mW
   * - IR drop
     - 0.80% on VDD (14.4 mV), 1.13% on VSS (20.3 mV)
   * - wire length
     - 5.815 m, 0 routing violations
   * - standard-cell area
     - 893,824 um2

runs/signoff.csv holds the recorded figures, and the generated tables of doc/integration.rst and
doc/skew_schedule.rst come from this run's build (`make integration-doc DOC_RUN=release-1.0`,
`make skew-schedule-doc DOC_RUN=release-1.0`), as does the routed picture in the README.

What is open
------------

- clk_core insertion 3.748 ns against 3.5 and skew 0.714 ns against 0.6 at ss, set by the
  north-lane branch of the 317-register stage gate (runs/clock_structure_2.rst).
- clk_pkt insertion 3.263 ns against 3.0, its FIFO word gates one stage deeper than the free
  registers.
- 57 slew pins at ss over 0.5 ns (at most 0.595 ns), on gated clock nets of clk_core and three
  data pins.

These stay in signoff/pending after the attempts recorded in runs/clock_structure.rst and
runs/clock_structure_2.rst. The sign-off took about 43 s for the twelve bench runs against its 40 s
note, which it reported without failing.
