release-1.1: the release runs of the flow with cloned gates
============================================================

Each release run is `make signoff` in a clean clone (BUNDLES 16, four threads for the flow, twelve
jobs for the sign-off): every stage from synthesis to the hand-off views, then
`signoff run signoff/amux.toml --record`, then the project's checks with their bad inputs and the
four-state runs on the RTL and on the final netlist. Each clone rebuilt the final DEF of the
attempt it was cut from byte for byte.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - run
     - commit
     - result
   * - release-1.1a
     - b898979
     - Flow of clock_structure_3 b10. `SIGNOFF FAIL`, 29 passed. Only the clocks check failed,
       on eight register clock pins at 165 ps against 150 ps at typical, all under
       u_packer.g_conn[45].u_gate.u_gate. DRC and LVS passed.
   * - release-1.1b
     - 9c4411b
     - Flow of b11, with gate groups split at 42 fF. `SIGNOFF FAIL`, 29 passed. Clocks 28 of 28,
       electrical 19 of 19 and slack 45 of 45 (setup +0.936 ns, hold +0.082 ns) passed. DRC
       failed on 36 markers of ct.1_b (maximum mcon length): router contacts on the first SET_B
       port of sdfstp, 18 of them on reset leaf nets, merged with a contact that the cell layout
       has and the kit's LEF leaves out.
   * - release-1.1c
     - fbbfab8, sign-off configuration of eaba0c8
     - Flow of b13, with a cell LEF copy that turns that port into an obstruction, and a second
       clock trim after the routed repair. The first sign-off of this build stopped when the
       disk filled during DRC, after it had found electrical open on a reset leaf net
       (RESET_B of u_packer.counter[0][12] at 0.892 ns at ss) and a clk_core trunk net at
       0.516 ns in shift mode. The sign-off was run again on the same build with those misses
       listed in signoff/pending. It ended
       `SIGNOFF FAIL`, 28 passed, failed clocks and open electrical. DRC (2481 s) and LVS were
       clean. The clocks miss (eight register clock pins at 153.8 ps against 150 ps at typical
       under u_pkt_out_fifo.g_entry[12].u_entry_gate.u_gate) was then listed in
       signoff/pending as well.
   * - release-1.1d
     - 06dad46
     - Flow of b14, with hand-placed clock and reset cells set back at their places after
       legalization and the trunk and tap nets of both kinds of tree kept to met3 and met4
       (runs/clock_structure_3.rst). `SIGNOFF PASS`, 30 passed, nothing pending. Every project
       check passed. `signoff run signoff/amux.toml --release` on the same build then ended
       `SIGNOFF PASS` with the release bars. This is release 1.1.

Sign-off of release-1.1d
------------------------

`make signoff SIGNOFF_JOBS=12` in a clean clone of 06dad46, whose build reproduced b14's final DEF
byte for byte. The verdict and the checks that take longest:

::

   SIGNOFF PASS amux: 30 passed; not applicable: frozen, levels, faults, record
   PASS  electrical   19 of 19 items passed, 466 s
   PASS  slack        45 of 45 items passed, 468 s
   PASS  clocks       28 of 28 items passed, 608 s
   PASS  lvs          10 of 10 items passed, 1294 s
   PASS  drc          3 of 3 items passed, 2308 s

Setup slack +1.366 ns (func, ss, u_cfg_bus.bus_addr[4] to u_matcher.cfg_rdata[1]), hold +0.073 ns
(ff, ring_in_data[3] into the ring node). The worst register clock pin at typical is 141.9 ps
(u_packer.g_conn[18], 150 allowed), port skew at most 0.166 ns (clk_pkt). Power 164.4 mW on the
workload at tt, IR drop 1.13% (20.4 mV, VSS), 5.76 m of wire, 0 router violations, 0 DRC markers.
Bench 18 of 18, gate-level 24 of 24, coverage 98.9% of lines and 97.9% of branches, mutants 27 of
30 and 19 of 20. runs/signoff.csv holds the figures of this run.

Project checks of release-1.1d
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree (insertion and skew)
     - pass, 12 of 12 rows: clk_core 3.481 ns (skew 0.534 ns), clk_cell 3.080 (0.269), clk_pkt
       3.055 (0.331), clk_ring 3.041 (0.135) at ss; skew 0.358 ns or less at tt and ff
   * - skew schedule
     - pass, all 18 SRAM clock pins within -0.064 to +0.097 ns of the -0.5 ns offset
   * - hold buffers
     - pass, 0.09% of standard-cell area (192 cells)
   * - clock slew
     - printed only, since no SDC limits the clock paths
   * - utilization
     - 51.78% of the core, macros included (printed only)
   * - SRAM reads
     - pass, worst read +4.445 ns, every read through one cell
   * - scan shift
     - pass, 10 chains
   * - four-state reset runs
     - pass, seeds 1 to 3 on the RTL and on the final netlist
   * - SRAM power sources
     - the sign-off configuration's sources match the final DEF
   * - bad inputs
     - every bad case failed as it must

`make signoff` exited 0.

Release run of release-1.1d
---------------------------

`signoff run signoff/amux.toml --release -j 12 --out build/signoff-release` on the build of
release-1.1d, right after its `make signoff`:

::

   PASS  drc          3 of 3 items passed, 2438 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS amux: 31 passed; not applicable: frozen, levels, faults

report.json gives release true and no check left out. The record check compared the 17 figures of
runs/signoff.csv, which the first sign-off wrote, with this run's and found every one within its
tolerance (setup +1.3655 ns, hold +0.07283 ns, 164.38 mW). The not-applicable checks: nothing is
frozen, the block is one level with no hardened partition, and no fault run is listed.

Sign-off of release-1.1c
------------------------

::

   SIGNOFF FAIL amux (not signed off): 28 passed; failed: clocks; open: electrical; not applicable: frozen, levels, faults, record
   OPEN  electrical   16 of 19 items passed, 363 s
           fail slew/func/ss_100C_1v60: 7 pins over; worst u_packer.counter[0][12]$_DFFE_PP0P_/RESET_B 0.8924 ns (at most 0.5)
           fail slew/func/tt_025C_1v80: 3 pins over; worst u_packer.counter[0][12]$_DFFE_PP0P_/RESET_B 0.5926 ns (at most 0.5)
           fail slew/shift/ss_100C_1v60: 2 pins over; worst clk_core_trunk_17/A 0.5157 ns (at most 0.5)
   FAIL  clocks       26 of 28 items passed, 556 s
           fail slew/func/tt_025C_1v80: 153.81 ps (at most 150), u_pkt_out_fifo.g_entry[12].entry_word[28]$_DFF_P_/CLK; 8 of 15315 pins over
   PASS  slack        45 of 45 items passed, 370 s
   PASS  drc          3 of 3 items passed, 2481 s
   PASS  lvs          10 of 10 items passed, 1341 s

Every other check passed (lock, rebuilt, design, size, structure, bench 18 of 18, equiv,
antenna, crossings, coverage 98.9% and 97.9%, grid, placement, macros, parasitics, corners,
gatesim 24 of 24, power 164.0 mW, constrained, exceptions, sdc, rtl, mutants 27 of 30 and 19 of
20, IR 1.13% on VSS, routing with 5.77 m of wire). Setup slack is +0.487 ns and hold +0.065 ns.
runs/signoff.csv holds the figures of this run.

Project checks of release-1.1c
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree (insertion and skew)
     - pass, 12 of 12 rows: clk_core 3.492 ns (skew 0.553 ns), clk_cell 3.019, clk_pkt 3.009,
       clk_ring 3.054
   * - skew schedule
     - pass, all 18 SRAM clock pins within 0.09 ns of the -0.5 ns offset
   * - hold buffers
     - pass, 0.25% of standard-cell area
   * - clock slew
     - printed only, since no SDC limits the clock paths
   * - utilization
     - 51.79% of the core, macros included (printed only)
   * - SRAM reads
     - pass, worst read +4.316 ns, every read through one cell
   * - scan shift
     - pass, 10 chains
   * - four-state reset runs
     - pass, seeds 1 to 3 on the RTL and on the final netlist
   * - bad inputs
     - every bad case failed as it must

`make signoff` exited 2 because the sign-off itself failed.

What failed or went unchecked
-----------------------------

- Before release-1.1d, no release run of 1.1 ended `SIGNOFF PASS`, and
  `signoff run signoff/amux.toml --release` was not run on them.
- release-1.1b and release-1.1c differ only in the cell LEF copy and the second clock trim, and
  every fix moved the routing of nets that the repair stages do not touch (reset trees, clock
  trunks). The slow reset pins of release-1.1c hang on rst_core_leaf_155, a clkbuf_8 placed in
  the center band at (2554, 530) um, while its three registers (u_packer.counter[0][12], [13]
  and [15]) lie in the south lane about 450 um below. The legalization after the reset trees
  moved it there (runs/clock_structure_3.rst, "Release-1.1c's misses traced on its layout"), and
  release-1.1d sets such cells back.
- The reset trees still have no load rule like the clock trunk's; their spans end by length
  alone.
- The first sign-off of release-1.1c, the superseded release-1.1a and the build caches of the
  attempts filled the disk. The figures of release-1.1c come from the second sign-off alone.
