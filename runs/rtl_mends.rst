Release runs of the mended RTL
==============================

Three defects in rtl/ were found at the block's ports on the RTL of releases 1.2.1 and 2.1, so
every release carried them. We mended them in rtl/ring_node.sv and rtl/cell_packer.sv, wrote a
second top-level bench for them (tb/rules_tb.sv, doc/verification.rst, "Rules bench"), and built
the four releases again from the mended RTL. Release 1.1 closed and was signed off in run
mends-c, but release 1.2.1's ECO on that layout rerouted 222 nets against the change's goal of
118. In run mends-d release 1.1 holds the packet builder's header registers together, which
brought the ECO to 52 nets, and the two grades closed once the long nets of their late paths
were kept to met3 and met4.

Defects and mends
-----------------

- A ring-local frame (0xF000 to 0xFFFF) behind a core access was refused busy, because the node
  refused every frame of its own while the window of the previous access was open, and a
  ring-local access loaded the record that the output stage uses for a core frame. A ring-local
  access is now performed at its decision and answered at the node's second stage. It is never
  refused, opens no window and leaves the record alone (three flops).
- A CU_TIMEOUT write changed the deadline of running CU timers, because the store kept only the
  start tick and the scan compared the age with the register as it is now. The stamp word now
  holds the timeout in force at the start beside the tick (16 flops for the scan's copy).
- The egress fell below one cell per 26 clk_cell cycles with 4-byte minicells over 64
  connections. The data path stopped at a full cell while the send engine was busy, and the
  engine read a cell only while the 16-word output queue had room, so the packer ran about one
  cell ahead of the egress FIFO. A full cell now waits in the store on a four-entry list while
  packing goes on. Three cells in four end inside a 4-byte minicell, whose rest belongs to the
  next cell of the same connection, so consecutive cells of a connection keep their first two
  words in alternate store words (0 and 1, or 14 and 15). The list alone changed nothing at
  depths 2 to 8 in a trial, because the packer then waited on the straddling minicell as before.
  A 64-word output queue also cleared the idle cycles in a trial, for about 1,500 flops.

Bench results
-------------

``tb/rules.sh`` on each RTL, seeds 1 to 8 (make rules-bench and rules-bench-core100):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - run
     - RTL before, 12 ns
     - RTL before, 10 ns (release 2.0's copy)
     - mended RTL, 12 ns and 10 ns
   * - ring_local
     - 80 of 88 trials fail on every seed (0x03)
     - the same
     - 88 of 88 pass on every seed
   * - cu_timeout_write
     - 4 then 40: cell at 39.9 to 40.7 ticks (window 3.00 to 5.78)
     - 39.7 to 40.3 ticks
     - 4.14 to 4.50 ticks, and 39.97 to 40.52 for 40 then 4
   * - egress_rate
     - 26.025 to 26.213 cycles per cell
     - 26.002 to 26.139
     - 26.000, no idle cycle, on every seed

The locked bench's twelve runs, workload seeds 2 and 3, timers seed 2 and workload at 10 ns seeds
1 and 2 pass on the mended RTL, with egress 26.000. The reverse unit bench flushed cells started
under CU_TIMEOUT 60000 by writing a short timeout, which the rule now forbids; it runs a tick in
every cycle until the long timeout has passed instead, and passes at 16, 32 and 48 bundles, seeds
1 to 3. ``signoff run signoff/amux.toml --only lock,design,bench,coverage,mutants`` on the mended
RTL passed 5 of 5 (run fn-check).

Mutants of the mended lines
---------------------------

Sign-off's draw of mutants may miss the few new lines, so 14 single-fault mutants of them were run
against the rules bench (seeds 1 and 2), the reverse and ring unit benches, and for the
survivors the locked bench (workload, timers, ring, resets). The patches and logs stayed in the
build folder; the table is the record.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - mutant
     - change
     - caught by
   * - write-side bank off
     - cell words 0 and 1 always in store words 0 and 1
     - cu_timeout_write, egress_rate, reverse
   * - send-side bank off
     - the engine ignores the bank
     - cu_timeout_write, egress_rate, reverse
   * - timer_waits dropped
     - a padded cell may overtake its connection's pending full cell
     - locked resets seed 1 only; pad_order (added) on seeds 1 to 8
   * - current_waits dropped
     - words 2 to 11 do not wait for a pending cell
     - egress_rate, reverse
   * - head words wait
     - words 0 and 1 also wait for the cell before
     - egress_rate (26.012 and 26.008)
   * - pending bank inverted
     - a listed cell is read from the wrong bank
     - egress_rate, reverse
   * - always the oldest
     - the engine never takes the cell the data path waits on
     - egress_rate, reverse
   * - list full at three
     - the list-full test on entry 2
     - none at the ports; the reverse bench's list check (added), 433 errors
   * - live timeout
     - the scan compares with the register as it is now
     - cu_timeout_write
   * - stamp timeout zero
     - the stamp's upper half written as 0
     - cu_timeout_write, egress_rate, reverse
   * - local refused busy
     - refuse_busy = busy again
     - none; equivalent, since a local frame's status comes from frame_local first
   * - local status 0x02
     - B8 of a local frame 0x02
     - rules, tb_ring
   * - local data swapped
     - RING_STATUS bits 1 and 0 swapped
     - ring_local, tb_ring
   * - W1C on bit 1
     - the sticky bit cleared by data bit 1
     - ring_local, tb_ring

With the two added checks, 13 of 14 are caught and the 14th is equivalent. pad_order also showed
that an expired CU timer can wait up to 809 core cycles for the send engine while the packer is
busy, which the interface description now states.

Builds
------

The three layouts were built again from commit 8bd2671 on (``make signoff-layouts``, four threads
each), release 1.2.1's ECO on release 1.1's new final layout (``make length-field``), and each was
signed off alone, with the steps of ``make signoff`` beside it. Four flow changes came out of
the builds:

- The routed repair's reroute of detoured nets stopped on a dont_touch tap buffer of the reset
  tree in release 2.1's layout (rst_core_tap_24_net, 2,011 um of wire for a 606 um span). It now
  clears the flag for the pin swap (commit 6ec8304).
- Release 2.1's placement drew the bundle multiplexer's input buffer registers east. The grade
  holds them in the west for global placement (BUNDLE_BUFFER_REGION, commit 72eec02).
- The first builds (run mends-a) placed 97 of the 142 signal pins up to tens of um from release
  1.1's abstract: release 1.1 took its pins from the placer's slots, which follow the netlist,
  and views/amux.lef, the grades' pin source, had been updated from that layout. Every layout now
  takes its pins from release 1.1's abstract of run release-1.1d (views/amux_pins.lef, commit
  4009561), and ``make check-pins`` compares with it. Run mends-b is the builds with those pins.
- Release 1.1's layout with its own pins left one net over the slew limit in sign-off's reading,
  which the routed repair judges on the router's lighter extraction. Release 1.1 now ends in the
  slew ECO on sign-off's extraction that release 2.1 uses (commit 14307b0, run mends-c).

The ECO of release 1.2.1 was written for release 1.1's old netlist and stopped on the new one:
synthesis now drives every control_high register from an a22o with its hold product on A2.
eco/length_field/rewire.tcl was written again from the new netlists, and the dead-logic check
takes 1 to 6 dead nets.

.. list-table::
   :header-rows: 1
   :widths: 10 14 36 40

   * - run
     - release
     - layout (setup at the flow's final timing)
     - result
   * - mends-a
     - 1.1
     - pins moved; final DEF 375f3166...832d6e
     - ``SIGNOFF PASS amux: 30 passed``, setup +0.552 ns, every project check passing; set aside
       for the moved pins
   * - mends-a
     - 1.2.1
     - ECO on it: 23 cells added, 0 moved, 94 nets rerouted
     - ``SIGNOFF PASS amux_length_field: 31 passed``; set aside with release 1.1's layout
   * - mends-a
     - 2.0
     - pins moved; +0.099 ns
     - sign-off stopped in DRC once the pins were found moved (slack had passed, 45 of 45)
   * - mends-a
     - 2.1
     - pins moved; -1.586 ns, then -0.454 ns with the input buffer held west
     - not closed
   * - mends-b
     - 1.1
     - release 1.1's pins; final DEF 3da27253...3848; +1.222 ns
     - ``SIGNOFF FAIL amux: 29 passed; failed: electrical``: 4 pins over the 0.5 ns slew limit at
       ss, worst 0.533 ns at rebuffer2164/A
   * - mends-b
     - 1.2.1
     - ECO on it: 26 cells added, 0 moved, 204 nets rerouted (the change's goal is 118)
     - not signed off: the rerouted nets miss the change's goal. 124 of them are repair
       buffers' nets beside the new gates, moved by a via or a jog
   * - mends-c
     - 1.1
     - mends-b with the last slew ECO on sign-off's extraction (2 drivers sized, 1 net split);
       final DEF 5806d0a8...bb34; +1.265 ns
     - ``SIGNOFF PASS amux: 30 passed``, setup +1.267 ns, hold +0.083 ns, 165.5 mW, every
       project check passing
   * - mends-c
     - 1.2.1
     - ECO on it: 26 cells added, 0 moved, 222 nets rerouted
     - not signed off: the rerouted nets miss the change's goal of 118 (149 of them repair buffers' nets)
   * - mends-b
     - 2.0
     - release 1.1's pins; -1.057 ns (TNS -48.8), on the pool write word (pool_p0_wdata)
     - not closed
   * - mends-b
     - 2.1
     - release 1.1's pins, input buffer held west; -0.422 ns (TNS -4.1)
     - not closed
   * - mends-d
     - 2.0
     - long nets of late paths on met3 and met4; final DEF fa2db3f9...4b4f; +0.409 ns
     - with the committed views of run release-2.0a: ``SIGNOFF FAIL amux_core100: 29 passed;
       failed: rebuilt``, every other check and every project check passing (setup +0.288 ns,
       hold +0.073 ns, 189.1 mW); with the views of this layout ``SIGNOFF PASS amux_core100: 30 passed``
   * - mends-d
     - 2.1
     - long nets routed again on met3 and met4 before the routed repair, one clock gate copied in
       the slew ECO; final DEF 10d8e553...d882; +0.059 ns
     - first layout (no copy): ``SIGNOFF FAIL amux_core100_lp: 29 passed; failed: clocks`` (7
       register clock pins at 159.6 ps at tt); with the copy ``SIGNOFF PASS amux_core100_lp: 30
       passed``, 135.43 mW; project checks missed clk_pkt's insertion (3.158 ns) and three SRAM
       clock offsets
   * - mends-d
     - 1.1
     - the packet builder's header registers held; final DEF 36bce34c...d13d, then 360cb1cf...89ac
       with _33801_ moved by a site; +0.178 ns
     - first layout: ``SIGNOFF FAIL amux: 29 passed; failed: routing`` (three met2 spacing
       violations on net44376); with the cell moved ``SIGNOFF PASS amux: 30 passed``, setup
       +0.179 ns, hold +0.114 ns, 164.9 mW, every project check passing
   * - mends-d
     - 1.2.1
     - ECO on it: 16 cells added, 0 moved, 52 nets rerouted
     - ``SIGNOFF PASS amux_length_field: 31 passed``: cells_added 16, cells_moved 0, nets_rerouted
       52, setup +0.175 ns, hold +0.114 ns, 164.9 mW, every project check passing; the 20 dead
       cells 0.074 uW and 0.116 nW at tt

In runs mends-a and mends-b the grades' worst paths were the bundle multiplexer's pool write word
and staged byte counts, fed from its close logic at x 4.4 to 4.7 mm and from its buffered data at
x 1.5 mm, 2.8 mm apart at 10 ns. Release 2.0 of run release-2.0a met setup with +1.051 ns. Small
moves of the pins (run mends-a against mends-b) moved release 2.0 from +0.099 to -1.057 ns, and
holding the input buffer made it worse (-1.530 ns at placement). Holding the pool write word or
the pipeline registers in the band made release 2.1 worse too (-1.690 and -1.328 ns at
placement). Run mends-d found the cause in the wires, not in the placement alone.

Long nets of the grades (run mends-d)
-------------------------------------

Release 2.0's worst path in run mends-b ran from u_bundle_mux.closing_bundle[2] at x 4.58 mm to
pool_p0_wdata[9] at x 1.63 mm. Its repeated wire from x 4.41 to 1.63 mm took 4.95 ns of the
8.84 ns data path through 19 repeaters, some side by side and the others with hops of 140 to
630 um between them, and some hops lay on met1 (one of 304 um) or met2. A repeater chain on met3 and met4 covers that
distance in well under half the time. The global route's setup repair built these chains but
left their layers to the router. At global route, release 2.0 missed setup by 1.542 ns (TNS
-72.8) on paths from ten groups of start registers: the close logic to the pool write word, the
input buffer to the staged byte counts, the egress FIFO's status to the builder's read-back and
the builder's packet counter among them, each with a hop of 500 to 900 um.

- Release 2.0 (flow/route.tcl, LONG_NET_SLACK in grade/core100.mk): before the global route,
  each net of 300 um or more on a path whose slack on placement estimates is under 0.3 ns keeps
  to met3 and met4, and the repeaters that the repair puts on it take that over. 79 nets were
  kept. Setup at global route went from -1.542 to -0.013 ns (TNS -0.023), the routed repair
  reached +0.383 ns, and the final layout +0.409 ns at the flow's final timing.
- The same setting on release 2.1 kept 13 nets and made the global route worse (-1.154 against
  -0.906 ns): its late paths at placement were not those of the global route. Choosing on paths
  under 1.0 ns kept 93 nets (-0.806 ns at global route, -0.569 ns after routing, and the routed
  repair took back each round); choosing a second time on the global route's estimates and
  routing again gave -1.182 and -0.834 ns; without the input buffer held west, -0.959 and -1.393
  ns.
- Release 2.1 (flow/eco.tcl, ECO_LONG_NET_SLACK in grade/core100_lp.mk): on the routed layout,
  each net of 300 um or more on a path whose slack on the extracted wires is under 0.1 ns keeps
  to met3 and met4 and is routed again before the routed repair. 26 nets were rerouted. The
  routed repair, which had stopped at -0.437 ns in run mends-b, kept three rounds and reached
  +0.018 ns, and the final layout +0.105 ns on sign-off's extraction.

Release 1.1's layout does not use either setting; its final DEF was rebuilt after the change and
stayed 5806d0a8...bb34 until the header registers were held (below).

Release 2.1's first sign-off of this layout (``make signoff-core100-lp``) failed the clock check:
7 register clock pins at 159.6 ps at tt against 150, all behind
u_matcher.u_ports.g_entry[3].u_gate.u_gate, an sdlclkp_4 (the largest size) driving 166 um of
wire. Its slew ECO now lists the drivers of register clock pins over 145 ps at tt
(scripts/clock_pin_slew.tcl, which read the same 7 pins and 159.6 ps) and copies each listed
clock gate for the farther half of its registers (flow/slew_eco.tcl, CLOCK_PIN_SLEW_PS in
grade/core100_lp.mk). The gate was copied for 3 of its 7 registers; the worst register clock pin
went to 135.3 ps and setup at the final timing to +0.059 ns. The sign-off of that layout ended
``SIGNOFF PASS amux_core100_lp: 30 passed`` (setup +0.059 ns, hold +0.071 ns, 135.43 mW against
the goal of 145). Its project checks missed two, as release-2.1a's had: clk_pkt's insertion at ss
read 3.158 ns (3.0 within 0.15), and three SRAM clock pins sat more than 0.15 ns off their planned
offset (u_pool.g_ram[3] clk0 -0.171 and clk1 +0.165, u_tpl.g_ram[0] clk1 +0.245). The clock trims
work on the router's extraction.

Release 2.1
-----------

The first layout of release 2.1's mended RTL missed setup by 1.586 ns (TNS -26.0) on the bundle
multiplexer. At placement (-1.812 ns) the worst path ran from closing_bundle at x 4.77 mm through
a gate at x 1.70 mm back to buffer_len at x 4.49 mm: the placer had drawn buffer_len and
buffer_bundle east to the close logic, while a gate of their load decision stayed with the
buffer's data in the west. Release 2.0 of run release-2.0a places those registers at x 1.5 mm.
Held there for global placement, the layout went to -0.558 ns at placement and -0.454 ns at the
end (TNS -8.5), then on the pool write word (placed on the north edge) and the staged byte
counts (on the south edge). The routed repair ended at -0.470 ns with setup still failing. With
release 1.1's pins (run mends-b) the layout ends at -0.422 ns.

Release 1.2.1's ECO on release 1.1's new layout
-----------------------------------------------

The change's stage on run mends-c's layout adds 14 gates and 12 buffers and reroutes 222 nets
against the change's goal of 118: the 26 new nets, 19 nets of the start whose pins the change
touches, 5 nets left without a load that lose their wires, and 172 other nets. In this
layout the six multiplexers in front of control_high sit at x 4.69 to 4.79 mm and the UDP length
registers at x 5.28 to 5.36 mm (three of them at x 4.56 mm, one at 5.12 mm), in the strip of
about 100 um between the north macros and the die's north edge. Nine of the new nets run 440 to
770 um along that strip: the six data bits and the shared load term of the multiplexers, and
udp_length[15] out to the nor4 of bits 12 to 15 and its result back. Eight is the least that the
function allows from these places. Of the 172 other nets, 77 have a new gate inside their
bounding box, which points at the ways into the new gates' pins; the rest lie along the long
nets. In release-1.2.1a the change spanned 420 um and rerouted 69 nets.

Routing trials on the same start (the stage as of commits 27e95fc to 541381d with
tools/trials/length_field_route.patch, four threads, stopping before the fill), counting release 1.1's nets with another wire than at the
start; the stage's own count adds the 26 new nets:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - trial
     - after the first detailed route
     - at the end
   * - the stage as it is
     - 187
     - 196
   * - every other net held under dont_touch while routing
     - 187
     - 196
   * - touched nets of 100 um or more on met3 and met4
     - 316
     - stopped with an error in the repair on extracted wires
   * - touched nets of 100 um or more on met2 to met4
     - 250
     - 260
   * - detailed route without timing
     - 225
     - 232
   * - detailed route held to 3 iterations
     - 201
     - 210
   * - both
     - 182
     - 190
   * - global route capacity of met1 cut by 0.6 for the new nets
     - 119
     - 140
   * - met1 cut by 0.95
     - 162
     - 177
   * - met1 by 0.8 and met2 by 0.3
     - 135
     - 156
   * - the adjustments of the flow's own global route (0.45, 0.35, 0.1, 0.1)
     - 139
     - 153

The best trial gives 166 with the new nets, 48 over the goal, and the counts do not follow the
settings in order, so none was taken into the stage. The cause is the distance, so release 1.1's
floorplan now holds u_builder.udp_length, control_high and base_pipe in the north lane at x 4.95
to 5.30 mm for global placement (BUILDER_HEADER_REGION, flow/floorplan.tcl), as the
configuration bus and the ring node are held. On that layout the stage adds 16 cells, moves none
and reroutes 52 nets. The change needed one more allowance: the multiplexer of control_high[4]
takes its register's Q through a buffer that the placement repair put there, which the stage
now accepts. Release 1.1's setup at the flow's final timing fell from +1.265 to +0.178 ns, its
worst path now in the closed queue (pop_head to queue_head) rather than in the builder.

Release 1.1's first sign-off of this layout ended ``SIGNOFF FAIL amux: 29 passed; failed:
routing``: three met2 spacing violations on net44376 at x 3664.6 um, y 44.2 um, among three
patches where the net enters _33801_/B1, which the router's own check had passed (0 violations).
Routing the net again, on met3-met4 or on met1-met3 as well, drew the same patches; moving the
cell by one site either way left two of them. The final stage now moves the cells of MOVED_CELLS
before it writes the layout and routes their nets anew (flow/final.tcl); release 1.1 names
_33801_, one site east. The final DEF became 360cb1cf...89ac, with the same setup at the flow's
final timing, and the length-field ECO on it again adds 16 cells and reroutes 52 nets.
