=================
Integration notes
=================

``amux`` is delivered as one flat hard block in sky130hd, a 5:1 strip placed between the
ATM-layer block on its south edge and the Ethernet MAC on its north edge, with the register ring
entering in the west and leaving in the east.

Figures that change with the layout are kept in the tables of the last section, which are
generated from the final layout and the sign-off report (``make integration-doc DOC_RUN=NAME`` on
the release build). The tables included now come from the layouts of releases 1.1, 2.0 and 2.1 of commit 7b9ee82
and their sign-offs in run sg-d. Release 1.2.1's layout is release 1.1's with the change's 20
cells, and its clocks, pins and ports are the same; it was not signed off on this layout.


RTL mends
=========

All four releases, in their layouts of run pd-a, carry five RTL mends that the chip's software
and traffic can see: a ring frame for 0xF000 to 0xFFFF is never refused busy, a CU_TIMEOUT write
leaves running CU timers alone, full cells of up to eight connections wait in the store for the
egress, and an expired CU timer gets the send engine within a stated bound while the reverse path
is overloaded ("Diopside-AMUX interface", "Ring", "Reverse path" and
"Requests that meet"). Their pins, outlines, port budgets and clocks are those of the releases
before the mends, and the views in views/, views/length_field/, views/core100/ and
views/core100_lp/ are of those layouts.

The egress keeps one cell per 26 clk_cell cycles while the cells of different connections fill
at different times. When the cells of many connections fill in step, as with equal small
minicells to every connection in turn, it can fall to about one cell per 37 clk_cell cycles
(specification, "Data flow"). Traffic shaped like that is below the requirement's rate, and the
chip's cell scheduler should not count on the full rate for it.


Release 1.2 and 1.2.1
=====================

Release 1.2 changes one field that the chip sees. The control word of every bundle packet now
carries the pseudowire length field in bits [21:16] ("Diopside-AMUX interface", "Bundle packets"),
where release 1.1 sent template word 7 bits [21:16]. Software that wrote the length into template
word 7 gets it from the block now, and the bits it writes there are ignored. No pin, port budget,
clock, latency or register changes, so the chip's constraints and floorplan stay as they are.
Release 1.2.1 has the same function and replaces release 1.2, whose sign-off stayed open on the
number of nets that its ECO rerouted.

Release 1.2.1 is made as an ECO on release 1.1's routed layout: release 1.1's six multiplexers in
front of control_high[5:0] are kept and rejoined to 14 new gates, and 6 buffers drive the span
from the UDP length registers, all in free sites beside those registers and control_high, with
no cell moved or taken out (the change's stage on release 1.1's layout of commit 7b9ee82). The 14
buffers and inverters that carried template store read data [21:16] to the multiplexers stay in
the layout, driven as before, with no load. They are logic of release 1.1 that does nothing now.
On an earlier layout with 19 such cells (run sg-a) they took 168.91 um2, 0.064 uW of dynamic
power and 0.107 nW of leakage at tt (``make length-field-dead-power``); on the delivered layout
this was not measured, since it reads the change's sign-off report.
A netlist reader sees their outputs as unloaded nets; the sign-off's structure, equivalence, LVS
and electrical checks pass with them.

The abstract of release 1.2.1 is the same file, byte for byte, as release 1.1's (views/amux.lef,
compared by ``make length-field-views``), whose outline, pins and pin order are those of release
1.1's abstract of run release-1.1d (kept as ``views/amux_pins.lef``), so they are unchanged.
Release 1.2.1's models are committed under ``views/length_field/``. ``make length-field`` builds the
views of release 1.2.1 in ``build/length_field/handoff``, with the same files as the table below.


Release 2.0, the 100 MHz grade
==============================

Release 2.0 is a second grade of the block for a chip whose core runs at 100 MHz. It is a
drop-in for the 83.33 MHz grade and has release 1.2.1's function. Its abstract has release 1.1's
outline and its 142 signal pins at the same places with the same shapes, so the chip's floorplan
and pin routing stay as they are. The neighbors' clocks, the port budgets, the resets, the scan
chains and the 25 MHz shift are those of the 83.33 MHz grade.

.. list-table::
   :header-rows: 1

   * - item
     - 83.33 MHz grade (release 1.2.1)
     - 100 MHz grade (release 2.0)
   * - clk_core period and setup uncertainty
     - 12.0 ns, 0.36 ns
     - 10.0 ns, 0.30 ns
   * - scan ports in func, each side
     - 2.4 ns
     - 2.0 ns
   * - crossing bound (set_max_delay between clk_core and the other clocks)
     - 12.0 ns
     - 10.0 ns
   * - slew limit on every clock net
     - none beyond the 0.5 ns data-path limit of clk_core
     - 0.45 ns
   * - a register access over the ring, inside the core
     - as released
     - two core cycles longer, well within the ring's 13 clk_ring cycles
   * - a minicell from the extractor to the bundle multiplexer
     - as released
     - one core cycle longer (10 ns), at full rate
   * - timer tick at the reset value of TICK_DIV (83)
     - 1.008 us
     - 0.840 us, see "Timer settings of the 100 MHz grade"
   * - power on the sign-off workload at tt
     - 165.8 mW, of it 35.7 mW clock network and 95.6 mW SRAMs (run pd-b)
     - 189.2 mW, of it 43.2 mW clock network and 103.9 mW SRAMs (run ct-a)
   * - views
     - views/amux.lef, views/length_field/
     - views/core100/ (abstract and Liberty at ss and ff)
   * - constraints for the chip
     - amux_func.sdc, amux_shift.sdc of ``make handoff``
     - the same files of ``make core100-handoff``, made from constraints/core100/

The latencies that change are inside the core and are covered by handshakes, so no port's timing
or protocol changes. The power figures come from the sign-offs of run pd-b (release 1.1) and
run ct-a (release 2.0). The grade's clock
network, registers and SRAMs switch 1.2 times as often,
while the workload's data and its combinational power stay the same.

``make core100-handoff`` builds the grade's views in ``build/amux_core100/handoff``, with the same
files as the table below. The insertion, port and chain tables of the grade are in the last
section.


Release 2.1, the 100 MHz grade with its power recovered
=======================================================

Release 2.1 is release 2.0 with clock gates on the SRAM ports and on two register banks. For an
integrator nothing changes at the pins: the abstract has release 1.1's outline and 142 signal
pins, and the port budgets, clocks, resets, scan chains, timer settings and latencies are those of
release 2.0. Each SRAM port is clocked only in the cycles in which it is selected, so the power on
the workload falls, and the block's clock network now holds 18 more gates beside the macros and
160 more gates on register banks. The chip's insertion, port and chain figures of release 2.1 are
in the last section. The views are in views/core100_lp/, and ``make core100-lp-handoff`` builds
the hand-off files in ``build/amux_core100_lp/handoff``.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
     - release 2.1
   * - pins, outline, port budgets, clocks, timers
     - as listed above
     - the same
   * - SRAM clock pins
     - clocked on every core cycle
     - clocked in the cycles in which the port is selected, every cycle in shift
   * - power on the sign-off workload at tt
     - 189.2 mW (run ct-a)
     - 134.42 mW (run pd-b)
   * - views
     - views/core100/
     - views/core100_lp/

Note that a chip that reads the macros' clock pins in its own gate-level simulation sees them
stopped while a port is idle, and that the SRAM clock offset of -0.5 ns is kept through the gates.


Views
=====

``make handoff`` gathers the views in ``build/amux/handoff`` from the final database, and
``make signoff`` builds them as well. The abstract and the two timing models are also committed
under ``views/``. ``make update-views`` refreshes those copies, and sign-off fails when they
differ from the ones just built. Their content carries no date, host or path, so a rebuild of the
same commit gives the same bytes.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - view
     - file
     - content
   * - layout
     - amux.gds
     - the final layout with the kit's cells and the SRAM macros, filler cells included and no
       metal fill
   * - abstract
     - amux.lef (views/amux.lef)
     - outline, signal pins on the edges, met5 supply straps as pins, obstructions over the whole
       block
   * - timing models
     - amux_ss_100C_1v60.lib, amux_ff_n40C_1v95.lib (also under views/)
     - functional mode, one corner per model, with each clock's tree latency
   * - netlists
     - amux.v, amux_pg.v
     - the final netlist, and the same with supply pins (tap and filler cells left out)
   * - parasitics
     - amux_ss_100C_1v60.spef, amux_ff_n40C_1v95.spef
     - extracted with the sky130A rules, maximum RC at ss and minimum RC at ff
   * - constraints
     - amux_func.sdc, amux_shift.sdc
     - both modes as sign-off reads them, written out with the port references resolved

The timing models and the two SDC files are made from the constraints without their
``set_driving_cell`` lines, because the chip's own nets drive the ports. A model made with the
driving cell would count it into every input arc. Each model is written in a session with one
corner loaded, so the fast model does not take the slow clock-to-output times.


Outline and pins
================

The die and core sizes are in the outline table. The origin is the lower left corner of the die,
and the block is placed in R0, as laid out.

Signal pins are minimum-size pins on the die edge, on met2 along the north and south edges and on
met3 along the west and east edges. Their order and positions are in the pin table. The groups
follow the specification's floorplan: the cell buses under the south macro row, the packet buses
over P0 and P1 on the north edge, the ring input, resets and scan inputs on the west edge, and
the ring output and scan outputs on the east edge. Each pin carries its antenna areas in the LEF,
so the chip router can check the wire that it brings to the pin.


Clocks
======

The four clocks are asynchronous to each other, and the block has no generated or divided clock.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin
     - insertion target at ss
   * - clk_core
     - 12.0 ns
     - south edge, east of the south macro row
     - 3.5 ns (SRAM clock pins 3.0 ns)
   * - clk_cell
     - 25.72 ns
     - south edge, west half
     - 3.0 ns
   * - clk_pkt
     - 16.0 ns
     - north edge, between P0 and P1
     - 3.0 ns
   * - clk_ring
     - 40.0 ns
     - west edge
     - 3.0 ns

The insertion table gives the latency from each clock pin to the registers' clock pins, with the
pin driven by a clkbuf_8 as the constraints assume. The mean, minimum and maximum are taken
without OCV derates, which is how the targets are defined. The sign-off columns give sign-off's
mean arrival, midway between early and late with the 5% derates. To balance the block against
its neighbors, the chip's tree should deliver each clock to the pin that much earlier than to
the neighbors' registers. The timing models carry the same latency as min and max clock tree
paths. The SRAM clock pins of clk_core are 0.5 ns ahead of the register mean by design, which the
skew schedule describes.


Port timing
===========

Every port is registered inside the block. The budgets below are the specification's and are
counted from the mean clock arrival at the domain's registers, so the time outside the block
starts at the clock edge as the block's registers see it. In the SDC files the delays refer to a
register near that mean (``-reference_pin``).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (min, max)
     - output delay (min, max)
   * - cell_*
     - clk_cell
     - 0.4 ns, 11.6 ns
     - 0 ns, 11.6 ns
   * - pkt_*
     - clk_pkt
     - 0 ns, 6.4 ns
     - 0 ns, 7.2 ns
   * - ring_*
     - clk_ring
     - 0 ns, 20 ns
     - 0 ns, 20 ns
   * - scan_in, scan_out (func)
     - the chain's clock
     - 0 ns, 2.4 ns
     - 0 ns, 2.4 ns
   * - every port (shift)
     - the port's clock in func, the chain's for scan ports
     - 0 ns, 8.0 ns
     - 0 ns, 8.0 ns
   * - rst_*_n
     - none (asynchronous)
     - at most 10 ns from the pin to the domain's reset synchronizer
     -

Ports are driven by a buf_4 and outputs load 10 fF in the budgets. The port slack tables give the
worst path of each interface as timed on the final layout with these budgets. Scan enable and
scan mode are held constant in each mode and carry no timing.


Resets
======

Each domain has its own active-low reset (rst_core_n, rst_cell_n, rst_pkt_n, rst_ring_n). A reset
is asserted asynchronously and released through a two-stage synchronizer on the domain's own
clock, so its release needs no timing relation to any clock.

No order is required. The resets may overlap in any order, and each must meet its own minimum
length:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - set by
   * - rst_core_n
     - 320 ns
     - 8 cycles of clk_ring, the slowest clock among its five crossings
   * - rst_cell_n
     - 206 ns
     - 8 cycles of clk_cell
   * - rst_pkt_n
     - 128 ns
     - 8 cycles of clk_pkt
   * - rst_ring_n
     - 320 ns
     - 8 cycles of clk_ring

The minimum length is the time for each crossing of the domain to finish the asserting half of
its reset handshake, so the clocks of both sides of those crossings must run while the reset is
asserted. After a reset ends, the ports that it held stay held until the handshake has finished,
and an access in the first cycles after it waits for ready. In shift mode scan_mode holds the
synchronizers' outputs inactive.


Scan
====

There are ten chains, from scan_in[9:0] on the west edge to scan_out[9:0] on the east edge. Every
flop is a scan flop except the first stage of each synchronizer. Chains 0 to 6 are clocked by
clk_core and chains 7, 8 and 9 by clk_cell, clk_pkt and clk_ring. No chain crosses a domain, so
the chains need no lockup latches and the four clocks need no phase relation while shifting. The
chain table gives the length of each chain.

In shift mode scan_en and scan_mode are 1, and each clock pin is driven at 25 MHz (40 ns). The
clock gates pass the clock through their test enable, which is tied to scan_en. The shift
constraints (amux_shift.sdc) give every port 8 ns on each side, a fifth of the period, and 1.2 ns
of setup uncertainty. In functional mode the scan ports have 2.4 ns on each side, a fifth of the
core period.


Power
=====

The block has one supply, VDD and VSS at 1.8 V (1.60 V at ss and 1.95 V at ff). Its supply pins
are the met5 straps of the strap table, which run across the whole width of the die. The chip's
grid must join every strap at both the west and the east edge, because the static drop was
analyzed with a source at each end of each strap. The current is that of the sign-off workload at
the typical corner, and the current per strap end is its mean over all ends.

The drop in the table is the block's own, with ideal supplies at the strap ends, against the
specification's limit of 3% per rail. The drop of the chip's grid up to the edges comes on top of
it. The SRAM power in the current comes from the macro's typical view, and the drop analysis
counts each macro at the specification's 6 mW, so both figures are estimates.


Routing over the block
======================

The chip must not route over the block on any layer. The abstract blocks met1 to met4 over the
whole die, and met5 everywhere between the supply straps. Signals connect only at the edge pins
and the supplies only at the strap ends.

The GDS has no metal fill. A chip fill step must keep out of the block's outline, since fill
inside it would change the block's parasitics and the extracted views would no longer hold.


SRAM timing views
=================

The SRAM macro (sky130_sram_2kbyte_1rw1r_32x512_8) has a typical view only (TT, 1.8 V, 25 °C),
and every corner reads it, with a derate of 10% in place of the cells' 5%. Every figure that
uses the macro's timing is therefore an estimate. This covers the half-cycle reads, which are the
block's tightest setup paths, the paths into the macros, the SRAM clock offsets and the hold
figures of the skew schedule. The port paths start and end at registers, so the port slack and
the timing models do not depend on the macro view. The macro's power is likewise only an
estimate.


Timer settings of the 100 MHz grade
===================================

The 100 MHz grade runs clk_core at 10.0 ns, and its prescaler counts core cycles as before. A
tick lasts (TICK_DIV + 1) x 10 ns in the grade against (TICK_DIV + 1) x 12 ns at 83.33 MHz.
TICK_DIV keeps its reset value of 83, which gives a tick of 0.840 us in the grade.

With an unchanged TICK_DIV, every bundle and CU timer expires 16.7% sooner at 100 MHz. A timeout
of 1.00 ms ends after 0.833 ms, and the reset timeouts (BUNDLE_TIMEOUT 1000 ticks, CU_TIMEOUT 200
ticks) end after 0.840 ms and 168 us in place of 1.008 ms and 201.6 us. Bundles therefore close
smaller, and more cells leave padded.

For the same tick, TICK_DIV + 1 must be 1.2 times as large. This is exact when TICK_DIV + 1 is a
multiple of 5. Otherwise the table gives the nearest setting and its error.

.. list-table::
   :header-rows: 1

   * - TICK_DIV at 83.33 MHz
     - tick
     - TICK_DIV + 1 for the same tick at 100 MHz
     - TICK_DIV at 100 MHz
     - tick
     - error
   * - 41
     - 0.504 us
     - 50.4
     - 49
     - 0.500 us
     - -0.79%
   * - 83 (reset)
     - 1.008 us
     - 100.8
     - 100
     - 1.010 us
     - +0.20%
   * - 249
     - 3.000 us
     - 300
     - 299
     - 3.000 us
     - exact
   * - 499
     - 6.000 us
     - 600
     - 599
     - 6.000 us
     - exact
   * - 999
     - 12.000 us
     - 1,200
     - 1,199
     - 12.000 us
     - exact
   * - 2,499
     - 30.000 us
     - 3,000
     - 2,999
     - 30.000 us
     - exact
   * - 8,332
     - 99.996 us
     - 9,999.6
     - 9,999
     - 100.000 us
     - +0.004%
   * - 65,535
     - 786.432 us
     - 78,643.2
     - 65,535 (largest)
     - 655.360 us
     - -16.7%

At 83.33 MHz a whole number of microseconds is possible only in multiples of 3 us. The grade
reaches every whole microsecond, and TICK_DIV 99 gives 1.000 us. A tick longer than 655.36 us
(TICK_DIV above 54,612 at 83.33 MHz) cannot be set in the grade, so such a timeout must be made
of more ticks of a shorter period.

The resolution of both timers is one tick. A timer expires within one tick of its setting, and
the deadline scans add up to BUNDLES core cycles for a bundle and up to 128 for a cell
("Diopside-AMUX interface", "Bundle close" and "Reverse path"). The tick itself is set in steps of one core cycle, 10 ns in the grade
against 12 ns. BUNDLE_TIMEOUT and CU_TIMEOUT take up to 65,535 ticks, at most 42.9 s in the grade
and 51.5 s at 83.33 MHz.


Open items
==========

- Insertion delay and skew meet their targets in releases 1.1 and 1.2, but the chip must still balance
  against the achieved figures in the tables below, not the targets.
- Capture (scan_mode 1 with scan_en 0) has no constraints of its own and has not been timed. The
  functional constraints hold scan_mode at 0 and the shift constraints hold scan_en at 1.
- There is no timing model of shift mode. A chip that times shift needs the netlist, the SPEF
  and amux_shift.sdc.
- The insertion and port figures come from the final stage's own extraction, which differs a
  little from sign-off's, as the two kinds of insertion column show.
- The GDS has no metal fill, and how the chip fills around the block is not settled.
- In release 2.0, clk_pkt's insertion delay is 3.150 ns at ss, at the edge of the 0.15 ns
  tolerance around its 3.0 ns target.


Generated figures
=================

.. include:: integration_tables.rst


Generated figures of the 100 MHz grade
======================================

Written by ``make core100-docs DOC_RUN=pd-b`` from the grade's final layout and its
sign-off report.

.. include:: core100_integration_tables.rst


Generated figures of release 2.1
================================

Written by ``make core100-lp-docs DOC_RUN=pd-b`` from release 2.1's final layout and its sign-off
report.

.. include:: core100_lp_integration_tables.rst
