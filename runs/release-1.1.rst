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

- No release run of 1.1 ended `SIGNOFF PASS`, so `signoff run signoff/amux.toml --release` was
  not run.
- release-1.1b and release-1.1c differ only in the cell LEF copy and the second clock trim, and
  every fix moved the routing of nets that the repair stages do not touch (reset trees, clock
  trunks). The slow reset pins hang on rst_core_leaf_155, a clkbuf_8 placed in the center band
  at (2554, 530) um, while its three registers (u_packer.counter[0][12], [13] and [15]) lie in
  the south lane about 450 um below, across the partial-cell store. How the leaf and its
  registers came apart was not traced. The reset trees would need a load rule like the clock
  trunk's and a check of each leaf against its registers after placement repair.
- The first sign-off of release-1.1c, the superseded release-1.1a and the build caches of the
  attempts filled the disk. The figures of release-1.1c come from the second sign-off alone.
