=================
Integration notes
=================

``amux`` is delivered as one flat hard block in sky130hd, a 5:1 strip placed between the
ATM-layer block on its south edge and the Ethernet MAC on its north edge, with the register ring
entering in the west and leaving in the east.

Figures that change with the layout are kept in the tables of the last section, which are
generated from the final layout and the sign-off report (``make integration-doc DOC_RUN=NAME`` on
the release build). The tables included now come from the final layout of release 1.2.1 in run
release-1.2.1a.


Release 1.2 and 1.2.1
=====================

Release 1.2 changes one field that the chip sees. The control word of every bundle packet now
carries the pseudowire length field in bits [21:16] ("Diopside-AMUX interface", "Bundle packets"),
where release 1.1 sent template word 7 bits [21:16]. Software that wrote the length into template
word 7 gets it from the block now, and the bits it writes there are ignored. No pin, port budget,
clock, latency or register changes, so the chip's constraints and floorplan stay as they are.
Release 1.2.1 has the same function and replaces release 1.2, whose sign-off stayed open on the
number of nets that its ECO rerouted.

Release 1.2.1 was made as an ECO on release 1.1's routed layout: release 1.1's six multiplexers in
front of control_high[5:0] are kept and rejoined to 15 new gates, and 9 buffers drive the span
from the UDP length registers, all in free sites beside those registers and control_high, with
no cell moved or taken out. The 25 buffers and inverters that carried template store
dout0[16:21] to the multiplexers stay in the layout, driven as before, with no load. They are
logic of release 1.1 that does nothing now: 225 um2 of cells, 0.092 uW of dynamic power and 0.153 nW of leakage at tt on the sign-off's workload (run release-1.2.1a, ``make length-field-dead-power``). A netlist reader sees their outputs as
unloaded nets; the sign-off's structure, equivalence, LVS and electrical checks pass with them.

The abstract of release 1.2.1 is the same file, byte for byte, as release 1.1's
``views/amux.lef``, so the outline, the pins and their order are unchanged. The timing models differ from release 1.1's by at most 2.3 ps in any table value and by 279.0 um2 in the area (run release-1.2.1a). Release
1.2.1's models are committed under ``views/length_field/``. ``make length-field`` builds the
views of release 1.2.1 in ``build/length_field/handoff``, with the same files as the table below.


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


Generated figures
=================

.. include:: integration_tables.rst
