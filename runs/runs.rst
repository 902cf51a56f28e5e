Runs
====

One row per run that decided something. WNS and TNS are setup figures at ss_100C_1v60 in ns
(clk_core unless the row says otherwise), with ideal clocks before the clock tree. Hold, overflow
and DRC are "none" where the run stopped before the stage that measures them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - synth32
     - working tree before 6c89e32
     - synthesis, BUNDLES 32
     - +0.001 (estimate)
     - none
     - none
     - none
     - none
     - 45,316 cells, 3.14 mm2
     - sizing.rst
   * - synth16
     - working tree before 6c89e32
     - synthesis, BUNDLES 16
     - none
     - none
     - none
     - none
     - none
     - 40,933 cells, 3.07 mm2
     - sizing.rst
   * - place32
     - working tree before 6c89e32
     - placement, BUNDLES 32
     - -1.229
     - not kept
     - none
     - none
     - none
     - 3.48 mm2, 50%
     - sizing.rst
   * - run1
     - 8e58119
     - placement, BUNDLES 32 (Makefile default then)
     - +2.274
     - 0.000
     - none
     - none
     - none
     - 48,074 cells, 3.54 mm2, 51%
     - run1.rst
   * - ci1
     - 9d1bcba
     - placement (landing test), BUNDLES 32
     - +2.291
     - 0.000
     - none
     - none
     - none
     - 48,074 cells
     - run1.rst
   * - run2
     - 7454bbb
     - placement, BUNDLES 16
     - +0.914
     - 0.000
     - none
     - none
     - none
     - 42,013 cells, 3.45 mm2, 51%
     - run2.rst
   * - signoff1
     - 46cad3d
     - whole sign-off on the routed layout, BUNDLES 16
     - +0.019 (sign-off, all modes and corners)
     - 0.000
     - -0.020 (shift, ff)
     - 7,129 at global route, 0 after detailed routing
     - 12 markers (ct.1_b 10, npc.2 2)
     - 42,004 cells, 0.86 mm2 of cells, 51%
     - signoff1.rst
   * - signoff2
     - 9618f5e
     - whole sign-off on the routed layout, BUNDLES 16
     - -0.058 (sign-off, one SRAM read)
     - -0.058
     - +0.054
     - 7,392 at global route, 0 after detailed routing
     - 1 marker (npc.2)
     - 42,004 cells, 0.88 mm2 of cells, 51.7%
     - signoff2.rst
   * - signoff3
     - bb581ca
     - stopped after 10 minutes: the netlist checks could not read the final netlist
     - met (sign-off, before the stop)
     - 0.000
     - met
     - 7,392 at global route, 0 after detailed routing
     - not run
     - 42,004 cells
     - signoff3.rst
   * - signoff4
     - c609214
     - whole sign-off on the routed layout, BUNDLES 16
     - +0.367 (sign-off, all modes and corners)
     - 0.000
     - +0.052
     - 7,392 at global route, 0 after detailed routing
     - none
     - 42,004 cells, 0.88 mm2 of cells, 51.7%
     - signoff4.rst
   * - mutants1
     - working tree on d8ab0ee (bench changes of mutants.rst)
     - RTL bench, coverage and mutants
     - none
     - none
     - none
     - none
     - none
     - none
     - mutants.rst
   * - equiv1
     - working tree on d8ab0ee
     - equivalence of the placed netlist with the RTL, BUNDLES 16, and its bad case
     - none
     - none
     - none
     - none
     - none
     - 42,013 cells, 55,476 tap cells left out of the compared netlist
     - equivalence.rst
   * - gates1
     - working tree on d8ab0ee, before the stimulus streams were committed
     - sign-off gate-level runs of the bench on the synthesized and final netlists in build/amux, 24 of 24 pass, counts as on the RTL
     - none
     - none
     - none
     - none
     - none
     - none
     - rtl_bench.rst
   * - sweep1
     - working tree on d8ab0ee, before the stimulus streams were committed
     - seed sweep on the RTL, 12 runs, seeds 1 to 20, 240 of 240 pass
     - none
     - none
     - none
     - none
     - none
     - none
     - seed_sweep.rst
   * - fn5
     - working tree on d8ab0ee, before the stimulus streams were committed
     - sign-off design, bench, coverage and mutants: lines 98.9%, branches 97.9%, mutants 26 of 30 and 18 of 20
     - none
     - none
     - none
     - none
     - none
     - none
     - rtl_bench.rst
   * - antenna
     - working tree on d8ab0ee
     - route, repair and final layout from signoff4's clock trees; sign-off's electrical, antenna, slack and routing checks only
     - +0.176 (sign-off, all modes and corners)
     - 0.000
     - +0.040
     - 8,122 at global route, 0 after detailed routing
     - not run (routing check clean)
     - 282 buffers at SRAM inputs, 390 diodes fewer
     - antenna.rst
   * - sweep2
     - 8f60054 (bench), tree at 339f1e7
     - seed sweep on the RTL, 12 runs, seeds 1 to 20, 240 of 240 pass
     - none
     - none
     - none
     - none
     - none
     - none
     - seed_sweep.rst
   * - fn-merge2
     - 8f60054
     - sign-off design, bench, coverage, mutants and gate-level runs: lines 98.9%, branches 97.9%, mutants 27 of 30 and 19 of 20, gate-level 24 of 24
     - none
     - none
     - none
     - none
     - none
     - none
     - mutants.rst
   * - antenna2
     - working tree on 877c410
     - repair stage only, on antenna's routed layout, routed repair at eight rounds; final layout and sign-off not run
     - +0.128 (repair stage, margin held)
     - 0.000
     - +0.058 (repair stage)
     - none
     - clean (layout tool)
     - 3 data pins over the slew limit before the last sizing round, against 26 in antenna
     - antenna.rst
   * - clock_structure
     - working tree after d8ab0ee
     - final layout and sign-off groups slack, electrical, clocks; BUNDLES 16
     - -0.152 (sign-off, one SRAM read)
     - -0.333
     - +0.057
     - first global-route pass 9,248, 0 after detailed routing
     - not run
     - 42,004 cells, 1.07% hold buffers
     - clock_structure.rst
   * - signoff5
     - d442f81
     - whole sign-off from a clean checkout, drc and project checks not recorded
     - slack 45 of 45 items pass
     - none
     - pass
     - none
     - not recorded
     - 42,004 cells
     - signoff5.rst
   * - clock_structure_2 a2
     - working tree on ea3d1d4
     - final, then slack, electrical and clocks of the sign-off
     - met
     - none
     - met
     - none
     - not run
     - electrical: 57 slew pins at ss
     - clock_structure_2.rst
   * - clock_structure_2 a3
     - working tree on ea3d1d4
     - final, then slack, electrical and clocks of the sign-off
     - met
     - none
     - met
     - none
     - not run
     - electrical: 139 slew pins, 2 capacitance
     - clock_structure_2.rst
   * - clock_structure_2 a4
     - working tree on ea3d1d4
     - final, then slack, electrical and clocks of the sign-off
     - -1.190
     - none
     - met
     - none
     - not run
     - electrical: 66 slew pins
     - clock_structure_2.rst
   * - clock_structure_2 a5
     - working tree on ea3d1d4
     - final, then slack, electrical and clocks of the sign-off
     - -0.002
     - none
     - met
     - none
     - not run
     - electrical: 27 slew pins
     - clock_structure_2.rst
   * - clock_structure_2 a6
     - working tree on ea3d1d4
     - final, then slack, electrical and clocks of the sign-off
     - not run
     - none
     - not run
     - none
     - not run
     - electrical: not run
     - clock_structure_2.rst
   * - clock_structure_2 a7
     - working tree on ea3d1d4
     - final, then slack, electrical and clocks of the sign-off
     - -1.281
     - none
     - met
     - none
     - not run
     - electrical: 65 slew pins
     - clock_structure_2.rst
   * - clock_structure_2 a8
     - working tree on ea3d1d4
     - final, then slack, electrical and clocks of the sign-off
     - met
     - none
     - met
     - none
     - not run
     - electrical: 53 slew pins at ss, 1 at tt
     - clock_structure_2.rst
   * - release-1.0
     - 3baa7ec
     - whole sign-off and project checks from a clean checkout
     - +0.110 (every mode and corner)
     - 0
     - +0.053
     - none
     - clean
     - 42,004 cells, 893,824 um2, 0.75% hold buffers
     - release-1.0.rst
   * - reset_tree
     - working tree on a28a560
     - final layout, no sign-off
     - +0.125
     - 0
     - +0.064
     - none
     - clean (layout tool)
     - 3,523,074 um2 design area, 5 slew pins on one reset trunk net
     - reset_tree.rst
   * - sram_reads
     - working tree on a28a560
     - floorplan to final with the read capture cells placed at their dout pins; project checks of the reads, clock tree and skew schedule
     - +0.124 (final stage report), worst read +4.183
     - 0.000
     - +0.065
     - 5,656 left by the incremental global route (a28a560 9,535)
     - 0 after repair (router)
     - 3,519,842 um2, 52%
     - sram_reads.rst
   * - clock_structure_3 b3
     - working tree on 3df794c
     - final, then slack, electrical, clocks, equiv and antenna of the sign-off
     - +0.096
     - 0
     - +0.087
     - none
     - clean
     - electrical: 35 slew pins at ss on SRAM feeds and one reset trunk
     - clock_structure_3.rst
   * - clock_structure_3 b5
     - working tree on 80b62c0
     - final
     - -0.761
     - -7.505
     - +0.066
     - none
     - clean
     - clk_core skew 0.620
     - clock_structure_3.rst
   * - clock_structure_3 b9
     - working tree on 80b62c0, as 31a9521
     - final, then slack, electrical, clocks, equiv, antenna and routing of the sign-off
     - +0.154
     - 0
     - +0.096
     - none
     - clean
     - electrical: 4 slew pins at ss on the scan_en tree
     - clock_structure_3.rst
   * - clock_structure_3 b10
     - working tree on 31a9521
     - repair stage and final on b9's routed layout, then slack and electrical of the sign-off
     - +0.176 (every mode and corner)
     - 0
     - +0.102
     - none
     - clean
     - electrical clean
     - clock_structure_3.rst
   * - release-1.1a
     - b898979
     - whole sign-off from a clean checkout, stopped after the sign-off's clocks check failed
     - +0.176 (every mode and corner)
     - 0
     - +0.102
     - none
     - clean (router)
     - clocks: 8 register clock pins at 165 ps against 150 at tt
     - clock_structure_3.rst
   * - clock_structure_3 b11
     - working tree on b898979, as cb128fd
     - final, then slack, electrical and clocks of the sign-off
     - +0.936 (every mode and corner)
     - 0
     - +0.082
     - none
     - clean
     - 1,320 clk_core gates after cloning
     - clock_structure_3.rst
   * - release-1.1b
     - 9c4411b
     - whole sign-off and project checks from a clean checkout
     - +0.936 (every mode and corner)
     - 0
     - +0.082
     - none
     - ct.1_b, 36 markers
     - 887,238 um2 of cells, 5.83 m of wire, 164.0 mW
     - release-1.1.rst
   * - clock_structure_3 b13
     - working tree on cb128fd, as cd48983
     - final, then make check-clock-tree
     - +0.369 (flow's report)
     - 0
     - +0.071
     - none
     - clean (router)
     - 0 router contacts on the first SET_B port of sdfstp
     - clock_structure_3.rst
   * - release-1.1c
     - fbbfab8 (sign-off configuration eaba0c8)
     - whole sign-off and project checks on a clean checkout's build
     - +0.487 (every mode and corner)
     - 0
     - +0.065
     - none
     - clean
     - clocks: 8 pins at 153.8 ps at tt; electrical: 7 slew pins at ss
     - release-1.1.rst
   * - clock_structure_3 b14
     - working tree on dc7bef8, as d72c203
     - final, then make checks
     - +1.296 (flow's report)
     - 0
     - +0.076
     - none
     - clean (router)
     - worst trunk slew 0.448 ns at ss, worst clock pin 0.150 ns at tt (own reading)
     - clock_structure_3.rst
   * - release-1.1d
     - 06dad46
     - whole sign-off and project checks on a clean checkout's build, then the release run
     - +1.366 (every mode and corner)
     - 0
     - +0.073
     - none
     - clean
     - SIGNOFF PASS, and SIGNOFF PASS with --release; release 1.1
     - release-1.1.rst
   * - length_field trials 1 to 8
     - working tree on 37da9bf to 7616888
     - the change's stages on release 1.1's final layout, trial 5 to a whole sign-off
     - +1.296 (flow's report)
     - 0
     - +0.076
     - none
     - clean (router)
     - nets_rerouted from 269 to 126, cells_added from 86 to 33
     - length_field.rst
   * - release-1.2a
     - 473de2f
     - whole sign-off and project checks of release 1.1 and of the change on a clean checkout's build, then the release run of the change
     - +1.366 (every mode and corner)
     - 0
     - +0.073
     - none
     - clean
     - release 1.1 SIGNOFF PASS; the change SIGNOFF OPEN on goals (nets_rerouted 126 against 118); release 1.2
     - length_field.rst
   * - length_field trial 9, so-lf20
     - working tree on 72689e4, committed as b02f2f0
     - the revised change stages on release 1.1's final layout, and a whole sign-off of the change's configuration
     - +1.366 (every mode and corner)
     - 0
     - +0.073
     - none
     - clean
     - nets_rerouted 69 (DEF difference 70), cells_added 24, no cell taken out; goals failed only on the stale pending row
     - length_field.rst
   * - release-1.2.1a
     - eb139d1
     - whole sign-off and project checks of release 1.1 and of the change on a clean checkout's build, then the release run of the change
     - +1.366 (every mode and corner)
     - 0
     - +0.073
     - none
     - clean
     - release 1.1 SIGNOFF PASS; the change SIGNOFF PASS (nets_rerouted 69, cells_added 24), and SIGNOFF PASS with --release; release 1.2.1
     - length_field.rst
   * - core100-a1
     - working tree on 258b6a2, committed with d2e5075
     - release 1.2.1's routed layout timed at 10 ns, both modes, every corner
     - -0.644 (func, ss; 185 endpoints)
     - -35.372
     - passes
     - none
     - none
     - release 1.2.1's layout, unchanged
     - core100.rst
   * - core100-a2
     - working tree on 258b6a2
     - the grade's unchanged RTL synthesized, placed and globally routed at 10 ns
     - -4.325 placed before repair, -1.436 after it (ideal clocks), -1.556 at global route
     - -209.6, -30.9, -45.1
     - none
     - 9,999 gcell edges over the adjusted capacity, all with free tracks
     - none
     - 42,479 cells, 15,315 registers
     - core100.rst
   * - core100-b0 to b3
     - working tree on 1bf5ee2 to a5d1367
     - the grade with its RTL patch, from synthesis to the final layout
     - +0.419 at global route (b0); final +0.217 (b1), +0.902 (b2, b3)
     - 0
     - +0.084 (b2, b3)
     - 7,366 to 8,685 gcell edges over the adjusted capacity, all with free tracks
     - b1: 194 off-grid markers at the pins; b2, b3 clean
     - 15,761 registers; b3 SIGNOFF FAIL on electrical only (2 pins at 0.510 ns against 0.5)
     - core100.rst
   * - core100-b4
     - working tree on 9911c93, committed as f350773 and aa278ff
     - the grade with the slew ECO, then a sign-off of electrical and slack
     - +1.051 (every mode and corner)
     - 0
     - +0.079
     - none
     - clean (router)
     - 253, 17 and 3 drivers sized; electrical 19 of 19
     - core100.rst
   * - power-1.1
     - 258b6a2 to 7d4c760 (release 1.1's layout, final DEF unchanged)
     - sign-off's power check alone on release 1.1's build
     - none
     - none
     - none
     - none
     - none
     - 164.378 mW, clock network 34.9 mW, SRAMs 95.6 mW
     - core100.rst
   * - release-2.0a
     - 7d4c760
     - make signoff-core100 on a clean clone's build, then the release run of the grade
     - +1.051 (every mode and corner)
     - 0
     - +0.079
     - none
     - clean
     - SIGNOFF PASS, 30 passed, every project check passing, then SIGNOFF PASS with --release (31 passed); release 2.0
     - core100.rst
   * - xcorr-before, xcorr-pairs, xcorr-correlated, xcorr-release
     - working tree on 589539a, committed as b2870ec
     - the flow's extraction of release-2.0a's final layout against sign-off's, a DEF of wire pairs,
       and the new extraction setting both ways
     - none
     - none
     - none
     - none
     - none
     - median sign-off/flow capacitance 0.837 at ss before, 1.000 after at every corner
     - extraction.rst
   * - lp-a1
     - working tree on 293cb59, committed as 8b6a168 and f7652ea
     - SRAM port gates with release 2.0's extraction and slew share, then a whole sign-off
     - +0.126
     - 0
     - +0.068
     - none
     - clean
     - 140.67 mW; 29 passed, rebuilt and record failed (no views or row yet)
     - release-2.1.rst
   * - lp-b1
     - working tree on 02cca20 (grade/core100_lp/bank_gates.patch)
     - SRAM port gates and 240 bank gates, sign-off's extraction, share 1.0
     - -0.238
     - 20
     - +0.090
     - none
     - not run
     - 127.40 mW; slack and electrical failed
     - release-2.1.rst
   * - lp-b2
     - working tree on 02cca20
     - lp-b1 without the free-page map and sequence number gates
     - -0.854 (flow, after the routed repair)
     - not run
     - not run
     - none
     - not run
     - stopped after the routed repair
     - release-2.1.rst
   * - lp-s, lp-b3
     - working tree on 02cca20, committed as f7652ea (lp-s) and 43773e4 (lp-b3)
     - SRAM port gates alone (lp-s), and with the free-list link and descriptor gates (lp-b3), sign-off's extraction, share 1.0, net splitting
     - +0.135 and +0.210
     - 0
     - +0.068 and +0.072
     - none
     - not run
     - 140.66 and 134.18 mW; slack, electrical, clocks and power passed
     - release-2.1.rst
   * - release-2.1a
     - 43773e4
     - make signoff on a clean clone: releases 1.1, 1.2.1, 2.0 and 2.1, then the release run of 2.1
     - +0.210 (2.1, every mode and corner)
     - 0
     - +0.072
     - none
     - clean
     - SIGNOFF PASS for all four (30, 31, 30, 30 passed) and 31 passed with --release; 134.18 mW; two project checks missed on 2.1's layout
     - release-2.1.rst
   * - mends-a
     - 72eec02 (layouts built from 8bd2671 on)
     - the mended RTL with moved pins: sign-off of releases 1.1 and 1.2.1, 2.0 stopped in DRC
     - +0.552 (1.1 and 1.2.1), +0.099 (2.0, flow), -0.454 (2.1, flow)
     - 0 (1.1)
     - +0.076
     - none
     - clean (1.1, 1.2.1)
     - SIGNOFF PASS amux: 30 passed and amux_length_field: 31 passed; set aside because 97 pins had moved
     - rtl_mends.rst
   * - mends-b
     - 4009561
     - the mended RTL with release 1.1's pins: sign-off of release 1.1; 1.2.1, 2.0 and 2.1 from the flow's figures
     - +1.267 (1.1), -1.057 (2.0, flow), -0.422 (2.1, flow)
     - 0 (1.1), -48.8 (2.0), -4.1 (2.1)
     - +0.083 (1.1)
     - none
     - clean (1.1)
     - SIGNOFF FAIL amux: 29 passed, failed electrical (4 pins at 0.533 ns slew against 0.5); 1.2.1's ECO rerouted 204 nets against its goal of 118; 2.0 and 2.1 not closed
     - rtl_mends.rst
   * - mends-c
     - 14307b0
     - release 1.1 with the last slew ECO on sign-off's extraction, signed off with --record; release 1.2.1's ECO on it
     - +1.267
     - 0
     - +0.083
     - none
     - clean
     - SIGNOFF PASS amux: 30 passed, every project check passing, 165.5 mW; 1.2.1's ECO rerouted 222 nets against 118
     - rtl_mends.rst
   * - mends-d
     - 1ab3e45 (layouts built from 136ae1a on)
     - the mended RTL: long nets of late paths on met3-met4 in the grades, the builder's header registers held and one cell moved in release 1.1, a clock gate copied in release 2.1; each release signed off alone on this checkout's build
     - +0.179 (1.1), +0.175 (1.2.1), +0.288 (2.0), +0.059 (2.1)
     - 0
     - +0.114 (1.1), +0.073 (2.0), +0.071 (2.1)
     - none
     - clean
     - SIGNOFF PASS amux: 30 passed, amux_length_field: 31 passed (16 cells added, 52 nets rerouted), amux_core100: 30 passed (after the views were updated), amux_core100_lp: 30 passed (135.43 mW); the first sign-offs of 1.1 (routing), 2.0 (rebuilt views) and 2.1 (clocks) failed and were mended; release 2.1's project checks missed clk_pkt's insertion and three SRAM clock offsets
     - rtl_mends.rst
   * - cu-a
     - 856be19 to a1c68ca (this checkout's build)
     - the CU timer mend in all four releases: layouts built again, release 1.1 without a moved cell, release 1.2.1's ECO mapped onto the new multiplexers, a clock trim on sign-off's extraction tried on release 2.1 and left out
     - +0.327 (1.1, final stage), +0.340 (2.0, final stage)
     - 0
     - +0.077 (1.1), +0.114 (2.0)
     - none
     - clean
     - release 1.1's first sign-off stopped (its final DEF rebuilt under it); project checks of every release passing except release 2.1's skew schedule (u_tpl.g_ram[0] clk1 +0.168); rules bench 40 of 40, cu_overload failing on the RTL before the mend
     - cu_timer.rst
   * - cu-b
     - a1c68ca (clean clone, ``make signoff SIGNOFF_JOBS=10``)
     - the four layouts of run cu-a built again, equal by checksum, and each release signed off with --record, with its project checks beside it
     - +0.329 (1.1), +0.329 (1.2.1), +0.265 (2.0), -0.451 (2.1)
     - 0
     - +0.084 (1.1), +0.110 (2.0), +0.069 (2.1)
     - none
     - clean
     - SIGNOFF PASS amux: 30 passed, amux_length_field: 31 passed (18 cells added, 61 nets rerouted), amux_core100: 30 passed; SIGNOFF FAIL amux_core100_lp: 29 passed, failed slack (137.42 mW); release 2.1's --release run stopped; project checks passing except release 2.1's skew schedule
     - cu_timer.rst
   * - cu-c
     - d0bc94c (this checkout's build)
     - release 2.1 with long nets on paths within 0.5 ns of failing routed again before the routed repair, signed off alone with --record and its project checks beside it
     - +0.192 (final stage)
     - 0
     - +0.069
     - none
     - clean
     - SIGNOFF PASS amux_core100_lp: 30 passed (137.43 mW); project checks passing except the skew schedule (u_tpl.g_ram[0] clk1 +0.171)
     - cu_timer.rst
   * - pd-a
     - f05f7b0 to 48b510c (this checkout's build)
     - the eight-entry pending list in all four releases: layouts built again, release 1.2.1's ECO mapped onto release 1.1's new multiplexers, release 2.0's long clk_cell tap net split after five trials, release 2.1's slew ECO extended to the scan trees
     - +0.079 (1.1), +0.135 (2.0), +0.238 (2.1), final stage
     - 0
     - +0.081 (1.1), +0.083 (2.0), +0.078 (2.1)
     - none
     - clean
     - release 2.1's first sign-off failed electrical (10 SCE pins at 1.53 ns) and was stopped; rules bench 71 of 72 on rtl/ with egress_rate seed 16 listed, every run on the copies at 10 ns
     - egress_pending.rst
   * - pd-b
     - 48b510c (this checkout's build, one release at a time)
     - each release signed off with --record and its project checks beside it; no whole ``make signoff`` from a clean checkout and no --release run
     - +0.080 (1.1), +0.104 (2.0), +0.240 (2.1)
     - 0
     - +0.070 (1.1), +0.082 (2.0), +0.076 (2.1)
     - none
     - clean
     - SIGNOFF PASS amux: 30 passed; SIGNOFF PASS amux_core100: 30 passed; SIGNOFF PASS amux_core100_lp: 30 passed (2.1: 134.42 mW); every project check passing; release 1.2.1 failed electrical (5 pins at 0.516 ns on u_builder.udp_length[1]) and its scan shift check, and was stopped before its LVS and DRC ended
     - egress_pending.rst
   * - sg-a
     - e13431a (clean clone, ``make signoff SIGNOFF_JOBS=10``)
     - the whole sign-off: the three layouts built again, equal to run pd-a's by checksum, release 1.2.1's ECO with its touched nets held to 75% of the transition limit, each release signed off with --record and its project checks beside it, and release 2.1's --release run
     - +0.080 (1.1, 1.2.1), +0.104 (2.0), +0.240 (2.1)
     - 0
     - +0.070 (1.1, 1.2.1), +0.082 (2.0), +0.076 (2.1)
     - none
     - clean
     - SIGNOFF PASS amux: 30 passed; SIGNOFF PASS amux_length_field: 31 passed (23 cells added, 85 nets rerouted); SIGNOFF PASS amux_core100: 30 passed; SIGNOFF PASS amux_core100_lp: 30 passed (134.42 mW); release 2.1's --release run SIGNOFF PASS amux_core100_lp: 31 passed; every project check passing
     - egress_pending.rst
   * - eg-t
     - scratch copy of rtl/ at e13431a with runs/egress_copy_buffer.patch
     - rules bench, reverse unit bench, top-level bench and coverage on the RTL at 12 ns
     - none
     - none
     - none
     - none
     - none
     - egress_rate seeds 1 to 32 and egress_rate_mixed 1 to 48 without an idle cycle; CU timer scan later under overload and slower short cells in the reverse unit bench; not synthesized
     - egress_pending.rst
   * - mu-c
     - rtl/ of e13431a with each patch of tests/mutants/cu_timer
     - rules bench and reverse unit bench on nine mutants of the CU timer mend
     - none
     - none
     - none
     - none
     - none
     - 7 of 9 caught, 05 and 06 survived; with the reverse unit bench's new step 9 of 9 caught, rtl/ and the copies passing
     - cu_timer.rst
   * - ct-a
     - 112661e (``make signoff-core100 SIGNOFF_JOBS=10``, new build folder)
     - release 2.0's layout from synthesis with a repeater on the single-load clk_cell tap net of 1.24 mm, signed off with --record and its project checks beside it; releases 1.1 and 2.1 built beside it with unchanged final DEFs
     - +0.105 (2.0)
     - 0
     - +0.082 (2.0)
     - none
     - clean
     - SIGNOFF PASS amux_core100: 30 passed; every project check passing; clock-net slew on the sign-off's parasitics worst 0.442 ns (clk_cell 0.390, was 0.450 on the layout of run sg-a)
     - core100.rst
   * - ow-a
     - 315bc2a to f8f3531 (this checkout's build, 4 threads a layout)
     - the three layouts from synthesis of the mended packer, three trials of release 1.1's routed repair (ow-t1 to ow-t3), release 1.2.1's ECO mapped again
     - +0.012 (1.1), +0.081 (2.0), +0.086 (2.1), flow's final timing
     - 0
     - +0.063 (1.1), +0.044 (2.0), +0.061 (2.1)
     - none
     - clean
     - final DEFs a731ecef...4ebe, b684e6d8...4c76, 85e794c2...35b3; the flow's reports listed clk_pkt trunk nets of 34 (1.1) and 26 (2.1) loads over the fanout limit of 20, not read before run sg-b
     - packer_order.rst
   * - mu-d
     - rtl/ of e2e24ca with mutants 10 and 11 of tests/mutants/cu_timer
     - rules bench runs pad_order, cu_overload, cu_order and cu_own_order, and the reverse unit bench at 32, 16 and 48 bundles
     - none
     - none
     - none
     - none
     - none
     - 10 caught by cu_own_order (6 of 8 seeds) and the reverse unit bench; 11 passes the rules bench and is caught by the reverse unit bench's flag check only
     - packer_order.rst
   * - sg-b
     - 814e4c5 (clean clone, ``make signoff SIGNOFF_JOBS=10``)
     - the three layouts rebuilt with run ow-a's final DEFs, release 1.1 signed off; stopped during release 1.2.1's sign-off
     - as ow-a
     - 0
     - as ow-a
     - none
     - clean
     - SIGNOFF FAIL amux (not signed off): 29 passed; failed: electrical (clk_pkt_trunk_2/X fanout 34 against 20 in all six items); releases 1.2.1, 2.0 and 2.1 not signed off
     - packer_order.rst
   * - ow-b
     - e2e24ca to 2a95f6f (this checkout's build, 4 threads a layout)
     - the three layouts again from the ECO stage with wide trunk nets split and the grades' long clock tap nets and SRAM feeds cut; ``signoff run --only electrical,slack`` and the project's clock checks on each candidate
     - +0.015 (1.1), +0.106 (2.0), +0.083 (2.1), flow's final timing
     - 0
     - +0.069 (1.1), +0.044 (2.0), +0.053 (2.1)
     - none
     - clean
     - final DEFs 3818370b...2665, 3b2c9f67...bc14, 6c078fab...eb7e; release 2.0's clk_pkt insertion +0.157 ns and clk_core_trunk_net_32 0.457 ns on its own extraction, release 2.1's clk_core insertion +0.197 ns, against 0.15 and 0.45
     - packer_order.rst
   * - sg-c
     - 2a95f6f (clean clone, ``make signoff SIGNOFF_JOBS=10``, new build folder)
     - the three layouts rebuilt with run ow-b's final DEFs (both sums matched), release 1.1 signed off with its project checks beside it; stopped during release 1.2.1's sign-off; CI on a clean clone of the same commit beside it
     - +0.018 (1.1)
     - 0
     - +0.058 (1.1)
     - none
     - clean (1.1)
     - SIGNOFF FAIL amux (not signed off): 22 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, all from an instance and a net both named clk_pkt_trunk_net_2_copy; CI 15 of 15 passed
     - packer_order.rst
   * - sg-d
     - 7b9ee82 (this checkout's build)
     - releases 1.1, 2.0 and 2.1 signed off with --record side by side (6, 4 and 4 jobs), the project's checks run after them; release 1.2.1 and the --release run not made
     - +0.018 (1.1), +0.082 (2.1)
     - 0
     - +0.069 (1.1), +0.053 (2.1)
     - none
     - clean (2.1)
     - SIGNOFF PASS amux_core100_lp: 30 passed (142.37 mW); releases 1.1 (22 passed) and 2.0 (15 passed) had not ended at the session end, no check failed
     - packer_order.rst
