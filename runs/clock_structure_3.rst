clock_structure_3: cloned gates, spans ended by load and the packet clock at its registers
=========================================================================================

These runs change the causes that run clock_structure_2 left: large clock gates spanning the
strip, clk_pkt entering 2.9 mm of trunk away from its registers, trunk spans loaded with 9 to 16
taps, and an SRAM read captured far from its pins. Each is `make final` in a build of its own
from synthesis (BUNDLES 16, four threads), then `make check-clock-tree` on the final layout and,
where named, `signoff run signoff/amux.toml --only slack,electrical,clocks,equiv,antenna` with its
own output folder. Latencies are at ss without derates, from the final SPEF.

Causes in release-1.0
---------------------

- u_extractor.u_stage_gate clocks 317 registers over the south lane, the center band and the
  north lane, and each FIFO word gate 32 to 41 registers spread by bit over 0.6 to 1.3 mm. Their
  branch stage and long branch nets set the latest registers of clk_core (4.15 ns) and clk_pkt,
  and 53 of the 57 slew misses.
- The clk_pkt port sat at x 4.84 mm, while 1,279 of its 1,450 registers lay at x 2.0 to 3.75 mm.
- clk_core trunk spans carried 9 to 16 taps and 250 to 300 fF (clk_core_trunk_8: 0.76 ns with
  0.46 ns of slew), and every extracted stage came out about 0.07 ns later than its estimate, which
  the clock stage did not count.
- The worst setup path of release-1.0 (+0.110 ns) was the read of u_pool.g_ram[3] port 1 through
  13 buffers (runs sram_reads and reset_tree cover the reads and the resets).

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - run
     - change
   * - b1
     - Gates cloned by place (up to eight registers in one 120 um square), trunk spans ended at
       230 fF, MAC pins over P1 and P2 with clk_pkt at their channel, and the ingress FIFO's
       entries held in the north lane under the pins. Stopped at global route: 14% of the die
       over capacity, up to 649% in the channel between P1 and P2, where the entries' reads to the
       matcher crossed the row.
   * - b2
     - MAC pins over P0 and P1 with clk_pkt at their channel (x 2.87 mm), entries left to the
       placer, spans at 250 fF with 0.25 fF/um. Routed clean, but the clock stage balanced on
       the placement estimate, so every domain came out late.
   * - b3
     - The clock stage adds 0.07 ns per trunk repeater above a tap to its estimate, the north
       lane east gets a second line up the channel between P3 and T, clk_pkt gets lines into
       the center band and the south lane, and the reset trees of run reset_tree are in.
   * - b4
     - SRAM feeds driven by a feed tap on the trunk line, since the feed wires loaded the south
       trunk net to 422 fF, and the taps balanced 0.2 ns below the target. A clkbuf_2 root cell
       then drove clk_core's lines directly. Not routed further.
   * - b5
     - b4 with the root clkbuf_16 only where more than 0.3 ns is missing, as in b3, the reset
       span at 500 um, and the SRAM read capture cells placed at their pins (run sram_reads).
   * - b6
     - b5 with the early leaves held back against the latest register rather than the 99th
       percentile, and each reset synchronizer tied high by a conb_1 of its own.
   * - b7
     - b6 with the matcher held in the center band between P0 and P2. Stopped at placement:
       -3.62 ns on the configuration bus's reads of the matcher's port table, which cfg_bus at
       x 1.24 mm reached over 2 mm each way.
   * - b8
     - b7 with cfg_bus held in the center band west of P0 as well. Stopped at placement: -3.18 ns
       and -260 ns TNS in bundle_mux.
   * - b9
     - b6 with cfg_bus held in the center band within 400 um of P0's west edge and the matcher
       left to the placer. This is the flow of release 1.1 up to the repair stage.
   * - b10
     - b9 with the scan_en and scan_mode trees repaired in the repair stage with the ports' case
       analysis counted, after sign-off found four pins of the scan_en tree at up to 1.73 ns
       against 1.5 in b9.
   * - b11
     - b10 with a gate's register group halved across its longer side while its estimated load
       passes 42 fF, after the first release run (release-1.1a, commit b898979) failed the
       sign-off's clock check on eight register clock pins at 165 ps against 150 ps at typical,
       all under u_packer.g_conn[45].u_gate.u_gate.
   * - b12
     - b11 with a run-time copy of the cell LEF in which the first SET_B port of sdfstp is an
       obstruction with the contact that the kit's LEF leaves out, after release-1.1b failed DRC
       on ct.1_b there. The placement changed with the pin shapes, and the routed repair rounds
       rerouted a clk_core trunk net after the clock trims, so the latest register moved from
       3.687 to 3.836 ns (skew 0.677 ns).
   * - b13
     - b12 with the late branches and early leaves trimmed again after the routed repair rounds
       (40 leaves held back). This is the flow of release-1.1c.
   * - b14
     - b13 with hand-placed clock and reset cells set back at their places after legalization, and
       the trunk and tap nets of both kinds of tree kept to met3 and met4, after release-1.1c
       failed on a reset leaf 446 um from its registers, a clock gate 90 um from its group and a
       trunk net rerouted on met1 and met2 (below). This is the flow of release-1.1d.

Results
-------

Mean register latency at ss in ns with the skew in brackets, from `make check-clock-tree` on the
final layout, then the final setup and hold slack of the flow's own report.

.. list-table::
   :header-rows: 1

   * - run
     - clk_core (3.5)
     - clk_cell (3.0)
     - clk_pkt (3.0)
     - clk_ring (3.0)
     - setup
     - hold
   * - release-1.0
     - 3.748 (0.714)
     - 3.040 (0.331)
     - 3.263 (0.586)
     - 2.958 (0.121)
     - +0.110
     - +0.053
   * - b2
     - 3.747 (0.676)
     - 3.041 (0.296)
     - 3.229 (0.503)
     - 2.938 (0.209)
     - not read
     - not read
   * - b3
     - 3.494 (0.595)
     - 2.962 (0.278)
     - 3.119 (0.437)
     - 2.989 (0.179)
     - +0.096
     - +0.087
   * - b5
     - 3.482 (0.620)
     - 2.986 (0.255)
     - 3.017 (0.286)
     - 2.958 (0.202)
     - -0.761
     - +0.066
   * - b6
     - 3.491 (0.607)
     - 3.040 (0.237)
     - 2.967 (0.364)
     - 2.946 (0.167)
     - -1.232
     - +0.052
   * - b9
     - 3.466 (0.539)
     - 3.020 (0.251)
     - 3.019 (0.260)
     - 2.920 (0.137)
     - +0.154
     - +0.096
   * - b11
     - 3.475 (0.481)
     - 3.065 (0.218)
     - 3.022 (0.298)
     - 3.049 (0.131)
     - +0.906
     - +0.085
   * - b12
     - 3.507 (0.677)
     - 3.019 (0.208)
     - 3.009 (0.237)
     - 3.054 (0.131)
     - +0.369
     - +0.083
   * - b13
     - 3.492 (0.553)
     - 3.019 (0.208)
     - 3.009 (0.237)
     - 3.054 (0.131)
     - +0.369
     - +0.071
   * - b14
     - 3.481 (0.534)
     - 3.080 (0.269)
     - 3.055 (0.331)
     - 3.041 (0.135)
     - +1.296
     - +0.076

The b6 figures are the repair stage's own reading of its last extraction, since the check was not
run on that layout. b4 was not routed past the clock stage's reading, where its root clkbuf_2
drove clk_core's seven lines. b1, b7 and b8 stopped at placement or global route.

In b9 sign-off (`--only slack,electrical,clocks,equiv,antenna,routing`) passed slack on every mode
and corner, equivalence with the clones and antennas, and found electrical open on four pins of
the scan_en tree:

::

   OPEN  electrical   17 of 19 items passed, 275 s
           fail slew/func/ss_100C_1v60: 4 pins over; worst rebuffer1007/A 1.728 ns (at most 1.5)
   PASS  slack        45 of 45 items passed, 276 s

The net (577 fF) is a detour of the scan_en tree in the north lane, which the clock gate clones
made larger. The flow holds scan_en and scan_mode constant by case analysis in both modes, so no
repair after the clock stage saw its slew. b10 lifts that case analysis in the repair stage while
the limits of the two trees are repaired (3 slew misses found, 33 buffers in 13 nets, 13 cells
sized up) and routes the repairs. On b10 the sign-off found no electrical miss and passed slack
on every mode and corner (setup +0.176 ns, hold +0.102 ns):

::

   FAIL  electrical   19 of 20 items passed, 262 s
           fail pending/slew/*: nothing fails under the pending row amux:electrical:slew/*: remove the row
   PASS  slack        45 of 45 items passed, 262 s

The pending rows of release-1.0 were removed with it.

b10 went into the first release run, release-1.1a (commit b898979, `make signoff` from a clean
checkout). It reproduced b10's final DEF byte for byte, and the sign-off passed every check up to
the clocks check, which failed:

::

   FAIL  clocks       26 of 28 items passed, 492 s
           fail slew/func/tt_025C_1v80: 165.02 ps (at most 150), u_packer.g_conn[45].armed$_DFF_PP0_/CLK; 8 of 15315 pins over

The eight registers of that gate were one group of its 120 um square and spread over it, about
75 fF, where sdlclkp_4 keeps 150 ps at typical up to about 47 fF. b11 splits such groups. On b11
the sign-off passed clocks 28 of 28, electrical 19 of 19 and slack 45 of 45 (setup +0.936 ns,
hold +0.082 ns), and the worst register clock pin at typical came to 0.143 ns on the flow's own
extraction. b11 went into release-1.1b, which failed only DRC (ct.1_b on router contacts beside a
contact that the kit's LEF leaves out), and b13 into release-1.1c (runs/release-1.1.rst).

The stage delays of b11 (all domains, extracted at ss) are 0.28 to 0.59 ns for the trunk
repeaters, 0.22 to 0.42 ns for taps, 0.22 to 0.38 ns for leaves and 0.28 to 0.48 ns for gates,
with output slews up to 0.40, 0.29, 0.16 and 0.25 ns. The clones add about 29,000 um2 of cell
area.

Release-1.1c's misses traced on its layout (b13)
------------------------------------------------

The two slew misses of release-1.1c were read on b13's databases stage by stage:

- rst_core_leaf_155 drove three registers of u_packer.counter[0] at y 82 to 90 um but stood at
  (2554, 530), in the center band. The reset tree placed it at its registers' centroid, and the
  legalization right after the trees moved it 435 um (the stage's maximum displacement). Set back
  at the centroid on the legal placement, it legalized within 2.3 um.
- u_pkt_out_fifo.g_entry[12].u_entry_gate.u_gate stood 93 um from its eight registers'
  centroid, where the clock stage's legalization had pushed it among nine other gates and a tap
  (maximum displacement 187.6 um in that step). Its GCLK net came to 203 um. Ten gates ended more
  than 50 um from their registers.
- clk_core_trunk_net_16 ran 870 um on met3 and met4 after the detailed route and 959 um on met1
  and met2 after the repair stage, which rerouted it: 0.516 ns of slew against 0.397 on the next
  trunk net. The clock layer setting does not hold a clock net to met3 and met4. Of 35 mm of
  clk_core tap nets, 18 mm ran on met1 and met2, and 10 of 15 mm of rst_core tap nets.

b14 sets each hand-placed cell that ends more than 25 um from its place back there and legalizes
it again with every other cell held (in b14, 1 reset cell, then 31 and 1 clock cells in the clock
stage's two legalizations), and keeps 405 clock
trunk and tap nets and the reset tap nets to met3 and met4. On b14, clock gates stand at most 28 um
from their registers' centroid (median 5.4 um), the worst trunk net is clk_core_trunk_net_31 at
0.448 ns in shift mode at ss (the flow's SPEF), and the worst register clock pin at typical reads
0.150 ns under u_packer.g_conn[18].u_gate.u_gate on the flow's own extraction, which read release-1.1c
about 8% above the sign-off. Every project check passed on b14 (`make checks`); worst SRAM read
+4.445 ns, hold buffers 0.09% of cell area.

Layout changes and what they cost
---------------------------------

Moving the MAC pins changed the placement of the whole east half, and the placement then decided
the worst setup path of each attempt. The matcher's port table reads from cfg_bus missed by up to
3.6 ns at placement (b5 to b8), and b6 missed in bundle_mux by 1.23 ns at the end. The detailed
route of b5 took 771 s against 90 s in b3, with the read capture cells newly fixed beside the
macros, and b9 routed in 57 s. Each attempt is repeatable. The build of commit 31a9521 gave the same
final DEF as b9, byte for byte.

What was not checked
--------------------

- The clock slew check prints only, because the constraints set no clock-path slew limit (see
  "Design review", "Clock budget review").
- The whole sign-off ran on the release run alone.
