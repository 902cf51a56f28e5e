Release 1.2: the control word length field as an ECO
=====================================================

Release 1.2 puts the pseudowire length field into control word bits [21:16]. The change came
after release 1.1 was signed off, so it was made as a functional ECO. Release 1.1's RTL, bench
and scripts are unchanged and make rebuilds its layout, whose final DEF must keep release-1.1d's
checksum (sha256 7db55303...c7494, eco/length_field/start.sha256). The change is a set of
patches in eco/length_field/ that make applies to a copy under build/length_field/src, and two
stages (length_field and length_field_final) on release 1.1's final database. Its sign-off
configuration is signoff/amux_length_field.toml.

Release 1.2 (commit aabc007, run release-1.2a) ended ``SIGNOFF OPEN`` on one goal of the change,
nets_rerouted. Release 1.2.1 changes the stage so that it keeps release 1.1's multiplexers and
the dead buffer chains in place (section "Release 1.2.1: the dead chains left in place" below).
The sections up to "What failed on the way" describe release 1.2 as it was built.

The RTL patch loads control_high[5:0] with the UDP length less 8 when that is below 64, and with
0 otherwise, in place of template word 7 bits [21:16]. No register is added. The model, the
top-level bench (a directed phase at the end of run timers, payloads of 5, 59, 60 and 512 bytes
under a template word 7 with bits [21:16] all ones) and the bundle unit bench are patched to
check the field. Release 1.1's RTL fails the patched bench and unit bench, and each of the four
mutants in eco/length_field/mutants fails run timers (``make length-field-mutants``).

Reference difference
--------------------

The patched RTL is synthesized with release 1.1's settings (build/length_field/reference.v,
41,994 cells against 42,013). Synthesis restructures the whole netlist, so about 22,000 cells
differ in structure between the two netlists, and the difference was taken in the fan-in cones
of the changed registers, bounded by registers, macros and tie cells. Gates were matched by
function, with drive strengths and buffers ignored.

.. list-table::
   :header-rows: 1

   * - cone of control_high[5:0]
     - cells
     - gone or new
     - nets on them
   * - release 1.1
     - 10 (6 a22o multiplexers, 4 select buffers)
     - 8 gone (the multiplexers and 2 buffers)
     - 23
   * - release 1.2
     - 20
     - 19 new (the inverter of base_pipe[2] was there before)
     - 42

Six nets (the control_high outputs) lie on both sides, so the difference is 19 gates added and
59 nets added, removed or changed. The change's own targets are twice that: cells_added at most
38 and nets_rerouted at most 118, with cells_moved 0.

The stage
---------

scripts/eco_cone.py writes the 20 gates of the reference cone as a list, with each input named
by the register or macro pin that drives it. flow/length_field.tcl then works on release 1.1's
final database:

- It finds the six registers by name and fails unless all six are there, and takes out every
  gate whose loads are only their D pins or other gates taken out: the six multiplexers and 25
  buffers and inverters that carried template store dout0[16:21] to them. It fails if that set
  is empty or larger than 48.
- It builds the 20 gates, joins them to the registers' nets, and places each in fill: a gate
  that drives a register beside the register, any other gate at the median of its drivers, four
  fill sites away from any other cell. No other cell moves, and the stage fails if one does.
- It repairs the touched nets alone, on estimates after placement and twice on extracted wires
  after routing, to 75% of the data-path transition limit (0.375 ns) since commit 0028db0. A new gate takes one size up to size 4, and a gate at size 4 or a register gets
  a buffer beside it for the new loads.
- Global routing is incremental and accepts overflow, and detailed routing routes the touched
  nets while every other net gives way last. Fill goes back afterwards.

length_field_final extracts every corner, checks the touched nets' limits, writes the final
files and prints the table of endpoints below. Both stages take about 20 s each.

::

    length_field: 6 registers, 31 gates of release 1.1 to take out
    length_field: 25 nets of the old gates alone taken out
    length_field: 20 gates in, 14 new nets
    length_field: repair in all sized 29 new gates and added 13 buffers
    length_field: cells added 33, removed 31, resized 0, moved 0
    length_field: fill cells added 124, taken out 109
    length_field_final: 0 touched nets over a slew, load or fanout limit
    length_field_final: 154 endpoints behind the change, worst setup 1.299 ns, worst hold 0.231 ns

The new gates lie within 26 um of their targets, 8 um at the median. The UDP length registers
sit at x 5.40 to 5.46 mm and control_high at x 4.96 to 5.03 mm, so the change spans 420 um of
the north row of the builder. The 13 buffers drive that span: eight from UDP length registers,
which cannot be sized in place, and five after gates at size 4.

Touched paths
-------------

Setup and hold slack, the worst over the corners, on the flow's extraction of release 1.1 and of
release 1.2 (build/length_field/reports/length_field.slack.txt). The other 148 endpoints behind
the touched nets moved by at most 0.151 ns of setup and 0.069 ns of hold.

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup 1.1
     - setup 1.2
     - hold 1.1
     - hold 1.2
   * - control_high[0] D
     - 8.256
     - 6.728
     - 0.339
     - 0.326
   * - control_high[1] D
     - 7.877
     - 6.739
     - 0.313
     - 0.301
   * - control_high[2] D
     - 8.046
     - 6.843
     - 0.296
     - 0.303
   * - control_high[3] D
     - 7.895
     - 6.834
     - 0.308
     - 0.309
   * - control_high[4] D
     - 7.291
     - 7.549
     - 0.307
     - 0.295
   * - control_high[5] D
     - 7.793
     - 6.840
     - 0.308
     - 0.304
   * - the other 148, worst
     - 1.299
     - 1.299
     - 0.208
     - 0.231

Frozen figures
--------------

From the sign-off of run release-1.2a (``make signoff`` on a clean clone of commit 473de2f),
against release 1.1's final DEF as that run rebuilt it (checksum equal to release-1.1d's):

::

    PASS  frozen       7 of 7 items passed, 449 s
            note: placement: frozen.except allows 31 changes
    OPEN  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 126 (at most 118) [open: ...]
    SIGNOFF OPEN amux_length_field (not signed off): 30 passed; open: goals; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - goal
   * - cells_added
     - 33
     - at most 38
   * - cells_removed
     - 31 (the 31 names in except)
     - none
   * - cells_resized
     - 0
     - none
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 126
     - at most 118

Ports, pins, pin order, outline, clock tree and placement show 0 changes. The sign-off's frozen
check counts no fill, and a fill name in except fails it as a name that matches no change (a
trial run with one such name), so the 109 fill cells taken out are named in a comment of the
frozen table instead.

The release 1.1 part of the same run ended ``SIGNOFF PASS amux: 30 passed``. Every check of the
change's configuration but goals passed, among them equiv (6 of 6) against the patched RTL's
netlist, rtl (6 of 6), bench (18 of 18), gatesim (24 of 24), coverage, mutants (90% and 95%),
slack (+1.366 ns setup, +0.073 ns hold), electrical (19 of 19), clocks (28 of 28), DRC, LVS, IR
drop (1.13%) and rebuilt (3 of 3). The project's checks on the change's layout passed: insertion
and skew (clk_core 3.481 ns, skew 0.535 ns at ss), the skew schedule, hold buffers (0.09%),
clock slew, utilization (51.78%), scan shift through all 10 chains, the SRAM reads (worst
+4.445 ns), the supply feed points and the four-state runs on the final netlist. The four-state
run on the patched RTL did not run in make signoff, which was given its file list with a file a
line. Rerun on the same build with the list on one line, it passed seeds 1 to 3.

``signoff run signoff/amux_length_field.toml --release`` on the same build ended with
``SIGNOFF FAIL amux_length_field (not signed off): 31 passed; failed: goals; not applicable:
levels, faults``. The release bars take no pending row, so nets_rerouted fails there, and the
record check passed against runs/signoff.csv.

What failed on the way
----------------------

Each trial ran the stage from release 1.1's final database. The net counts are the sign-off's,
or the DEF difference that gives the same count (changed, removed and new nets).

.. list-table::
   :header-rows: 1

   * - trial
     - what changed
     - cells added
     - nets rerouted
   * - 1
     - the cone placed in fill by the centroid of its pins, every touched wire destroyed
     - 20
     - 269: global routing moved the nets round a 38-edge overflow, and detailed routing moved
       134 nets beside the new gates, mostly by a via or a jog
   * - 2
     - global routing accepts the overflow, detailed routing with every other net giving way last
     - 20
     - 122
   * - 3
     - the final stage found 15 touched nets over the slew limit (4.28 ns on the output of a nor4
       spanning 200 um), and sizing in place shorted the new gates to their neighbours
       (RCX-0577)
     - 20
     - not counted
   * - 4
     - the resizer's own repair with every other net and cell dont_touch: 66 buffers on 56 nets
     - 86
     - not routed
   * - 5
     - own repair, gates by the centroid, one size up: 17 buffers, then 2 and 4 sites of fill
       margin (the sign-off's dev run of this layout passed every check but goals and record)
     - 37
     - 139, then 127
   * - 6
     - new nets over 50 um kept to met3 and met4
     - 33
     - 198
   * - 7
     - gates with their register group (median), sizes up to 4 (kept)
     - 33
     - 126
   * - 8
     - sites scored by the met1 shapes and contacts of untouched nets over them
     - 35
     - 142
   * - 9 (release 1.2.1)
     - release 1.1's multiplexers kept with their load pins rewired, the dead chains left in place
     - 24
     - 70

In release 1.2 nets_rerouted stayed over its target, in signoff/pending. Of the 126, 25 were the
nets of the buffer chains that the change took out, 27 were new, 39 were existing nets that the
change touched, and 35 were untouched nets that the router moved by a via or a jog: 13 within
8 um of a new gate and the rest along the new 420 um wires. The reference netlist has 2 buffers
where the layout had 25 on the dead path, which was most of the excess.

Release 1.2.1: the dead chains left in place
--------------------------------------------

Of release 1.2's 126 rerouted nets, 25 were the nets of the buffer and inverter chains that
carried template store dout0[16:21] to the multiplexers, which the stage took out with them.
An ECO on a frozen layout usually leaves logic that a change makes dead where it is, so the
third attempt changes that cause.

Release 1.1 drives each control_high[k] D pin from one multiplexer (five a22o and one a2bb2o):
a hold product of the register's own Q and the inverted select (inverters of base_pipe[2]), and
a load product of base_pipe[2] and the chain's last output. The new function has the same hold
product, and its load product is the select ANDed with "length in range" and the field's bit.
So no multiplexer has to go: the stage keeps all six and joins the two pins of each load product
to the new function (eco/length_field/rewire.tcl, written from the two netlists):

- a22o of bits 1 to 5: B1 to the reference cone's inverter of NAND(base_pipe[2], length in
  range), B2 to UDP length bit 1 or 2, the reference's inverter of bit 3, an a21o giving the
  XNOR of bits 3 and 4 for bit 4, and the reference's o21ai for bit 5;
- a2bb2o of bit 0: A1_N to that NAND, A2_N to a new inverter of UDP length bit 0.

The stage builds the reference cone without its six multiplexers and without the a21oi that fed
only the multiplexer of bit 4 (13 gates), plus the a21o and the inverter: 15 gates. It checks
that each register's D pin is driven by the cell named, alone, with the register's own Q on the
hold pin, and fails otherwise. The six nets that the load pins leave then have no load: they
lose their wires, which ended on the multiplexers' pins. Their drivers and every gate whose
loads are all dead (25 buffers and inverters) stay where they are with their wires; the stage
lists them and fails unless there are 6 such nets and 1 to 48 such gates. No cell is taken out,
so the frozen table's except list is empty.

Placement changed with it: a gate goes to the median of its placed pins, drivers and loads
together, with the drivers' median counted once more for an even count. The inverter ahead of
the five a22o then sits with them (x 5.02 mm), and the gates of the UDP length bits with those
registers (x 5.40 to 5.47 mm).

Count worked out before the run, from release 1.2's record: 6 chain nets that lose their last
wire (in place of 25 removed), 20 existing nets touched (16 UDP length outputs, base_pipe[2] and
the 3 select nets that lose a load; the control_high outputs, the D nets and the six dout0 nets
are no longer touched, in place of 39), 15 new gate nets and about 10 buffer nets (in place of
27), and about 35 untouched nets moved as in release 1.2: about 86, under the goal of 118.

Trial 9 (the stage as committed in b02f2f0, 4 threads) gave 70 by the DEF difference, and its
development sign-off (so-lf20, the same layout) counted nets_rerouted 69, cells_added 24,
cells_removed 0, cells_resized 0 and cells_moved 0. The sign-off's count is one net lower than
the DEF difference; which net it leaves out was not looked into. Every other check of that
development sign-off passed, and goals failed only because the pending row for nets_rerouted
still stood with nothing failing under it; the row was then taken off the list.

.. list-table::
   :header-rows: 1

   * - nets
     - predicted
     - trial 9
   * - new: 15 gate outputs, 9 buffer outputs
     - about 25
     - 24
   * - existing, touched: 16 UDP length outputs, base_pipe[2], 3 select nets
     - 20
     - 20
   * - chain ends left without a load
     - 6
     - 6
   * - untouched nets moved by the router
     - about 35
     - 20
   * - total
     - about 86
     - 70

::

    length_field: 17 source nets, 9 nets left by the multiplexers, 208 endpoints behind them
    length_field: 15 gates in, 15 new nets
    length_field: 6 nets left without a load lose their wires; 25 dead gates stay in place
    length_field: repair in all sized 28 new gates and added 9 buffers
    length_field: cells added 24, removed 0, resized 0, moved 0
    length_field: fill cells added 45, taken out 85
    length_field_final: 0 touched nets over a slew, load or fanout limit
    length_field_final: 130 endpoints behind the change, worst setup 1.299 ns, worst hold 0.268 ns

The first line counts an endpoint once for each way its name was found; the table of slacks
holds 130 distinct endpoints. The untouched nets came to 20 where about 35 were expected. With
the total under the goal, they were not studied further, so why the router moved fewer of them
this time was not established.

While this stage was changed, the final stage's check of touched nets over a limit was found to
match net names as patterns, so nets with brackets in their names (the UDP length outputs among
them) were never found in its list. It now matches names exactly. Release 1.2's figure "0
touched nets over a limit" therefore covered only nets without brackets; the sign-off's
electrical check covered every net of both releases.

Touched paths of release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup and hold slack, the worst over the corners, on the flow's extraction of release 1.1 and of
release 1.2.1 (build/length_field/reports/length_field.slack.txt of run release-1.2.1a). The
other 124 endpoints behind the touched nets moved by at most 0.237 ns of setup and 0.103 ns of hold.

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup 1.1
     - setup 1.2.1
     - hold 1.1
     - hold 1.2.1
   * - control_high[0] D
     - 8.256
     - 7.083
     - 0.339
     - 0.340
   * - control_high[1] D
     - 7.877
     - 7.145
     - 0.313
     - 0.314
   * - control_high[2] D
     - 8.046
     - 7.163
     - 0.296
     - 0.297
   * - control_high[3] D
     - 7.895
     - 7.171
     - 0.308
     - 0.308
   * - control_high[4] D
     - 7.291
     - 7.145
     - 0.307
     - 0.307
   * - control_high[5] D
     - 7.793
     - 7.131
     - 0.308
     - 0.309
   * - the other 124, worst
     - 1.299
     - 1.299
     - 0.208
     - 0.268

Dead chains
~~~~~~~~~~~

The 25 buffers and inverters (225.22 um2 of cells) keep their inputs from template store
dout0[16:21] and toggle with its reads. The sign-off's power report of run release-1.2.1a
(the workload on the final netlist at tt_025C_1v80) gives them, by ``make
length-field-dead-power``:

::

    dead_power: 25 dead gates, dynamic 0.092 uW (internal 0.028, switching 0.065), leakage 0.153 nW, total 0.092 uW, cell area 225.22 um2

That is under a millionth of the block's 164.4 mW. Their outputs have no load: the six last
nets keep only their drivers and no wire, and the other 19 nets of the chains keep release 1.1's
wires. The sign-off's structure (6 of 6), equiv (6 of 6 against the patched RTL's netlist), LVS
(10 of 10) and electrical (19 of 19) checks passed with them in run release-1.2.1a.

Frozen figures of release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off of run release-1.2.1a (``make signoff`` on a clean clone of commit eb139d1),
against release 1.1's final DEF as that run rebuilt it (checksum equal to release-1.1d's, checked
by make):

::

    PASS  frozen       6 of 6 items passed, 331 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS amux_length_field: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.2.1
     - goal
   * - cells_added
     - 33
     - 24
     - at most 38
   * - cells_removed
     - 31 (named in except)
     - 0 (except is empty)
     - none
   * - cells_resized
     - 0
     - 0
     - none
   * - cells_moved
     - 0
     - 0
     - 0
   * - nets_rerouted
     - 126
     - 69
     - at most 118

The final DEF of run release-1.2.1a has the same sha256 as the development build of trial 9
(34e939d0...0404). Release 1.1 in the same run: ``SIGNOFF PASS amux: 30 passed``, with every
project check and bad case as before. Every project check on the change's layout passed:
insertion and skew (clk_core 3.482 ns, skew 0.536 ns at ss), the skew schedule (18 of 18 SRAM
clock pins within 0.1 ns), hold buffers (0.09%), utilization (51.79%), scan shift through all
10 chains, the SRAM reads (worst +4.445 ns), the supply feed points, and the four-state runs on
the patched RTL and on the final netlist (seeds 1 to 3 each; in run release-1.2a the first did
not run). make signoff exited 0.

``signoff run signoff/amux_length_field.toml --release`` on the same build ended with
``SIGNOFF PASS amux_length_field: 32 passed; not applicable: levels, faults``, the record check
passing against the runs/signoff.csv that the run's ``--record`` had written. The hand-off views
of release 1.2.1 come from this build (``make length-field``, ``make length-field-views``): the
LEF abstract equals release 1.1's views/amux.lef byte for byte, and the timing models in
views/length_field differ from release 1.1's by at most 2.3 ps in any table value and by
279.0 um2 in the area. The skew schedule and integration tables and the README's picture come
from the same build (``DOC_RUN=release-1.2.1a``).

Not checked
-----------

- The builder testbench of the review was not kept. The mutants of the new logic run the bench's
  timers run only, on the RTL.
- The touched-path table is the flow's timing, not the sign-off's. The sign-off's slack check
  covers every endpoint.
- Release 1.2.1: the 20 untouched nets that the router moved were not studied (the count was
  under the goal), and the one net by which the sign-off's nets_rerouted is lower than the DEF
  difference was not identified.
- The rewiring of the six multiplexers was written by hand from the two netlists. Its function
  rests on the sign-off's equivalence check against the patched RTL's netlist and on the bench
  and gate-level runs of the patched copy; no separate proof of the table was written.
