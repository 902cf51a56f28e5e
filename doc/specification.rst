===========================
Diopside-AMUX specification
===========================

Diopside-AMUX is the Iub AAL2-to-IP multiplexer of the cell-site backhaul chip. It takes AAL2
minicells out of ATM cells, gathers them into UDP bundles for the Ethernet MAC, and turns the
bundles that come back from the MAC into cells again. The block is one flat level, ``amux``, in
sky130hd. It contains nine 512x32 SRAM macros (sky130_sram_2kbyte_1rw1r_32x512_8) and about
42,000 standard cells (planned size, corrected from the first estimate of 38,000 in "Sizing
parameter"). With no hardened partition, the flat timing of this level is the sign-off timing.

Ports, formats and registers are specified in "Diopside-AMUX interface".


Data flow
=========

The core runs on clk_core at 83.33 MHz (12.0 ns) with 32-bit words. Every unit passes one word per
cycle with valid and ready, and bytes are big-endian inside a word.

Forward path:

- cell_rx packs the 16-bit beats of a cell into 13 words and writes them into the cell ingress
  FIFO, which crosses from clk_cell to clk_core.
- minicell_extractor parses the AAL2 CPS packets of each cell. A minicell that straddles two cells
  is joined with the part saved for its connection. Whole minicells leave with the bundle of their
  connection.
- bundle_mux appends each minicell, behind a connection byte, to the open packet of its bundle in
  the page pool. It closes a packet by size, by timer or under pool pressure, and queues closed
  packets per bundle in order.
- packet_builder takes closed packets round-robin, puts the bundle's IPv4 header, UDP header and
  control word in front from the template store, patches lengths and checksum, and writes the
  packet into the packet egress FIFO. pkt_tx sends it to the MAC in 16-bit beats on clk_pkt.

Reverse path:

- pkt_rx packs beats into words for the packet ingress FIFO (clk_pkt to clk_core).
- bundle_matcher checks the IPv4 and UDP headers, compares the UDP destination port with all
  enabled bundles at once, and splits the payload into minicells. A minicell is passed on only when
  all of its bytes have arrived.
- cell_packer packs the minicells into a partial cell per connection. A cell is sent when it is
  full or when its CU timer expires, through the cell egress FIFO to cell_tx.

Configuration enters on the register ring in the west. ring_node passes each frame on with a fixed
latency and hands accesses for this block to cfg_bus in clk_core. cfg_bus reaches the units along
the center band through pipeline registers. Each unit holds its own registers, and the matcher's UDP
port table, for example, sits beside its compare. The prescaler in cfg_bus gives the tick on which
all timers count.

Each direction sustains one cell per 26 clk_cell cycles (668.7 ns, or 55.7 core cycles). The
egress keeps this rate while the cells of different connections fill at different times. A full
cell waits in the partial-cell store until it is sent, and until then the connection's next cell
can take only its first 7 bytes, unless the full cell is held in one of the packer's two copy
buffers. When the cells of many connections fill in step, as with equal small minicells sent to
every connection in turn, the egress can therefore fall to about one cell per 37 clk_cell cycles
(4-byte minicells to connections 0 to 63 in turn). With 4-byte minicells on connections drawn at
random the egress keeps the rate (verification notes, "Egress rate"). The testbench measures this over its sustained workload and prints ``FIGURE ingress_cell_cycles`` and
``FIGURE egress_cell_cycles``, the mean clk_cell cycles per cell, and both must be at most 26.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 16 50 12

   * - unit
     - clock
     - function
     - cells (estimate)
   * - cell_rx, cell_tx
     - clk_cell
     - beat and word packing, cell handshakes
     - 800
   * - cell_fifo (ingress and egress)
     - clk_cell, clk_core
     - two cell slots of 13 words in flops, Gray-coded slot pointers, start flag per word
     - 4,500
   * - minicell_extractor
     - clk_core
     - STF, OSF, minicell header and HEC, byte-position loop, save and reload of partial minicells
     - 6,000
   * - bundle_mux
     - clk_core
     - per-bundle state, page allocation and links, size, timer and pool-pressure close, closed
       packet queues
     - 9,000
   * - packet_builder
     - clk_core
     - round-robin grant, template read, length and checksum patch, control word, page free
     - 4,500
   * - pkt_fifo (two), pkt_rx, pkt_tx
     - clk_pkt, clk_core
     - word FIFOs of 32 entries with Gray pointers, beat and word packing
     - 3,000
   * - bundle_matcher
     - clk_core
     - IPv4 and UDP checks, UDP port compare over all bundles, minicell split and HEC
     - 3,500
   * - cell_packer
     - clk_core
     - partial cells per connection, STF and OSF, CU timers
     - 5,000
   * - ring_node, cfg_bus
     - clk_ring, clk_core
     - ring pass-through, access crossing, pipelined configuration bus, tick prescaler
     - 2,500

The primitives sit behind wrappers and are counted in their users: sram_512x32 and sram_bank for
the macros, clock_gate (the kit's sdlclkp), sync_bit (two-flop synchronizer), reset_sync and
xing_reset.

Minicell extractor
------------------

The extractor keeps a parse state per connection (bytes held, minicell length, last SN, in sync) in
the state word of the partial-minicell store, and a valid bit per connection in flops. When a
cell's header word leaves the FIFO, the state word is read on port 1. The first payload word
enters the parser at most 3 core cycles after the header word, together with that state.

Because one word can end a minicell and start the next header, the byte-position update is a
one-cycle loop. The next position is computed for all four byte lanes in parallel from the current
position and the LI bytes of the word, and then selected. The loop is one add and one mux deep. Two
assembly buffers hold the minicell being finished and the one being started.

Back-to-back cells on one connection stream without a bubble. The extractor keeps the live state
and partial minicell of the connection it is working on, and uses them in place of the store's copy
when the next header carries the same connection. A header for a connection whose save is still
being written (cells A, B, A) is served from the save buffer. A save writes the state word first,
and a save of one connection on port 0 runs at the same time as the reload of the next on port 1.

The extractor may hold the FIFO when both assembly buffers are full or a reload is pending. These
stalls do not limit throughput, because a cell is 13 words against 55.7 core cycles per cell.

Bundle multiplexer and packet builder
-------------------------------------

bundle_mux keeps, for each bundle, its enable, the open packet (first page, last page, byte count,
pages held, timer deadline) and a queue of closed packets. The next-page links and the free list
are flops. Each append is decided at the minicell's header. The size check and the page need are
taken there, and an append that finds too few free pages waits, so a close never falls inside a
minicell. Timer deadlines are compared with a global tick counter, one bundle per cycle.

The builder grants round-robin among bundles with a closed packet. The pointer advances on each
grant and the grant is held to the end of the packet, as "Round-Robin and Its Measured Cost" (The
core idea) describes. The builder reads the control word and checksum base on port 0 of the
template store while the header words come on port 1. It follows the page links on port 1 of the
pool and frees each page after its last word.

From release 1.2 the control word carries the pseudowire length field in bits [21:16] in place of
template word 7 bits [21:16] ("Diopside-AMUX interface", "Bundle packets"). The builder forms it from
udp_length, less the 8-byte UDP header, and loads it into control_high with the template's bits
[31:22]. No register is added, and the change was made on release 1.1's routed layout
(runs/length_field.rst).

Reverse path
------------

The matcher assembles each minicell in its own buffer and passes it on only when all of its bytes
are in, so a minicell that eop cuts short never reaches a cell that may already be sent. The path
from the matcher in the north-east to cell_packer in the west carries two or three pipeline
registers. cell_packer keeps byte count, SN, carry-over and bank of each connection in flops, and
the cell bytes, ATM header and CU timer start in the partial-cell store. A full cell waits in the
store, listed for sending (up to eight cells), while packing goes on. Consecutive cells of a
connection keep their first two words in alternate store words, so the next cell starts at once,
and only its later words wait until the cell before it has been read there. When packing waits
on a listed cell while the send engine is busy, the listed cell's later words are copied on the
store's write port, which the waiting data path leaves free, into one of two ten-word copy
buffers. Packing then goes on, and the copied cell is sent from its buffer ahead of the oldest
listed cell. Expired CU timers queue in a 64-entry FIFO in the order the scan finds them. The
egress therefore
runs several cells ahead of cell_tx, and the store absorbs the uneven arrival of full cells when
small minicells are spread over many connections. The CU timer start stamp carries the CU_TIMEOUT
in force when the cell's first byte arrived, so a later write does not move a running timer.

Ring and configuration bus
--------------------------

ring_node is the only clk_ring logic and sits in the west. Each byte leaves it 16 clk_ring cycles
after it entered. An access for this block crosses to clk_core with held address and data and a
four-phase request and acknowledge, each way through sync_bit. cfg_bus takes one access at a time,
drives the unit selects through a register stage and returns the response through another. A
unit acknowledges within 8 core cycles. Because the ring cannot stall, the node writes into the
frame whether it performed the access or refused it. Ring-local addresses (0xF000 up) never cross:
the node performs them at their decision and writes their data and status into the frame at its
second stage, so they are never refused and leave the record of a core access in flight alone.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 30 15 15

   * - store
     - instance
     - macros
     - organization
     - port 0 (read and write)
     - port 1 (read)
   * - partial-minicell store
     - u_pms
     - 2
     - address {conn[5:0], word[3:0]}. Word 0 state, words 1 to 12 held minicell bytes
     - extractor saves
     - state read and reload
   * - page pool
     - u_pool
     - 4
     - 128 pages of 64 bytes, address {page[6:0], word[3:0]}
     - bundle_mux writes with byte masks
     - builder reads
   * - template store
     - u_tpl
     - 1
     - 8 words per bundle for 64 bundles, address {bundle[5:0], word[2:0]}
     - ring accesses, builder reads word 7
     - builder reads words 0 to 6
   * - partial-cell store
     - u_pcs
     - 2
     - address {conn[5:0], word[3:0]}. Words 0 to 11 cell payload, word 12 ATM header, word 13
       CU timer start and timeout, words 14 and 15 cell words 0 and 1 of every other cell
     - cell_packer and ring header writes
     - cell reads for sending, CU timer reads

Each macro sits behind sram_512x32, and sram_bank joins two or four of them into one address space.
The macro gives read data after the falling edge of its clock, so a read has half a cycle. The
wrapper captures dout in a register placed beside the dout pin, and users see a read latency of two
cycles. A read and a write of one address on the two ports in one cycle give undefined data. The
units avoid this, and where only software can avoid it (template words and ATM headers) the
interface specification says so.

The macro views are typical only, and sign-off derates them by 10%. Any figure below that uses
the macro's read time is an estimate.

The stored state does not survive a reset. Each store keeps a valid bit per connection in flops,
cleared by rst_core_n and by any write of the connection's configuration, and a cleared bit makes
the stored state read as empty. Software enables a connection or bundle only after its ATM header
or template words are written.

The macro's LEF gives no antenna figures, and neither does OpenRAM, which generated it. The flow's
run-time copy of the LEF gives every input an antenna gate area of 0.06 um2. That figure is not
the macro's. The SPICE netlist of sky130_sram_2kbyte_1rw1r_32x512_8 in the sky130A PDK's SRAM macro
library gives the real gate areas:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - inputs
     - first gate inside the macro
     - gate area
   * - din0, addr0, addr1, wmask0, csb0, csb1, web0
     - D of one input register (sky130_fd_bd_sram__openram_dff): nfet 1.0/0.15 um, pfet 3.0/0.15 um
     - 0.6 um2
   * - clk0, clk1
     - clock driver of the control logic (pdriver_2)
     - 0.222 um2

We keep 0.06 um2, a tenth of the register input, because the LEF does not state the antenna area
of the macro's own wiring from pin to gate, and because sign-off's antenna check credits a macro
input with no diode. With the side-area ratio of 400 on met3 and met4, the wire joined to an input
may then have at most 24 um2 of side wall on each layer, which is about 14 um of minimum-width
wire.


Bundle close under pool pressure
================================

The pool cannot hold all bundles near their full 512 bytes. At even load an open bundle is on
average half full (256 bytes, 4 pages) and holds one partly filled page more, about 4.5 pages.
32 bundles then need about 144 pages and 48 need about 216, against 128 in the pool. Some bundles
must therefore close early:

- When fewer than BUNDLES + 8 pages are free and the closed queues hold fewer than 8 pages in
  total, bundle_mux closes the open bundle that holds the most pages (the lowest index on a tie).
- It closes at most one bundle per cycle and uses the registered page count.
- An append that still finds too few free pages waits and counts PAGE_WAITS.

We close the largest bundle rather than the one that needs a page, because the needy bundle may
hold nothing (bundle 20 empty while bundles 0 to 15 hold all 128 pages). Pages in the closed queues
come back as the builder sends them, so no further bundle is closed while those queues hold 8
pages or more.

The reserve comes from the worst burst we found. 30 bundles hold 4 pages each, ending on a page
boundary, and 8 pages are free. 30 cells arrive, one per bundle, and each completes a held minicell
of which 47 of 48 bytes were held and carries eleven 4-byte minicells. Each cell then appends a
49-byte entry and eleven 5-byte entries (104 bytes), which takes two new pages per bundle. That is
60 pages within the 20.1 us of 30 cells, while the builder frees about 41 at the MAC's 125 MB/s.
A reserve of 8 gives 49 pages and falls 11 short.

The reserve grows with the number of open bundles, as the need does. In one cell time (668.7 ns) the
builder frees about 1.3 pages. A burst over N bundles needs 2N pages and finds BUNDLES + 8 + 1.3N,
which covers it for any N up to BUNDLES. In the burst above the supply is 40 + 41 = 81 pages against
60.

The reserve costs packet length. At even load over 32 bundles the open bundles share about 80
pages (128 less the reserve and up to 8 queued), so packets close at about 4 pages (256 bytes)
instead of 8 (estimate from the even-load model).

The builder frees pages only while the MAC takes packets. If pkt_out_ready stays low, or the packet
side is in reset, closed packets pile up until the pool is empty or 32 closed packets wait,
whichever comes first. Appends then wait, and back pressure reaches cell_in_ready. Only a wait for
a page counts in PAGE_WAITS, so with many small packets closed by timer the ingress can be held
back while pages are still free and PAGE_WAITS stays 0.


Sizing parameter
================

BUNDLES (16 to 48, planned 32) is the one parameter of ``amux``. It scales the bundle state, the
arbiter, the matcher's port compare and the sequence counters of the control word. The bundle
index is 6 bits everywhere, and the template store always has room for 64 bundles. BUNDLES is set
once after the first synthesis, to the value that comes nearest 38,000 cells, and is frozen with
the outline.

The first syntheses (run record "BUNDLES from the first synthesis") gave 45,316 cells at BUNDLES 32
and 40,933 at 16, and the frozen RTL gives 42,004 cells at 16, the smallest accepted value. Most of
the difference from the estimate sits in the bundle state, the closed-packet queues and the page
links, which are flops read through wide multiplexers, and in the two 32-word packet FIFOs, which
are flops as well. We therefore correct the planned size to about 42,000 standard cells at
BUNDLES 16. The design is neither padded nor cut to meet the earlier estimate. The cell limit of
the sign-off (76,000) is a ceiling that leaves room for synthesis settings, not a target.


Floorplan
=========

Outline
-------

We derive the outline from the macros and the estimated cell area:

- Nine macros of 683.1 x 416.54 um give 2.56 mm².
- About 0.45 mm² of standard cells (estimate for 38,000 cells).
- At 45% utilization over the core, macros included, the core needs (2.56 + 0.45) / 0.45 =
  6.7 mm².
- A 5:1 strip of 6.7 mm² is 1.16 mm high and 5.79 mm long. We take 5,800 x 1,160 um (6.73 mm²).

The height holds two macro rows (833 um) with two lanes of about 100 um and a center band of about
120 um. The north row of five macros is 3,656 um long with its channels and the south row of four
is 2,912 um, so each row leaves one end of the strip open for logic. The outline is fixed at RTL
freeze from the measured cell area.

RTL freeze
----------

The RTL is frozen from the commit that adds this section, with BUNDLES at 16. Synthesis gives
42,004 cells with 525,978 um² of standard-cell area. With the 2,560,846 um² of the macros at 45%
utilization, a 5:1 strip and the site and row grid, the outline is:

.. list-table::
   :header-rows: 1

   * -
     - width (um)
     - height (um)
     - area (mm²)
   * - die
     - 5,856.72
     - 1,172.32
     - 6.866
   * - core
     - 5,845.68
     - 1,161.44
     - 6.789

The Makefile sets this outline (``DIE_OUTLINE``), and a later change of cell area no longer moves
it. From now on an RTL change needs a reason from a report, a review or a failing test, and the
commit that makes it states that reason.

::

   north edge   pkt_in_* (over P0), clk_pkt (P0 to P1 channel), pkt_out_* (over P1)
   north lane   builder read side, packet FIFOs, pkt_rx, pkt_tx, matcher         ~100 um
   north row    [extractor and packer logic]   P0  P1  P2  P3  T     (R0)        417 um
   center band  extractor, cell_packer, bundle_mux, cfg_bus                       ~120 um
   south row    S0  S1  C0  C1   (MX)   [logic, clk_core root]                    417 um
   south lane   ingress FIFO under S0 S1, egress FIFO under C0 C1                  ~100 um
   south edge   cell_in_* (under S0 S1), clk_cell, cell_out_* (under C0 C1), clk_core

   west edge    ring_in_*, clk_ring, rst_*, scan_in, scan_en, scan_mode
   east edge    ring_out_*, scan_out

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 14 19 19

   * - macros
     - store
     - row
     - orientation
     - port 0 data faces
     - port 1 data faces
   * - P0 to P3
     - page pool (u_pool)
     - north, east part
     - R0
     - center band (bundle_mux writes)
     - north lane (builder)
   * - T
     - template store (u_tpl)
     - north, east end
     - R0
     - center band
     - north lane (builder)
   * - S0, S1
     - partial-minicell store (u_pms)
     - south, west end
     - MX
     - center band (extractor saves)
     - south lane (beside the ingress FIFO)
   * - C0, C1
     - partial-cell store (u_pcs)
     - south, east of S1
     - MX
     - center band (cell_packer)
     - south lane (beside the egress FIFO)

The macro pins are taken from the LEF. Data pins lie on the long edges, port 0's address and
controls on the west side and most of port 1's address on the east side. The placement rules are:

- Channels between macros are at least 60 um wide.
- No macro is closer than 40 um to the west or east die edge, so the end macros keep access to
  their side pins.
- Each macro's top edge lies about 0.8 um above a multiple of 6.9 um. For example, top edges at
  518.3 um (75 x 6.9 + 0.8) and 1,056.5 um (153 x 6.9 + 0.8) give a south lane of 101.8 um, a
  center band of 121.7 um and a north lane of 103.5 um.
- Each read capture register and the enable mux in front of its D input are placed FIRM beside
  the dout pin that feeds them, before global placement. The mux takes the first row outside the
  5 um halo and the register one of the next two rows. The nets from the pin to the mux and from
  the mux to D are dont_touch, so repair adds no cell to a read.

The forward path runs west to east, from the ATM pins under S0 and S1 through the extractor and
bundle_mux to the builder, which reads the five north macros, and back west to the MAC pins over
P0 and P1. The MAC pins sit where the matcher's reads of the ingress FIFO and the builder's reads
meet, and clk_pkt enters at the channel between P0 and P1 above the ingress FIFO's entries, which
are most of its registers. C0 and C1 sit beside S0 and S1, so the ATM bus and clk_cell stay in the
west. All
clk_ring registers sit in the west with the ring node, and ring_out is driven to the east edge from
the node's output register through buffers only.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - interface
     - edge
     - position
   * - cell_in_*
     - south
     - under S0 and S1
   * - cell_out_*
     - south
     - under C0 and C1
   * - clk_cell
     - south
     - west half, between the cell buses
   * - clk_core
     - south
     - just east of C1, near the middle of the edge
   * - pkt_in_*
     - north
     - over P0
   * - clk_pkt
     - north
     - channel between P0 and P1 (x 2.87 mm)
   * - pkt_out_*
     - north
     - over P1
   * - ring_in_*, clk_ring, rst_*
     - west
     -
   * - ring_out_*
     - east
     -
   * - scan_in, scan_en, scan_mode
     - west
     -
   * - scan_out
     - east
     -

Routing and power
-----------------

Signals route on met1 to met4. The macros block met1 to met4, so nothing routes over a macro and the
signals that cross a row go through its channels. The grid has met1 rails, met4 straps over the cell
area and wide met5 straps across the whole width, which are the block's supply pins. Static IR drop
is analyzed with sources at both ends of each strap, because the chip's grid joins the met5 straps
at the west and east edges. Each macro is joined to met5 through its own grid and counted at 6 mW.
The limit is 3% static IR drop per rail.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 16 24

   * - clock
     - period
     - root
     - insertion target
     - sinks
   * - clk_core
     - 12.0 ns
     - south edge, just east of C1
     - 3.5 ns (macros 3.0 ns)
     - core units, configuration registers, nine macros
   * - clk_cell
     - 25.72 ns
     - south edge, west half
     - 3.0 ns
     - cell_rx, cell_tx, cell sides of the cell FIFOs
   * - clk_pkt
     - 16.0 ns
     - north edge, channel between P0 and P1
     - 3.0 ns
     - pkt_rx, pkt_tx, packet sides of the packet FIFOs
   * - clk_ring
     - 40.0 ns
     - west edge
     - 3.0 ns
     - ring_node

The four clocks are asynchronous to each other, and there are no generated or divided clocks. The
insertion targets balance the block with its neighbors' trees. Insertion delay is the mean clock
latency at the registers of a domain, measured at ss. Skew within a domain, scheduled sinks aside,
must be at most 0.6 ns at every corner. Clock gates are the kit's sdlclkp behind clock_gate.

The one scheduled offset puts the clock pins of all nine macros 0.5 ns early (3.0 ns against 3.5 ns
at the registers). A read has only the half cycle after the macro's falling edge, while the address
and write paths into the macro have a full cycle. The early macro clock moves 0.5 ns from the full
cycle paths to each half-cycle read. It costs no hold. On the paths into the macro, the macro
samples 0.5 ns before the registers launch, which adds hold margin. On the read side dout changes
only after the falling edge, half a cycle after the capture edge.

The offset is confirmed or resized at the first placement from the read paths' slack, and must be
within 150 ps of its planned value at ss. The skew schedule lists the offset, its paths and its
planned and achieved latency.

Hold uncertainty is 50 ps and hold buffers must stay under 8% of standard-cell area. Crossings get
set_max_delay with set_false_path -hold, and scan chains are stitched by location inside one
domain, so neither adds hold buffers without reason.

Clock structure
---------------

The clock stage builds this structure by script, and the repair stage trims it on the extracted
wires. The flow takes run clock_structure_3, which clones the clock gates by place, ends the trunk
spans at a load limit and brings clk_pkt in beside its registers. The earlier builds are runs
clock_structure and clock_structure_2. The plan is reviewed in "Design review" ("Clock plan review"
and "Clock budget review").

Every clock is built the same way:

- The registers of each clock gate are grouped by place, up to eight that share a 120 um leaf
  square, and a group is halved across its longer side while its estimated load (0.25 fF per um
  of its half perimeter and 2 fF per register) passes 42 fF. Each group gets a gate of its own
  (sdlclkp_4) at the group's centroid. The clones
  share the gate's enable (GATE) and test enable (SCE) nets and are named after it
  (``u_gate_clone_N``). A gate whose registers form one such group is only moved to their
  centroid.
- Leaves (clkbuf_16) take up to 16 free registers from a 120 um square. Taps (clkbuf_16) take up
  to ten leaves or gates from a 400 um square and sit on the nearest trunk line.
- Each line of the trunk starts at the clock port with its own clkbuf_16 and runs along a lane or
  band where the registers lie. A line that starts elsewhere hangs on the line that passes there.
  The repeaters (clkbuf_16) are placed once the taps are known. A span ends after 900 um, or
  sooner where its wire and the tap and repeater inputs on it would pass 250 fF, counting
  0.26 fF/um of trunk wire and 7.5 fF for each input.
- Each SRAM clock pin has a clkbuf_16 beside it, driven by a feed tap (clkbuf_16) on the nearest
  trunk line, so that the long feed wire does not load the trunk.

Every register is thus a tap and a leaf or gate below the trunk. Taps that arrive early get delay
cells at their input, so that their registers arrive with the far ones. The clock stage balances on
the placement estimate plus 0.07 ns for each trunk repeater above the tap, which is what extraction
adds to a stage (see "Stage delays"), and it balances to a mean 0.2 ns below the domain's target.
Delay cells at the port, ahead of a root clkbuf_16 where the lines need one, make up the rest, so
that the repair stage always has a root cell to take out.

Extraction still moves the routed structure by a few tenths against the clock stage's estimate,
and not evenly. The repair stage therefore works on the extracted wires of the detailed route at
ss without derates. It takes balance delay cells out of branches whose registers come out at least
0.15 ns later than the domain's mean, where the branch's earliest register stays above the
domain's first percentile. Leaves whose earliest register arrives more than 0.52 ns before the
domain's latest register get a delay cell at their input, which bounds the skew, and the root
delay cells are added or taken out until the mean is at most 0.05 ns above its target and
0.08 ns below it.

The clock stage of release 1.1 (run release-1.1d, the flow of clock_structure_3 b14) prints:

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 12 10 14

   * - clock
     - gates
     - clones (registers each)
     - leaves
     - taps
     - repeaters
   * - clk_core
     - 343
     - 1,292 (1 to 8, mean 4.4)
     - 506
     - 200
     - 36
   * - clk_pkt
     - 32
     - 231 (1 to 8, mean 5.0)
     - 30
     - 34
     - 10
   * - clk_cell
     - 26
     - 149 (3 to 8, mean 5.7)
     - 21
     - 18
     - 3
   * - clk_ring
     - none
     - none
     - 32
     - 5
     - 3

The registers at placement are:

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - clock
     - registers
     - behind gates
     - where
   * - clk_core
     - 12,438
     - 5,673
     - south lane (x 0.25 to 5.8 mm), center band (x 0.5 to 5.8 mm), north lane (densest west of
       x 2.0 mm and east of x 3.5 mm)
   * - clk_pkt
     - 1,450
     - 1,152
     - center band x 3.68 to 4.39 mm (1,137, the ingress FIFO's entries), north lane x 2.88 to
       5.39 mm (269, pkt_rx, pkt_tx and the egress FIFO's read side), south lane x 3.85 to
       4.11 mm (35)
   * - clk_cell
     - 1,067
     - 844
     - south lane, 822 west of x 0.75 mm, the rest to x 2.8 mm
   * - clk_ring
     - 360
     - none
     - west end, x 0.25 to 0.7 mm, all heights

Registers sit almost only in the three lanes and bands: south lane (y 0 to 0.1 mm), center band
(y 0.52 to 0.65 mm) and north lane (y 1.07 to 1.17 mm). The trunk lines follow them.

Stage delays
------------

The figures below are at ss_100C_1v60 without derates. The estimate comes from the kit's Liberty
tables and the wire estimate of sky130A's maximum extraction rules (the flow's setting for setup
work), and the extracted figures from the final layout of run clock_structure_3 (b11), all four
domains together. The cells' input
capacitances are 7.5 fF (clkbuf_16), 4.0 fF (sdlclkp_4) and 1.7 to 2.3 fF (register clock pins).

.. list-table::
   :header-rows: 1
   :widths: 16 14 34 12 12 12

   * - stage
     - cell
     - load
     - estimate (ns)
     - extracted (ns)
     - output slew, extracted (ns)
   * - trunk repeater
     - clkbuf_16
     - up to 900 um of met3 or met4 at double width and spacing and its inputs, at most 250 fF
     - 0.45 to 0.62
     - 0.28 to 0.59
     - up to 0.40
   * - tap
     - clkbuf_16
     - up to 10 leaf or gate inputs within about 0.2 mm (60 to 120 fF)
     - 0.30
     - 0.22 to 0.42
     - up to 0.29
   * - leaf
     - clkbuf_16
     - up to 16 register clock pins (10 to 80 fF)
     - 0.25
     - 0.22 to 0.38
     - up to 0.16
   * - gate
     - sdlclkp_4
     - up to 8 register clock pins (5 to 42 fF)
     - 0.40
     - 0.28 to 0.48
     - up to 0.25

A trunk costs about 0.7 ns per mm at ss, since a clkbuf_16 there adds about 1 ns per pF and met3
and met4 carry about 0.25 fF per um. Each extracted trunk stage comes out about 0.07 ns slower than
its estimate (release-1.0), and the clock stage counts that in. The test trunk of the first plan
gave 0.55 ns and 0.32 ns of slew per stage at a span of 750 um, and 0.68 ns and 0.43 ns at
1,000 um, so spans stay at 900 um at most.

Slew
----

The 0.5 ns data-path limit of clk_core counts for its tree nets in sign-off's electrical check.
We hold every trunk and tap net to 0.40 ns at ss, which leaves 0.1 ns for routing detours and
extraction, and this sets the 250 fF limit of a span. The release-1.0 spans of 900 um carried 9
to 16 taps and 250 to 300 fF and reached 0.46 ns. Register clock pins must be under 150 ps at
typical, which is about 0.22 ns at ss. A clkbuf_16 leaf stays there up to about 0.1 pF, so leaves
take at most 16 registers, and a gate drives its registers directly only up to eight. The same
rules hold in the other domains, although their tree nets are only under the design's 1.5 ns.

Routing rule
------------

Trunk nets route on met3 and met4 at twice the width and twice the spacing of the layers
(create_ndr and assign_ndr in the clock stage). The double spacing takes about a tenth off each
stage. The double width halves the resistance of the longest wires and keeps them within the
current limits. Tap, leaf and gate nets use the default rule, since they are short and many,
and the wider rule on them added congestion in the lanes at global route. Trunk and tap nets are
held to met3 and met4 by a layer range on each net, since the clock layer setting alone let the
router take them down to met1 and met2: in release-1.1c 18 of 35 mm of clk_core tap nets ran
there, and the repair stage rerouted a trunk net there whole (0.52 ns of slew at ss). Leaf and gate
nets may use met1 to met4. Note that the router drops the width rule on a few trunk nets where
the lanes are full. Double spacing alone was tried in run clock_structure_2 (a3 onwards).

The clock stage legalizes its cells together. Each gate, leaf, tap or repeater that ends more
than 25 um from the place it was given is set back there and legalized again with every other
cell held; in release-1.1c, before this rule, a gate stood 93 um from its registers' centroid.

Budget
------

The latest registers of clk_core and clk_pkt, with the extracted stages of run
clock_structure_3 (b11) at ss. The longest trunk path of clk_core, the north lane east, is
given too.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage (ns at ss)
     - clk_core, latest
     - clk_core, north lane east
     - clk_pkt, latest
   * - trunk repeaters
     - 4
     - 5
     - 3
   * - port and trunk
     - 2.31
     - 2.86
     - 1.68
   * - delay cells
     - 0.64
     - none
     - 0.80
   * - tap
     - 0.32
     - 0.43
     - 0.28
   * - leaf or gate
     - gate 0.44
     - leaf 0.34
     - gate 0.40
   * - register
     - 3.70
     - 3.63
     - 3.16
   * - domain mean (target)
     - 3.475 (3.5)
     -
     - 3.022 (3.0)
   * - domain skew at ss
     - 0.481
     -
     - 0.298

clk_cell (mean 3.065 ns, skew 0.218 ns) and clk_ring (3.049 ns, 0.131 ns) have short trunks and
take most of their latency in root delay cells.

Every register is two stages below the trunk, so the spread within a domain comes from the
trunk and from the wires inside a tap, which spread its registers by up to 0.27 ns. The longest
trunk path of clk_core is the north lane east, five repeaters from the port, and the latest
registers sit on it or on taps padded up to it. Two lines share the north lane east, each with its own way up (through the channel between
P1 and P2 and between P3 and T), so that neither carries the taps of the whole lane and runs
short spans all the way. The clock stage pads the nearer taps to within 0.45 ns of the latest on
its estimate, so the mean of clk_core follows its latest branch and lands about 0.3 ns below it.
Both the 3.5 ns mean and the 0.6 ns skew can be met when the latest register arrives no more than
about 0.4 ns after the mean. The margin is thin: clk_core has no root cell for the repair stage to
take out, and the mean can rise only about 0.07 ns before it leaves the repair stage's band.
clk_pkt reaches its registers in about 2 ns before delay cells, which leaves it about 0.7 ns of
room.

clk_core
--------

The root is at the port, 3.006 mm along the south edge. The trunk has these lines:

- South lane, west to x 0.4 mm and east to x 5.75 mm, at y 0.05 mm.
- Center band, up from the root along x 3.006 mm through the logic east of C1, then west to
  x 0.7 mm and east to x 5.75 mm at y 0.585 mm.
- North lane west, up from the center line at x 2.0 mm through the open west end of the north row,
  then west to x 0.6 mm and east to x 2.75 mm at y 1.12 mm.
- North lane middle, up from the center line through the channel between P1 and P2 (x 3.614 mm),
  then west to x 2.75 mm and east to x 4.73 mm.
- North lane east, along the center line to the channel between P3 and T (x 5.102 mm), up
  through it, then west to x 4.73 mm and east to x 5.75 mm.

SRAM clock feeds
----------------

Each SRAM clock pin gets its own clkbuf_16 beside the pin, driven through a feed tap on the trunk
line nearest the pin. The feed hangs on a trunk net that arrives at least 1.0 ns ahead of the pin's
plan, and delay cells between the feed tap and the pin's buffer set the pin to the register mean
less 0.5 ns. The north macros take their feed from the center line, which runs along their port 0
side, and the south macros from the south line. The trim of the delay cells is redone after the
last detailed route on the extraction of the final routing, since the feed wires are long enough
for a reroute to move them by a few tenths, and the lead leaves it delay cells to take out.

Clock gates
-----------

All gates are sdlclkp_4 after the clock stage. A FIFO word's gate drives 32 to 41 registers that
the placement spreads by bit over 0.6 to 1.3 mm, and the stage gate of the extractor
(u_extractor.u_stage_gate) drives 317 registers over the south lane, the center band and the
north lane. Driven from one gate, such registers needed a branch stage that free registers do not
have, and their long branch nets set the latest registers of clk_core and clk_pkt and most of the
slew misses of release-1.0. Each gate is therefore cloned by place, as above, and every clone
takes a leaf's place under a tap. The clones add about 29,000 um2 of cell area. The enable
of a word gate now reaches its clones over the word's spread, a full-cycle path that the repair
stages buffer.

Equivalence of the final netlist with the clones to the synthesized one is part of sign-off, and
the gate-level runs, the scan shift simulation and the four-state run pass on it (run
clock_structure_3 and the release run).

clk_pkt
-------

The MAC pins and clk_pkt sit over P0 and P1, with clk_pkt at the channel between them (x 2.87 mm).
Most of its registers are the ingress FIFO's entries, which the placement puts between pkt_rx and
the matcher, and the read side of the egress FIFO, which lies with pkt_tx. The trunk starts at the
port with five lines: west and east along the north lane, and down through the channel to the
center band, west and east, and on to the south lane east of C1. No register is more than three
repeaters from the port. In release-1.0 the port sat in the middle of the east third, 2.9 mm of trunk from the
farthest registers, which at 0.7 ns per mm could not meet 3.0 ns with a tap and a gate below it
(3.263 ns in release-1.0).


clk_cell and clk_ring
---------------------

clk_cell has one line along the south lane from its port at x 1.518 mm, west to x 0.05 mm and east
to x 2.8 mm, with the 26 FIFO gates on it. clk_ring has one line from its port on the west edge
(y 0.641 mm) east to x 0.45 mm, and from there north and south through the ring node. Both reach
their registers in about 2.1 ns and take about 0.9 ns of delay cells at the root.


Timing budgets
==============

Setup uncertainty is 3% of each period (0.36 ns on clk_core). At clk_core a register-to-register
path has 12.0 ns less 0.36 ns of uncertainty, about 0.55 ns of 5% derate and about 0.3 ns of setup,
which leaves about 10.8 ns. Six levels of logic at about 1.2 ns each and 0.8 ns of clock-to-q and
setup use 8.0 ns and leave about 2.8 ns. A buffered wire costs up to about 1 ns per mm at ss. We
keep wire below 2 ns, and any path that crosses more than a third of the strip (1.9 mm) is
therefore registered on the way.

A macro read starts at the falling edge, 6.0 ns into the cycle. dout follows about 0.6 ns later
with the derate, and the capture register at 12.0 ns less 0.36 ns and setup leaves about 4.5 ns for
wire (estimate). The early macro clock adds 0.5 ns to this. Every read must run from the dout pin
to its register through at most 2 cells and within 100 um. The margin then mainly covers the
typical-only macro model, and a read's slack moves only with the clock latencies at the macro and
the register.

Port budgets are counted from the mean clock arrival at the registers. All ports are registered
inside the block, so the time left inside is one port register's path to or from the pin.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 22 26

   * - ports
     - clock
     - input delay (min, max)
     - output delay
     - time inside (period less delay and uncertainty)
   * - cell_*
     - clk_cell
     - 0.4 ns, 11.6 ns
     - 11.6 ns
     - 13.3 ns
   * - pkt_*
     - clk_pkt
     - 0 ns, 6.4 ns
     - 7.2 ns
     - 9.1 ns in, 8.3 ns out
   * - ring_*
     - clk_ring
     - 0 ns, 20 ns
     - 20 ns
     - 18.8 ns

ring_out crosses the whole strip on buffers within its 18.8 ns. Scan ports are timed against the
clock of their chain, with 2.4 ns outside the block at each end in func mode and 8.0 ns in shift
mode.

The 100 MHz grade
-----------------

The 100 MHz grade is the same block with the function of release 1.2.1 and clk_core at 10.0 ns.
Its setup uncertainty is 0.30 ns and its hold uncertainty 0.05 ns. The other clocks, the port
budgets, the outline, the pins and the 25 MHz scan shift are those of the 83.33 MHz block.

A register-to-register path of clk_core has 10.0 ns less 0.30 ns of uncertainty, about 0.45 ns of
5% derate and about 0.3 ns of setup, which leaves about 9.0 ns. At up to about 1 ns per mm of
buffered wire, a path may cross at most about a quarter of the strip (1.46 mm) between registers.
Such a path keeps about 7.5 ns for its logic, clock-to-q and setup, enough for five levels, while
six levels (8.0 ns) leave only about 1 mm of wire.

A macro read starts at the falling edge, 5.0 ns into the cycle, and dout follows about 0.6 ns
later with the derate. The capture register at 10.0 ns less 0.30 ns and setup leaves about 3.6 ns
for wire, 0.94 ns less than at 12 ns, because the half cycle is 1.0 ns shorter and the uncertainty
0.06 ns smaller. Release 1.1's worst read, +4.445 ns at 12 ns, becomes about +3.5 ns. The planned
macro clock offset is -0.5 ns, as in the 83.33 MHz block, and lends 0.5 ns to each read. If the
offset is made smaller, hold at the macro inputs must be checked at ff first. The offset costs no
hold only because the macro samples 0.5 ns before the registers launch (see "Clocking"), and a
smaller offset gives less of that margin.

The grade adds register stages where the analysis of release 1.2.1's function at 10 ns found
wire that repair could not close (run record "The 100 MHz grade"). The configuration bus, in the
west third, registers each request and each answer once more in a copy for each unit, so a unit
access takes two more core cycles. The extractor's minicell output passes a register slice on its
3 mm way to the bundle multiplexer, as the reverse path does, so the multiplexer's one-cycle
decision sees a local handshake. The grade's RTL is release 1.2.1's with one patch
(grade/core100/rtl.patch).

The grade's constraints set set_max_transition -clock_path 0.45 ns on every clock. This is the
tree plan of "Slew", with trunk and tap nets held to 0.40 ns at ss on the clock stage's estimate,
plus 0.05 ns for extraction. It lies below the 0.5 ns data-path limit that already holds clk_core's
tree nets. Register clock pins stay under 150 ps at typical (about 0.22 ns at ss). In release 1.1
the worst trunk net was clk_core_trunk_net_31 at 0.448 ns at ss on the flow's extraction, and the
worst register clock pin was 141.9 ps at typical against 150 ps.


SRAM port clock gates
---------------------

Release 2.1 is the 100 MHz grade with a clock gate on each of the 18 SRAM clock pins. The
macro's timing view charges 13.8 pJ on every edge of clk0 and clk1, whether the port is
selected or not, which is 2.76 mW a port at 10 ns. On the workload the ports are selected in
about 5% of the cycles (runs/power.rst), so a port that is clocked only when selected saves
most of that.

.. list-table::
   :header-rows: 1
   :widths: 22 22 20 36

   * - gate
     - macro pin
     - enable
     - test enable
   * - u_gate0 in each sram_512x32
     - u_macro/clk0
     - p0_en (also drives csb0)
     - scan_en
   * - u_gate1 in each sram_512x32
     - u_macro/clk1
     - p1_en (also drives csb1)
     - scan_en

- Each gate is the clock_gate wrapper (sdlclkp). Its latch is open while clk_core is low, so
  the select must settle before the rising edge, as it must at csb. A selected port therefore
  sees the same edge as in release 2.0, and an unselected one sees none.
- The read capture registers stay on the ungated clk_core. A stopped port holds dout, and its
  capture register loads only in the cycle after a read, so the function does not change.
- In shift, scan_en opens both gates of every macro, and the macros are clocked on every edge as
  in release 2.0. During reset the gates follow the selects, exactly as csb does.
- The clock stage takes each gate off clk_core and hangs it at the end of its pin's feed, as an
  sdlclkp_2 beside the pin. The feed's tap, buffer and delay cells stay free-running, and the
  gate is never cloned by place. The pin keeps its plan of the register mean less 0.5 ns within
  0.1 ns, with the gate's delay counted in the feed. The skew schedule lists each gate with its
  latency and the slack of its enable.
- The gate's clock is about 0.18 ns earlier than the pin's (the skew schedule table), and the
  latch's setup at ss is longer than the macro's csb setup. In release 2.1's layout the worst
  enable has 0.773 ns of setup slack at ss, and every enable has at least 0.353 ns of hold slack
  at ff (run release-2.1a).

Release 2.1 also gates two register banks of the bundle multiplexer that the power analysis
found clocked far more often than written:

- Each of the 128 page links of the free list (7 bits) has its own gate, enabled while a decided
  header that needs a page waits in the stage and names that page as the one to link from. The
  commit itself is decided too late for the latch, so the register keeps its exact write
  condition behind the gate.
- Each of the 32 closed-queue descriptors has a gate on its byte count and page, enabled by the
  descriptor's write.

The page links and descriptors have no reset, because each is written before it is read. Other
banks of the analysis (the free-page map, the per-bundle fields and the builder's sequence
numbers) are not gated in release 2.1, because their layout missed setup (runs/release-2.1.rst).


Scan and modes
==============

The block has two modes:

- ``func``: scan_en and scan_mode are 0 and the clocks run at their own periods.
- ``shift``: scan_en and scan_mode are 1 and each of the four clock ports is driven at 25 MHz
  (40 ns). scan_mode forces the outputs of the reset synchronizers inactive, and the clock gates
  pass the clock through their test enable, which is tied to scan_en.

Every flop is a scan flop except the first stage of each synchronizer. There are ten chains, seven
in clk_core and one each in clk_cell, clk_pkt and clk_ring, from scan_in[9:0] on the west edge to
scan_out[9:0] on the east edge. No chain crosses a domain, so no lockup latches are needed, and no
chain ends on a synchronizer's first stage. The chains are stitched by location after the first
global placement. In the RTL scan_out is tied to 0.


Resets
======

Each domain has its own reset port (rst_core_n, rst_cell_n, rst_pkt_n, rst_ring_n). A reset is
asserted asynchronously and released through reset_sync, two stages on the domain's own clock.

A crossing is reset when either of its domains is reset, by a handshake in xing_reset on each
side. A side whose domain is reset raises its request at once. The far side samples the request
through sync_bit and mirrors it in its acknowledge, which returns through sync_bit. Each side holds
its crossing logic in xrst while any phase of either exchange is open, and clears its pointers or
request synchronously on xrst. Nothing is cleared asynchronously in a domain that keeps running.
A port whose logic or FIFO side is in reset or xrst holds its ready (or valid) low. Each FIFO word
carries a start flag (first word of a cell, sop of a packet), and after any xrst the reader drops
words until a start.

Reset of one domain
-------------------

rst_core_n clears all core registers. The configuration returns to its reset values, so all
connections and bundles are disabled, the counters read 0, all pages of the pool are free and the
sequence numbers restart. All five crossings enter xrst. Cells and packets inside the block are
lost. cell_tx abandons a cell in mid-cell, and pkt_tx ends an open packet with the beat it holds
marked eop. The ring node refuses accesses to the core while the crossing is held and sets the
sticky core-reset bit in RING_STATUS.

rst_cell_n clears cell_rx, cell_tx and the cell sides of both cell FIFOs. On the ingress crossing
reset the extractor discards the cell in progress and clears the valid bits of all connections,
its live state and its save buffer, so each connection restarts out of sync. On the egress side
the FIFO's core half holds ready low and cell_packer waits. The cell it was writing into the FIFO
is lost, while its partial cells and timers are kept. The rest of the core runs on.

rst_pkt_n clears pkt_rx, pkt_tx and the packet sides of both packet FIFOs. The builder still reads
the packet in progress to its end and frees its pages, but drops its words, and starts no new
packet while the crossing is held. Closed packets wait in their queues, and bundle_mux goes on
appending. On the ingress side the matcher drops the packet in progress with its partial minicell
and waits for the next sop.

rst_ring_n clears the ring node, and no frame passes while it lasts. The core keeps its
configuration and its traffic. The ring crossing reset sets the sticky core-reset bit, so software
can see that an access may have been lost.

Minimum reset length
--------------------

A reset must last until each crossing of its domain has finished the asserting half of the
handshake, so that both sides are held when it ends. Counted in cycles of the slower clock of a
crossing:

- The request is raised at once by the reset.
- The far side's two-stage synchronizer takes up to 3 cycles, because the request arrives at any
  phase.
- The far acknowledge flop takes 1 cycle.
- The acknowledge returns through a two-stage synchronizer on the near side, again up to 3 cycles.
- The near side registers it in 1 cycle.

That is 3 + 1 + 3 + 1 = 8 cycles. A reset's minimum length is therefore 8 cycles of the slowest
clock among its crossings.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - reset
     - crossings
     - slowest clock
     - minimum length
   * - rst_core_n
     - cell ingress, cell egress, packet egress, packet ingress, ring
     - clk_ring, 40.0 ns
     - 320 ns
   * - rst_cell_n
     - cell ingress, cell egress
     - clk_cell, 25.72 ns
     - 206 ns
   * - rst_pkt_n
     - packet egress, packet ingress
     - clk_pkt, 16.0 ns
     - 128 ns
   * - rst_ring_n
     - ring
     - clk_ring, 40.0 ns
     - 320 ns

The request is latched, so shorter pulses also reset the crossings, but only these lengths are
specified and tested.

Reset distribution
------------------

The placement stage builds each domain's reset distribution by script, and the later stages leave
it as it is. Its first build is run reset_tree.

Each reset_sync and its scan bypass or2 are placed at the middle of the x extent of their domain's
RESET_B and SET_B pins, in the lane or band that holds most of those pins, and fixed there after
the first global placement, so the scan chains are stitched with the synchronizer in its final
place. The first stage gets a tie cell of its own beside it. The or2 is an or2_4.

The tree is built like the clock structure, but nothing is balanced. Lines start at the or2, each
with its own clkbuf_16, and run along every lane or band that holds pins of the domain, out to
its farthest pin on each side, with a clkbuf_16 repeater every 500 um (spans of 700 and 600 um
left core trunk nets at 0.51 and 0.53 ns of slew once extracted). A line to another lane
crosses the macro row at the gap (channel or open end) nearest the or2. Leaves (clkbuf_8) take up
to 16 pins from a 120 um square, and taps (clkbuf_16) up to 10 leaves from a 400 um square, placed
on the nearest line. Every pin is therefore a tap and a leaf below the trunk. The reset port's wire
to its synchronizer, which carries the asynchronous assertion, gets repeaters on the same span.
Trunk and port nets route on met3 and met4 at twice the spacing (rule reset_trunk), and tap nets
on met3 and met4 at the default spacing. A tree cell that legalization leaves more than 25 um from
its place is set back and legalized again with the other cells held, as in the clock stage (a leaf
of release-1.1c stood 446 um from its registers, 0.89 ns of slew at ss). The or2 and
every cell and net of the tree are marked dont_touch once built.

The line extents come from the placed pins, so the trees follow the registers if they move. The
crossing points come from the macro placement.

At the placement of run reset_tree the trees are:

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 8 12 8 10 12 10

   * - domain
     - synchronizer (mm)
     - pins
     - lines
     - repeaters
     - taps
     - leaves
     - stages to the farthest pin
     - port repeaters
   * - clk_core
     - 3.126, 0.585
     - 6,202
     - 6
     - 26
     - 68
     - 476
     - 7
     - 5
   * - clk_cell
     - 1.594, 0.049
     - 217
     - 2
     - 4
     - 8
     - 25
     - 4
     - 4
   * - clk_pkt
     - 4.395, 1.118
     - 284
     - 3
     - 7
     - 7
     - 25
     - 5
     - 8
   * - clk_ring
     - 0.559, 0.585
     - 309
     - 4
     - 4
     - 4
     - 27
     - 3
     - 1

The stages are counted from the or2 output to the RESET_B pin and are all clkbuf_16 or clkbuf_8
(repeaters, then a tap and a leaf). Tree nets are held to 0.4 ns of slew at ss on the placement
estimate, below the 0.5 ns data-path limit of clk_core.


Decisions
=========

These rules settle points that the design plan left open. Their exact form is given in
"Diopside-AMUX interface".

- A connection byte precedes every minicell in a bundle. It is counted in the 512 bytes and in the
  page need, and the matcher passes the connection on to cell_packer. Connections of one bundle can
  share a CID.
- The pool reserve is BUNDLES + 8 pages, with no close while the closed queues hold 8 pages or
  more. The largest open bundle closes first, the lowest index on a tie, at most one per cycle.
- pkt_tx presents a beat only once it holds the next beat or knows the beat is the last. A core
  reset in mid-packet then ends the packet with the held beat marked eop, and pkt_tx drops FIFO
  words until the next sop. The truncated packet is shorter than its IPv4 total length.
- The cell ingress crossing reset clears the valid bits of all connections, the live state and the
  save buffer of the extractor.
- Any write of CONN_CFG invalidates that connection's valid bit, live state, save buffer entry and
  pending save. A save in flight for it never sets the valid bit again.
- Closes that meet on one bundle in one cycle close it once, counted by the first reason of size,
  pool and timer. A page allocation and a page free in one cycle both take effect.
- A ring access to the template store waits in a one-word buffer while the builder uses port 0,
  and completes within 4 cycles. Software disables a bundle before it changes the bundle's template.
- The extractor checks, in order, the connection's enable, STF parity and OSF, SN, the OSF of a
  continued minicell, then each header's HEC and LI. The accepted LI is 0 to 44. The HEC is CRC-5
  with generator x^5 + x^2 + 1.
- The matcher parses up to the IPv4 total length, skips the control word and drops a minicell that
  eop or the total length cuts short. UDP checksums are sent as 0 and not checked.
- cell_packer lists a cell for sending the moment it fills. The CU timer pads a cell with zero
  bytes, so a padded cell holds only whole minicells, with at its start the tail of a minicell
  continued from the previous cell. Any PACK_CFG write empties the connection's partial cell.
- The ring frame is 9 bytes with a status byte (done, refused in reset, refused busy) and a fixed
  latency of 16 clk_ring cycles. A read is decided at its fourth byte and a write at its eighth. A
  ring-domain RING_STATUS register works while the core is in reset and is never refused.
- All timers count ticks from one prescaler (TICK_DIV), and a timeout applies to packets and
  cells that start after it is written.


Model checking
==============

The Murphi models of the extractor pipeline and of the messages between bundle_mux, the timers and
the builder, and what they found, are described in "Protocol models".
