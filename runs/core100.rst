The 100 MHz grade
=================

The grade is the block with release 1.2.1's function and clk_core at 10.0 ns, with 0.30 ns of
setup uncertainty. Its budgets are derived in the specification ("Timing budgets", "The 100 MHz
grade"): about 9.0 ns for a register-to-register path, so a buffered wire may run about a quarter
of the strip (1.46 mm) between registers, and about 3.6 ns of wire for an SRAM read. Two analysis
runs came before any RTL change. The failing endpoints of every mode and corner are written by
scripts/core100_paths.tcl, one row per endpoint with its worst path, and grouped by cause by
scripts/core100_classes.py. The classes are tried in the order of the tables below, and a path
goes to the first that matches.

Run core100-a1: release 1.2.1's routed layout at 10 ns
------------------------------------------------------

``make core100-analysis-routed`` times build/length_field/final (release 1.2.1, final DEF
34e939d0...0404) with its own extracted SPEF at the three corners, in func with the grade's
constraints and in shift, setup and hold. No cell was changed. Only func setup at ss fails: 185
endpoints, TNS -35.372 ns. Hold passes at every corner in both modes, and nothing fails at tt or
ff or in shift.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - WNS (ns)
     - TNS (ns)
   * - reset recovery and removal
     - 0
     -
     -
   * - crossings' max-delay budgets
     - 0
     -
     -
   * - config read-back
     - 22
     - -0.644
     - -5.932
   * - SRAM half-cycle reads
     - 0
     -
     -
   * - SRAM address and write paths
     - 49
     - -0.480
     - -8.642
   * - SRAM read data onward
     - 8
     - -0.640
     - -3.966
   * - clock-gate enables
     - 18
     - -0.161
     - -1.560
   * - builder checksum and length
     - 12
     - -0.512
     - -3.009
   * - extractor byte-position loop
     - 9
     - -0.256
     - -0.728
   * - unit-to-unit wires along the strip
     - 59
     - -0.627
     - -10.728
   * - logic depth inside a unit
     - 8
     - -0.201
     - -0.807

The worst path of each class, split by the script (ns at ss; skew is the late launch latency less
the early capture latency, with the 5% derates, which a setup path loses):

.. list-table::
   :header-rows: 1

   * - class
     - worst path
     - clock to Q
     - logic
     - repeaters
     - wires
     - skew
     - path length
   * - config read-back
     - u_matcher.cfg_rdata[9] to u_cfg_bus.resp_rdata[9], -0.644
     - 0.814
     - 2.197 (2 cells)
     - 6.196
     - 0.264
     - 0.491
     - 4.9 mm
   * - SRAM address and write paths
     - u_bundle_mux.flush_pending to u_bundle_mux.pool_p0_wdata[6], -0.480
     - 0.820
     - 1.977 (4 cells)
     - 6.387
     - 0.167
     - 0.473
     - 3.8 mm
   * - SRAM read data onward
     - u_tpl p0_rdata[3] to u_builder.checksum_sum[16], -0.640
     - 0.693
     - 6.612 (20 cells)
     - 2.109
     - 0.030
     - 0.550
     - 1.2 mm
   * - builder checksum and length
     - u_bundle_mux.u_closed_queue.pop_head[2] to u_builder.words_left[6], -0.512
     - 0.729
     - 4.137 (13 cells)
     - 4.481
     - 0.066
     - 0.459
     - 2.5 mm
   * - unit-to-unit wires
     - u_extractor.u_config.req_addr[6] to u_cell_in_fifo.rd_ptr[1], -0.627
     - 0.743
     - 4.685 (14 cells)
     - 3.833
     - 0.076
     - 0.632
     - 2.8 mm
   * - logic depth inside a unit
     - u_matcher.word_data[2] to u_matcher.halves_sum[15], -0.201
     - 0.815
     - 6.680 (15 cells)
     - 1.446
     - 0.016
     - 0.599
     - 0.7 mm

Two kinds stand out. The config read-back and most SRAM write and unit-to-unit paths spend 4 to 6
ns in repeaters over 2.5 to 4.9 mm, well past a quarter of the strip. The SRAM read data onward,
the byte-position loop and the logic-depth class spend 5.7 to 6.7 ns in logic over about 1 mm and
lose only a few tenths, which is what the 12 ns repair left them.

Run core100-a2: the unchanged RTL placed and repaired at 10 ns
--------------------------------------------------------------

The grade's copy without an RTL patch (release 1.2.1's function) went through synthesis at
10 ns, the floorplan and placement with repair (flow/place.tcl: repair_timing at both corners
with no margin, on the legal placement twice), then the clock stage and global route with their
repair. Synthesis estimated the 10 ns clock as met with 0.02 ns to spare (42,479 cells, 15,315
registers). The placement was judged with ideal clocks and estimated wires, the global route with
the built trees and the global route's wires. In this run the pins were still placed by the
placer, which later proved to move them (see "The drop-in abstract"). Setup at ss in func:

.. list-table::
   :header-rows: 1

   * - class
     - placed, before repair
     - placed, after repair
     - global route, after repair
   * - crossings' max-delay budgets
     - 1, -0.335
     - 0
     - 0
   * - config read-back
     - 56, -3.145
     - 31, -1.436
     - 28, -1.514
   * - SRAM address and write paths
     - 16, -1.616
     - 3, -0.650
     - 34, -1.254
   * - SRAM read data onward
     - 0
     - 4, -1.077
     - 0
   * - builder checksum and length
     - 1, -0.739
     - 0
     - 4, -0.109
   * - extractor byte-position loop
     - 49, -1.779
     - 0
     - 0
   * - unit-to-unit wires along the strip
     - 189, -4.325
     - 25, -0.702
     - 25, -1.556
   * - logic depth inside a unit
     - 34, -2.111
     - 1, -0.133
     - 0
   * - all
     - 346, TNS -209.6
     - 64, TNS -30.9
     - 91, TNS -45.1

Entries are endpoints and WNS in ns; classes with no failing endpoint in any column are left out
(reset recovery, SRAM half-cycle reads, clock-gate enables). Nothing failed at tt or ff or in
shift. Repair closed the logic classes: the byte-position loop, the logic depth and the builder's
checksum and length, as the routed analysis suggested. What it could not close is wire. At global
route the 91 failing endpoints were 19 start and end pairs, and in every one of the worst ten the
repeaters took 5.3 to 7.3 ns over 3.6 to 6.3 mm of path:

- The configuration bus sits in the west third and its units span the strip. The read-back ran
  from u_cfg_bus.bus_addr to u_bundle_mux.cfg_rdata (-1.187 ns, 4.2 mm) and to
  u_matcher.cfg_rdata (-0.768 ns, 4.6 mm), from u_matcher.cfg_rdata to u_cfg_bus.resp_rdata
  (-1.033 ns, 5.6 mm), and from a status register of the egress FIFO to u_builder.cfg_rdata
  (-1.514 ns, 4.3 mm), whose register the placement had pulled to x 1.95 mm, 3 mm from the builder.
- In the bundle multiplexer, u_bundle_mux.closing_bundle reached u_bundle_mux.buffer_bundle
  (-1.556 ns, 6.3 mm), pool_p0_addr (-1.254 ns, 4.1 mm), pool_p0_wmask and pool_p0_wdata. The
  path of pool_p0_addr[9] runs from x 4.41 mm west to a nand2 at x 2.81 mm and back to x 4.40 mm:
  the one-cycle decision of the multiplexer takes the input handshake (mc_valid and mc_ready) into
  its buffer and its pool write, and the handshake comes straight from the extractor's output
  registers about 3 mm west, so the placement put that gate halfway between. buffer_len to
  stage_end (-1.002 ns, 3.6 mm) and write_last_index to pool_p0_wdata (-0.448 ns) run the same
  way.

The clock skew on these paths was 0.24 to 1.14 ns, with the 5% derates on 3.5 ns trees making up
about 0.35 ns of it. The trees were built to the same plan as release 1.1's.

Fixes by class
--------------

.. list-table::
   :header-rows: 1

   * - class
     - fix
     - where
     - expected
   * - config read-back
     - a register stage each way between the bus and each unit, a copy for each unit, so that the
       request and the answer each cross about half the distance in a cycle; the bus waits for the
       acknowledge, so a ring access takes two core cycles longer
     - RTL (grade/core100/rtl.patch)
     - the 28 endpoints, up to 1.5 ns
   * - SRAM address and write, unit-to-unit in the multiplexer
     - a register slice (pipe_slice, as on the reverse path) between the extractor's minicell
       output and the multiplexer, so the handshake into its decision is local; one core cycle more
       from a cell to its packet, full rate kept
     - RTL (grade/core100/rtl.patch)
     - the 59 endpoints of the multiplexer, up to 1.6 ns
   * - builder checksum and length, logic depth, byte-position loop, clock-gate enables
     - repair at 10 ns, as the flow does
     - placement, clock and routed repair
     - closed at placement or global route in run core100-a2
   * - SRAM reads
     - the planned -0.5 ns macro clock offset, confirmed below from the read and write slacks
     - clock schedule
     - about +3.5 ns on the reads
   * - crossings' max-delay budgets
     - the bound follows the core period (10 ns), from the grade's constraints
     - constraints
     - none failed
   * - reset recovery
     - none needed
     -
     - none failed

No multicycle or false path was added inside clk_core. A multicycle path on the read-back was
not possible without RTL changes either, since a unit's read data is a one-cycle pulse at its
acknowledge.

The grade's layouts
-------------------

Every layout below is ``make core100`` with grade/core100/rtl.patch, at four threads. The patched
netlist has 15,761 registers, 446 more than without the patch (the stages and the slice). Setup
and hold are the final stage's own figures on its extraction, except where the sign-off is named.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS
     - global route WNS, edges over
     - final setup, hold
     - routing
   * - core100-b0
     - the patch, pins placed by the placer
     - not kept
     - +0.419; 8,685
     - not routed
     -
   * - core100-b1
     - pins from release 1.1's abstract by place_pin
     - not kept
     - not kept
     - +0.217, +0.110
     - 194 off-grid markers at the pins, 31 antenna nets left
   * - core100-b2
     - pins with release 1.1's exact shapes
     - -0.508 (ideal clocks)
     - +0.868; 7,366
     - +0.902, +0.084
     - clean, no antenna violation
   * - core100-b3
     - a detoured net routed again after the clock trims
     - -0.508
     - +0.868; 7,366
     - +0.902, +0.084
     - clean

"Not kept" marks a report that the next run of the same stage overwrote before it was read.
"Edges over" counts the gcell edges that the global router left over their adjusted capacity,
every one of them with free tracks (GRT-9010). Release 1.1's global route left 8,318, and its
detailed route was clean.

The drop-in abstract
~~~~~~~~~~~~~~~~~~~~

In core100-b0 the placer put the pins at other slots than in release 1.1 (cell_in_conn[0] at
x 887.11 um against 919.31 um), because its slots follow the netlist. The grade must keep release
1.1's pins, so the floorplan now takes every pin from views/amux.lef when PIN_SOURCE_LEF names it.
place_pin centres a pin on the given point, and the abstract's 0.485 um tall shapes came out 2 nm
below the die edge: the router reported 194 off-grid markers at 97 pins in core100-b1, its
violation count stopped falling, and the antenna repair behind it was left with 31 nets. The
floorplan now copies each shape exactly into the database, and the pins of the grade's floorplan
DEF are equal to release 1.1's. ``make check-core100-pins`` compares the grade's abstract with
views/amux.lef: outline and 142 signal pins, 0 differences.

The detoured net
~~~~~~~~~~~~~~~~

A sign-off run of slack, electrical, clocks and the constraint checks on core100-b2 (``--only``,
out of build/signoff-c100-timing) passed everything but electrical:

::

  fail slew/func/ss_100C_1v60: 4 pins over; worst rebuffer17/A 2.411 ns (at most 1.5), load_slew83986/X 1.961 ns (at most 1.5)
  fail slew/func/tt_025C_1v80: 1 pins over; worst rebuffer17/A 1.539 ns (at most 1.5)

net78202 joins two pins 0.63 mm apart with 3.6 mm of wire (0.62 pF), up to the north lane and
back. The final stage's extraction gives the same capacitance, but the routed repair's own timer
read 0.99 ns of slew on it, so the repair saw nothing to mend. The detour was made by the reroutes
of the last clock trims, which come after the slew rounds. The routed repair stage now ends by
giving every net with more than 1 mm of wire and more than 2.5 times its span plus 300 um a new
global and detailed route. In core100-b3 it found net78202 alone and routed it over 0.6 mm; the
slew on rebuffer17/A fell to 0.105 ns at ss on a fresh extraction of the DEF. Release 1.1 has no
such net, and its final DEF is unchanged.

Run core100-b3's sign-off and the slew ECO (core100-b4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-core100`` on core100-b3 ended ``SIGNOFF FAIL amux_core100 (not signed off): 29
passed; failed: electrical``, with every project check passing:

::

  fail slew/func/ss_100C_1v60: 2 pins over; worst rebuffer41427/A 0.51 ns (at most 0.5), rebuffer34098/Y 0.5098 ns (at most 0.5)

The net joins an inv_2 and an inv_4 370 um apart along the east edge. Sign-off's extraction gave
it 0.065 pF and 0.510 ns; the flow's final SPEF gave 0.05 pF, and OpenSTA read 0.397 ns on it. A
wider margin in the routed repair did nothing, because that repair starts only where its own
reading is over a limit. The new slew ECO stage (after the routed repair) lists with OpenSTA, on
the flow's DEF and SPEF, the driver of every net with a pin over three quarters of a slew or
load limit, sizes each one step up and routes the touched nets, in up to three rounds. On the
grade it listed 358 drivers and sized 253, then 126 and 17, then 112 and 3; 109 drivers are left
at their largest size or dont_touch. The final stage then gave setup +0.957 ns and hold
+0.084 ns, and a sign-off run of electrical and slack on the build passed both (19 of 19, setup
+1.051 ns, hold +0.079 ns).

Release run release-2.0a
------------------------

``make signoff-core100 SIGNOFF_JOBS=12`` in a clean clone of commit 7d4c760 built the grade from
synthesis. Its final DEF (b07db3d3...1904) equals the working build's.

::

  PASS  electrical   19 of 19 items passed, 320 s
  PASS  slack        45 of 45 items passed, 346 s
  PASS  clocks       28 of 28 items passed, 471 s
  PASS  lvs          10 of 10 items passed, 1024 s
  PASS  drc          3 of 3 items passed, 1944 s
  figures: ... power_mw=186.6 period_ns=10 setup_slack_ns=1.0511 hold_slack_ns=0.078815 ...
  SIGNOFF PASS amux_core100: 30 passed; not applicable: frozen, levels, faults, record

Every project check on the layout passed: insertion and skew, the skew schedule, hold buffers,
clock slew with the 0.45 ns limit in both modes, utilization, the scan shift through all ten
chains, the SRAM reads, the IR feed points, and the four-state runs of the grade's RTL and final
netlist (seeds 1 to 3). make then stopped with exit 2 because the pin check's bad case was
called under the grade's variables, where its rule is not read; commit 0c75a17 fixed the call,
and the bad case then failed as it must on the same build. ``signoff run
signoff/amux_core100.toml --release`` on the same build then gave:

::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS amux_core100: 31 passed; not applicable: frozen, levels, faults

runs/signoff.csv holds the grade's figures from that run's ``--record``. The views in
views/core100 equal the rebuilt ones (rebuilt, 3 of 3), and the skew schedule and integration
tables of the grade (doc/core100_skew_schedule_table.rst, doc/core100_integration_tables.rst)
were written from this build by ``make core100-docs DOC_RUN=release-2.0a``.

Clock trees at 10 ns
~~~~~~~~~~~~~~~~~~~~

The trees are built to release 1.1's plan, which the shorter period does not change: the
targets are latencies, and the clock stage does not read the period.

.. list-table::
   :header-rows: 1

   * - domain
     - mean at ss (target)
     - skew at ss, tt, ff
     - worst clock-net slew at ss (limit 0.45)
   * - clk_core
     - 3.514 (3.5)
     - 0.539, 0.354, 0.216
     - 0.405 (macro_clock_tap_16/A)
   * - clk_cell
     - 2.999 (3.0)
     - 0.277, 0.142, 0.089
     - 0.356
   * - clk_pkt
     - 3.092 (3.0)
     - 0.372, 0.188, 0.123
     - 0.358
   * - clk_ring
     - 3.039 (3.0)
     - 0.095, 0.055, 0.038
     - 0.230

Release 1.1's worst clock net was a clk_core trunk net at 0.448 ns at ss; the grade's worst is
0.405 ns. The sign-off's clock check read the grade's worst register clock pin at tt at
139.6 ps against 150 (release 1.1: 141.9). Hold buffers are 0.13% of the cell area.

The SRAM clock offset
~~~~~~~~~~~~~~~~~~~~~

The planned -0.5 ns stays. With it the reads keep +3.471 ns at their worst (u_pcs.g_ram[1] port
1), close to the +3.5 ns that the budget predicted, and the paths into the macros +0.987 ns at
their worst (u_pms.g_ram[0] clk0, the write side of the partial-minicell store). Both sides are
positive, so the offset was not resized. Hold at the macro inputs at ff is +0.367 ns at its
worst (u_tpl clk0), as the skew schedule table of the grade shows. All 18 pins are within
0.1 ns of the offset (-0.048 to +0.099 ns).

Power
~~~~~

.. list-table::
   :header-rows: 1

   * - figure (mW, workload at tt)
     - release 1.1 at 12 ns (power-1.1)
     - the grade at 10 ns (release-2.0a)
   * - total
     - 164.4
     - 186.6
   * - clock network
     - 34.9
     - 41.4
   * - the nine SRAMs
     - 95.6
     - 103.9
   * - registers
     - 28.8
     - 36.2
   * - combinational
     - 5.1
     - 5.1

Run power-1.1 is ``signoff run signoff/amux.toml --only power`` on release 1.1's build in this
work (final DEF 7db55303...c7494), which gave the same 164.378 mW as release-1.1d and the split
by group. The SRAM figures follow the macro's typical Liberty and are estimates.

Clock-net slew on the sign-off's extraction (run ct-a)
-------------------------------------------------------

The grade's constraints hold every clock net to 0.45 ns (``set_max_transition -clock_path`` in
both modes). On the layout of run sg-a (final DEF d5afee79...235f), clk_cell_tap_19 drove
clk_cell_leaf_21 alone over 1.24 mm of wire, east of the clk_cell trunk's end. The flow's final
SPEF read 0.414 ns at clk_cell_leaf_21/A at ss, and the project's clock-net slew check, which
read that SPEF, passed it. The parasitics that the sign-off run extracts read 0.450 ns there
(0.4363 ns at the tap's output), over the limit in both modes. The sign-off's own slew check
judges Liberty's limit of 1.5 ns and passed.

What changed:

- flow/eco.tcl, "Long clock tap nets": a register tree's tap net of 1 mm or more (half
  perimeter of its pins) with a single load now gets its clkbuf_16 halfway between the tap and
  the load, as a repeater; nets with two loads or more keep theirs at the centroid of the loads.
  The balance delay cell that drove the tap alone is taken out in both cases. Only release 2.0
  sets CLOCK_SPLIT_TAP_UM. In the new layout the ECO split clk_cell_tap_net_18 (4 loads) and
  clk_cell_tap_net_19 (1 load, buffer at 3472.5, 53.0).
- ``make check-clock-slew-signoff`` runs the same clock-net slew check on the SPEF files of a
  sign-off run (SIGNOFF_OUT). ``make signoff``, ``make signoff-core100`` and
  ``make signoff-core100-lp`` run it after each sign-off run. Releases 1.1 and 1.2.1 set no
  clock-path limit, so there it judges nothing and says so.

The new check was seen to fail on the old layout: with sg-a's DEF and the parasitics of a
``--only electrical`` sign-off run on it, it gave clk_cell 0.450 ns over 0.45 in func and shift
at ss (2 of 24 rows missed, exit 1). With no SPEF in SIGNOFF_OUT it ends with exit 2.

Run ct-a is ``make signoff-core100 SIGNOFF_JOBS=10`` on commit 112661e in a new build folder
(release 2.0's layout built from synthesis, final DEF b9217886...908f; releases 1.1 and 2.1 built
beside it with their final DEFs c890fd75...482c and 3caf80a7...47c0 unchanged):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 506 s
   PASS  slack        45 of 45 items passed, 532 s
   PASS  clocks       28 of 28 items passed, 700 s
   PASS  drc          3 of 3 items passed, 3419 s
   figures: ... power_mw=189.18 period_ns=10 setup_slack_ns=0.10456 hold_slack_ns=0.081586 ...
   SIGNOFF PASS amux_core100: 30 passed; not applicable: frozen, levels, faults, record

   mode   corner        clock       pins   worst  limit  over  result   worst pin
   func   ss_100C_1v60  clk_core   18716   0.442   0.45     0  pass     macro_clock_pad_467980/A
   func   ss_100C_1v60  clk_cell    1671   0.390   0.45     0  pass     clk_cell_tap_net_18_split84608/A
   func   ss_100C_1v60  clk_pkt     2492   0.332   0.45     0  pass     clk_pkt_trunk_3/A
   func   ss_100C_1v60  clk_ring     469   0.238   0.45     0  pass     clk_ring_leaf_8/A
   clock_slew_signoff: exit 0

clk_cell_leaf_21/A reads 0.295 ns on the flow's SPEF. The clk_cell registers behind leaf 21
arrive about 0.16 ns later than before (3.45 against 3.29 ns at the leaf's output, derated, on
the flow's SPEF), still inside the domain's spread: the project's clock tree check gives
clk_cell at ss a mean of 3.068 ns (3.067 in run sg-a; target 3.0 +/- 0.15) and a skew of
0.441 ns (0.439; limit 0.6). Setup and hold slack are those of run sg-a within a picosecond.
The worst clock net left on the sign-off's extraction is macro_clock_pad_467980/A of clk_core at
0.442 ns, 8 ps under the limit (0.403 ns on the flow's SPEF); it was 0.442 ns in run sg-a too.

On release 2.1's final layout the same check on the parasitics of a ``--only electrical``
sign-off run passed, worst 0.442 ns (macro_clock_driver_4/A of clk_core) and 0.423 ns
(clk_pkt_trunk_2/A). Release 2.1 was not signed off again: its final DEF is unchanged, and its
sign-off of run sg-a stands.
