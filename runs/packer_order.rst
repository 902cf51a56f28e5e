Egress idle and CU timer order
==============================

Cause
-----

Two faults of cell_packer, in every release because both sit in rtl/.

- With 4-byte minicells on random connections and pkt_in offering about 1.4 times what the egress
  carries, cell_out idled on rare draws (1 to 29 clk_cell cycles on 7 of 400 draws of 1.2 ms).
  The data path packs in input order and holds any write into store words 2 to 11 while the
  connection's earlier full cell is listed. The engine takes a listed cell only when it is free,
  about once per cell time, because the egress paces its reads. A run of such waits emptied the
  eight-entry pending list, and a stretch without a full cell then idled the egress.
- Expired CU timers were taken in the order the scan met them after each take. The scan latched
  an expiry only while none was latched, and a result that came back while one was latched was
  dropped. An early expiry could be passed over by any number of later ones (in cu_order seed 1,
  connection 29 went behind 41 later timers and left 34.1 us after its latest expiry).

Fix
---

- Copy buffers. When the data path waits on a listed cell while the engine is busy, that cell's
  words 2 to 11 are read on port 0, which the waiting data path leaves free, into one of two
  ten-word clock-gated buffers. The data path may write each word once it is copied. The copied
  cell is taken after the cell that the data path waits on and ahead of the oldest entry, and its
  send takes the copied words from the buffer. Port 1 is not read for those words, and the timer
  scan may use the cycle. The chunk that fills the next cell waits until the copied cell is being
  sent with its head words read, so a connection keeps at most one listed cell.
- Expiry FIFO. Every expiry that the scan finds is queued once per connection in a 64-entry FIFO
  behind the latch, and the latch takes the FIFO's head when it is free. A lone expiry goes
  straight into the empty latch, as before. An arm of a queued connection means its cell filled,
  so its entry is passed over when it reaches the head. Timers are taken in the order found, at
  most one scan round (128 core cycles) after they ran out.

A single copy buffer was tried first (commit 3a7f5fa). It left seed 173 of egress_random idling
18 cycles at 1249.5 us. A probe showed the data path waiting on a second listed cell while the
one buffer held a copied cell not yet taken, in about half of its cycles from 1238 to 1244 us,
and the list running from eight cells to none. Taking the copied cell ahead of the one waited on
made it worse (seeds 75 and 173 idled). The second buffer (commit de1066f) removed the idle
cycles.

Tests
-----

The rules bench has two new runs (doc/verification.rst): egress_random, the egress_rate traffic
on a 1.2 ms window over 70 draws, and cu_order, 64 single-minicell packets in a random
connection order with the timers queueing for the engine. Runs on rtl/ at 12 ns:

.. list-table::
   :header-rows: 1

   * - run
     - packer of e4a5421
     - one copy buffer and the FIFO (3a7f5fa)
     - two copy buffers and the FIFO (de1066f)
   * - egress_random, 70 draws
     - 7 fail (seeds 59, 75, 106, 122, 157, 173, 283)
     - seed 173 fails (18 idle cycles)
     - 70 pass
   * - egress_random, seeds 65 to 400
     - 7 fail (a sweep of seeds 1 to 400)
     - not run
     - 336 pass
   * - cu_order, seeds 1 to 12
     - 12 fail, 22 to 28 of 64 cells overtaken each
     - 12 pass
     - 12 pass
   * - egress_rate, seed 16
     - 6 idle cycles at 2314.9 us
     - pass
     - pass
   * - rules bench, other runs (seeds 1 to 8, egress seeds 1 to 16)
     - pass
     - pass
     - 154 of 154 pass, the new runs among them
   * - egress_lockstep, seeds 1 to 8 (clk_cell cycles per cell)
     - 36.874 to 37.000
     - 36.820 to 36.943
     - 36.820 to 36.943
   * - reverse unit bench at 32, 16 and 48 bundles
     - pass
     - pass
     - pass
   * - top-level bench (sign-off's bench check)
     - pass
     - 18 of 18
     - not run on this packer alone (see "Sign-off", with the timer flag mend)

The egress rate for cells that fill in step (egress_lockstep) is not slower. The reverse unit
bench's short-cell figure is 33.7 core cycles per cell at 32 bundles with and without the mends.
Its workload depends on the random draws that earlier steps consume, so at 16 and 48 bundles it
measures different cells (31.1 and 31.9 before on 77 and 74 cells, 33.7 and 31.2 after on 68 and
78 cells). The same happened in the copy-buffer trial of runs/egress_pending.rst, whose slower
short cells were this effect.

cu_overload's padded cell of connection 63, last beat from the latest allowed expiry in ns
(limit 4383 ns), per seed:

.. list-table::
   :header-rows: 1

   * - seed
     - packer of e4a5421
     - one copy buffer (3a7f5fa)
     - two copy buffers (de1066f)
   * - 1
     - 374.0
     - 374.0
     - 374.0
   * - 2
     - -2947.2
     - -3616.0
     - -2947.2
   * - 3
     - -1630.2
     - -2298.9
     - -2967.6
   * - 4
     - -4547.1
     - -5131.7
     - -4975.7
   * - 5
     - -4942.6
     - -4273.8
     - -4942.6
   * - 6
     - -8301.0
     - -8301.0
     - -8969.7
   * - 7
     - 1659.2 (1 cell between)
     - 2343.2 (2 cells between)
     - 1674.5 (1 cell between)
   * - 8
     - 1727.8
     - 1727.8
     - 1727.8

The worst seed is the same with the mends. Seed 7 leaves 15.3 ns later, the scan meeting
connection 63 a little later in its round, and the other seeds earlier or at the same time.
Before commit 3a7f5fa the send's copied words blocked the timer scan on port 1 while port 1
stayed idle, and seed 1 then left at 1711.5 ns with one cell between, its expiry found about
1 us later. The scan now reads in those cycles, with separate read pipelines for send and scan
reads. Every seed stays inside the interface's bound.

Cost
----

Synthesis of release 1.1: 45,885 cells and 16,629 registers (42,200 and 15,466 before), an
estimated 0.07 ns to spare at 12 ns on a bundle_mux path. Release 2.0: 47,155 cells, 0.01 ns to
spare at 10 ns.

Not done
--------

- An entry passed over in the FIFO keeps its place until it reaches the head. With all 64
  entries in use, a new expiry waits for the scan's next round, and its order against the
  others is then not kept. No run reached that case.
- No hand mutants were written for the copy buffers or the FIFO.
- runs/egress_copy_buffer.patch, the earlier trial, applies at commit e4a5421 and no longer to
  rtl/. No build applies it.

Timer wait flag
---------------

Cause
~~~~~

With the copy buffers and the FIFO in place, a padded cell could leave ahead of its own
connection's listed full cell, with SN 1 and OSF 0 before SN 0. timer_take tested timer_waits, a
register set from the pending list's match with the connection latched in the cycle before. In the
first cycle after a new connection entered the latch, straight from the scan or from the FIFO
after a latch cleared by an arm, the flag still belonged to the previous connection. A free engine
then took the new connection's timer past its own full cell. The flag's comment called it a cycle
late after a take, which only delays the timer; it was also a cycle late after a change of the
latched connection. The packer of commit e4a5421 had the same flag, but its latch changed only
when it was empty, and the case was not reached in 16 draws.

Fix (commit 315bc2a)
~~~~~~~~~~~~~~~~~~~~

timer_waits is now registered from the list and the latched connection of the next cycle: the
entries that stay (those not taken in the cycle), the entry pushed in the cycle, and
timer_conn_next. It equals the list's match with timer_conn in every cycle, and it also clears in
the cycle after a take of the connection's full cell instead of one cycle later. The compare stays
off timer_take, which drives the data path's chunk and the 64-way reads. The other flags read in
the cycle in which the latched connection changes (timer_match and take_select, timer_clear,
expiry_live) are combinational on the present state, timer_queued holds a bit per connection, and
the data path's current_waits is loaded from arrival_waits, which counts the take of the same
cycle.

A probe on a scratch copy compared timer_waits with the list's match in every cycle with a timer
latched. On the packer before the fix it fired 5 times in cu_overload seed 1 (and not in cu_order
seed 1). After the fix it never fired in pad_order, cu_order, cu_overload and egress_random seeds
1 to 3. The probe is not in the tree.

Tests
~~~~~

The rules bench's new run cu_own_order (doc/verification.rst, "Own full cell first") drives the
traffic of the fault: 47-byte minicells that keep the pending list full, and in each packet a
trial connection's full cell followed by a short minicell whose CU timer runs out while the full
cell waits. Runs at 12 ns:

.. list-table::
   :header-rows: 1

   * - run
     - packer of 2343976
     - packer of 315bc2a
   * - cu_own_order, seeds 1 to 12
     - seeds 1, 2, 3, 4, 5, 7 and 9 fail, a padded cell ahead of its own full cell 1 to 3 times a draw
     - 12 pass
   * - rules bench, every run with its default seeds
     - not run
     - 162 of 162 pass
   * - cu_overload, last beat from the latest allowed expiry, seeds 1 to 3 (ns)
     - 374.0, -2947.2, -2967.6
     - 374.0, -2947.2, -2967.6

Hand mutants of the flag (run mu-d)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two single-fault mutants of the new lines were added to tests/mutants/cu_timer and run with
``RULES_TESTS="pad_order cu_overload cu_order cu_own_order" tests/mutants/cu_timer/run.sh NAME``
(the four rules-bench runs that exercise the timer, at their default seeds, and the reverse unit
bench at 32, 16 and 48 bundles with seed 1), on rtl/ of commit e2e24ca:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - rules bench (36 runs)
     - reverse unit bench
   * - 10_waits_latched_now
     - the flag compares the list with the connection latched now, as before the mend
     - cu_own_order seeds 1, 2, 3, 4, 5 and 7 fail
     - fail, 18, 18 and 13 cycles with the flag off the list's match
   * - 11_waits_no_push
     - the entry pushed in the cycle is left out of the flag
     - 36 pass
     - fail, 24, 31 and 27 cycles with the flag off the list's match

Mutant 11 passes every rules-bench run. Reasoning from the RTL, not a proof: an entry pushed in
the cycle for the latched connection is the cell that has just filled, and the push writes that
connection's fill to 0, so in the next cycle, the only one in which the mutant's flag is stale, a
take of its timer finds the connection unarmed, sends no padded cell and only clears the latch.
It still holds the data path and the list's take for that cycle, so the ports can differ by a
cycle of timing but not in the order or contents of cells. The
reverse unit bench's check of the flag in every cycle (commit e2e24ca) catches it at the unit.
Earlier, with the rules-bench subset above and the reverse unit bench before that check,
mutants 01 to 04 and 07 to 09 were caught by the rules bench, 05 and 06 only by the reverse unit
bench, and mutant 10 by cu_own_order. The mutants run by hand, not in CI.

Layouts
-------

Every release was laid out again from synthesis at commit 315bc2a (run ow-a, `make
signoff-layouts` in the main build, about 35 minutes side by side). Synthesis gave 45,865 cells
and 16,629 registers for release 1.1, 47,281 and 17,075 for release 2.0 and 47,458 and 17,075 for
release 2.1. Final timing of the flow:

.. list-table::
   :header-rows: 1

   * - release
     - setup
     - hold
     - final DEF
   * - 1.1, as built before
     - -0.090
     - +0.063
     - not kept
   * - 1.1, routed repair spending more area per gain (trial ow-t1)
     - -0.101
     - +0.063
     - not kept
   * - 1.1, any-gain rounds and more area per gain (trial ow-t2)
     - +0.011
     - +0.063
     - not kept
   * - 1.1, any-gain rounds (trial ow-t3, commit 6127e7c)
     - +0.012
     - +0.063
     - a731ecef...4ebe
   * - 1.2.1, ECO on that layout
     - +0.102
     - +0.066
     - ECO of commit f8f3531
   * - 2.0
     - +0.081
     - +0.044
     - b684e6d8...4c76
   * - 2.1
     - +0.086
     - +0.061
     - 85e794c2...35b3

Release 2.0 closed on this RTL with its settings unchanged: the assembly status path to the
partial-minicell store that had missed by 0.277 ns on the packer of commit de1066f is not among
its worst paths. Release 1.1's worst path is a read of the extractor's connection table, from
u_config.req_addr[9] at (2561, 636) um to u_assembly.tag_bundle[1][3] at (3428, 530) um, through
the table's multiplexers in the south lane at x 1040 to 1100 um and about 7 mm of repeated wire.
Its routed repair had stopped at +0.029 ns on its own extraction, short of its 0.1 ns aim, because
no further round gained enough to be routed. With every round that gains routed, the repair
ended at +0.057 ns and the final timing at +0.012 ns on the same path. The trials ran the routed
repair again on copies of the routed layout.

Release 1.2.1's ECO needed a new mapping, because synthesis rebuilt the reference cone with
o2bb2ai multiplexers and new gate numbers (eco/length_field/rewire.tcl at commit f8f3531). On
release 1.1's final layout the stage adds 20 cells (goal 38), moves none, reroutes 64 nets (goal
118) and leaves no touched net over a limit, with 132 endpoints behind the change at worst setup
+0.899 ns and hold +0.264 ns.

Sign-off of commit 814e4c5 (run sg-b, stopped)
----------------------------------------------

Run sg-b was ``make signoff SIGNOFF_JOBS=10`` on a clean clone of commit 814e4c5 with a new
build folder. It rebuilt the three layouts with the final DEFs of run ow-a (both sums matched),
and release 1.1's sign-off ended::

   SIGNOFF FAIL amux (not signed off): 29 passed; failed: electrical

Every electrical item (both modes, three corners) failed on one pin: clk_pkt_trunk_2/X drove 34
loads against the constraints' fanout limit of 20. The clock stage hangs the taps, the clock
gates and the balance delay cells that lie along a trunk line on its nets, and the mended
packer's placement put 34 of them along that net. The flow's final report of the layout had
listed it as a violation, and release 2.1's had listed clk_pkt_trunk_1/X at 26; neither report
was read before the run. Release 2.0's layout had no such net. The run was stopped during
release 1.2.1's sign-off, so releases 2.0 and 2.1 were not signed off on the layouts of run ow-a.

Clock nets (run ow-b)
---------------------

Run ow-b built the three layouts again in this checkout's build, at 4 threads each, from commit
e2e24ca with the changes below, and read each layout's final reports and the project's clock
checks before the next change.

- Wide trunk nets (flow/eco.tcl, "Wide trunk nets"): a trunk net with more than 20 loads gets a
  copy of its repeater beside it, on the same input net, and the copy takes the loads on its far
  side in x. Release 1.1 split clk_pkt_trunk_net_2 (17 and 17 loads) and release 2.1
  clk_pkt_trunk_net_1 (13 and 13). Made after the clock trims, the split left release 1.1's
  clk_pkt registers 0.235 ns ahead of target on average (mean 2.765 ns at ss, the project's
  clock tree check failed); made ahead of them (commit aeb3e87) the mean is 3.090 ns.
- With the fanout mended, the flow's final reports of the grades showed clock nets over their
  clock-path limit of 0.45 ns at ss: in release 2.0, clk_cell_tap_net_19_split/A at 0.49 ns, the
  buffer at the loads of the tap net standing 1.68 mm from its tap; in release 2.1, which split
  no tap net, clk_cell_leaf_21/A at 0.66 ns and four clk_pkt gate clock pins of the packet input
  FIFO at 0.48 ns. With the tap nets cut by repeaters, a ``signoff run --only electrical`` on
  release 2.0's layout and the project's clock-net slew check on its parasitics gave clk_core
  0.458 ns at macro_clock_pad_481816/A, the end of a 1.27 mm SRAM feed; release 2.1's flow report
  gave 0.47 ns at the end of a 1.38 mm feed.
- Long clock tap nets (flow/eco.tcl): tap nets of 1 mm or more are cut by clkbuf_16 repeaters at
  most 650 um apart from the tap to the loads' centroid, the last one driving the loads; release
  2.1 now sets CLOCK_SPLIT_TAP_UM=1000 as release 2.0 does. A buffer at the centroid behind the
  repeaters, tried first, put the registers of release 2.0's clk_cell taps 18 and 19 about
  0.45 ns after the rest of the domain (skew 0.759 ns against 0.6, mean +0.156 ns).
- Long SRAM feed nets (flow/eco.tcl): feeds of 1 mm or more get repeaters at most 650 um apart
  ahead of the SRAM clock trim in release 2.0. Behind release 2.1's port clock gates the
  repeaters left two SRAM pins 0.236 and 0.309 ns late with every delay cell taken out, so there
  the feed's driver and delay cells move to the middle of the feed instead.
- A release-2.0 setting that moved SRAM feed taps within 100 um of the next clk_core trunk
  repeater onto its output, meant for clk_core_trunk_net_32 (0.457 ns on the flow's
  extraction), moved seven taps and left five SRAM pins off plan (+0.485 to -0.352 ns); it was
  taken out again (commit e3487c6).

.. list-table:: Layouts of run ow-b at commit 2a95f6f (flow's final timing at ss and ff, ns)
   :header-rows: 1

   * - release
     - final DEF
     - setup
     - hold
     - project clock checks on the flow's extraction
   * - 1.1
     - 3818370b...2665
     - +0.015
     - +0.069
     - clock tree: every domain within its tolerance (clk_pkt +0.090 ns); no clock-path limit
   * - 1.2.1
     - ECO on release 1.1's layout: 20 cells added, none moved, 63 nets rerouted
     - +0.101
     - +0.072
     - 132 endpoints behind the change at worst +0.898 ns setup and +0.264 ns hold
   * - 2.0
     - 3b2c9f67...bc14
     - +0.106
     - +0.044
     - clk_pkt insertion +0.157 ns (0.15 allowed) and clk_core_trunk_net_32 at 0.457 ns miss;
       clk_cell skew 0.463 ns, mean +0.115 ns
   * - 2.1
     - 6c078fab...eb7e
     - +0.083
     - +0.053
     - clk_core insertion +0.197 ns (0.15 allowed) misses; worst clock net 0.422 ns

Release 2.0's clk_pkt mean was 3.162 ns already at the ECO stage's first trim, which has no root
delay cell of clk_pkt to take out, and release 2.1's clk_core mean 3.696 ns after that trim held
back 782 early leaves toward the latest register; neither comes from the clock net changes. Both
stand as misses of these layouts.

Sign-off of commit 2a95f6f (run sg-c, stopped)
----------------------------------------------

Run sg-c was ``make signoff SIGNOFF_JOBS=10`` on a clean clone of commit 2a95f6f with a new
build folder, and CI (``bash .ci/run`` with an empty HOME and CI=true, at nice 19 beside it) ran
on another clean clone of the same commit: 15 of 15 steps passed in about 45 minutes. The three
layouts came out with the final DEFs of run ow-b (3818370b...2665, 3b2c9f67...bc14,
6c078fab...eb7e), and both sum checks passed. Release 1.1's sign-off ended::

   SIGNOFF FAIL amux (not signed off): 22 passed; failed: gatesim, equiv, rtl, structure,
   crossings, power, ir, parasitics; not applicable: frozen, levels, faults, record

Every failure had one cause. The wide trunk split named the copied repeater after its net, so
an instance and a net were both called clk_pkt_trunk_net_2_copy. The sign-off's reading of the
final netlist stopped on the second declaration of that name (rtl, structure, crossings, equiv,
gatesim, and power and ir, which read the same netlist), and its timer left the net without
parasitics in all three corners (parasitics: "1 of 83194 loaded nets have no or partial
parasitics"). A timing session on the run's own SPEF reported the copy's output as a partially
unannotated driver; with the instance renamed in copies of the DEF and the SPEF it reported
none. The other 22 checks passed, electrical among them (the fanout of 20 now met), with setup
+0.018 ns, hold +0.058 ns, LVS and DRC clean. Release 2.1's layout had the same clash
(clk_pkt_trunk_net_1_copy); release 2.0's had none. The run was stopped during release 1.2.1's
sign-off, which would have met the same netlist, and commit 7b9ee82 names the copy after its
repeater (clk_pkt_trunk_2_copy). No other instance of the four layouts shares a net's name.

With that commit release 1.1's final DEF is 1e150a01...a340 and release 2.1's dcc8f6bf...e170; the
flow's final timing, the change of release 1.2.1 (20 cells added, none moved, 63 nets rerouted)
and the views are the same as before, and release 2.0 keeps its layout.

Sign-off of commit 7b9ee82 (run sg-d)
-------------------------------------

Releases 1.1, 2.0 and 2.1 were signed off on the layouts of commit 7b9ee82 in this checkout's
build, side by side (``signoff run ... --record`` at 6, 4 and 4 jobs), and the project's checks ran
after them. Release 2.1 ended ``SIGNOFF PASS amux_core100_lp: 30 passed`` (setup +0.082 ns, hold
+0.053 ns, 142.37 mW against 145). Releases 1.1's and 2.0's runs had not ended when the session
had to land: 1.1 had passed 22 checks (electrical, parasitics, slack at +0.018 ns setup and
+0.069 ns hold, clocks, power), 2.0 had passed 15, and none had failed. Release 1.2.1 and the
``--release`` run were not run. The project's checks: release 1.1 passes every one run (clock
tree, skew schedule, hold buffers, clock slew, utilization, scan shift, SRAM reads); release 2.0
misses clk_pkt insertion (+0.157 ns) and the clock-net slew on its own extraction (0.457 ns),
and its scan shift check did not build when started from a wrapper make call (not rerun);
release 2.1 misses clk_core insertion (+0.197 ns) and two SRAM clock offsets (+0.162, +0.182 ns).
