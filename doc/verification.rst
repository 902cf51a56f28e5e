Diopside-AMUX verification
==========================

The block is verified by one self-checking testbench at the top level (``tb/amux_tb.sv`` with
the reference model in ``model/amux_ref_pkg.sv``) and by the unit benches in ``tests/unit``. The
top-level bench has twelve runs, named by their ``+test`` argument in design.json. Each run
configures the block over the ring, drives its own traffic and checks every cell, packet, ring
frame and counter against the model. The sign-off command builds the bench with the RTL, runs it
for line and branch coverage, and runs it again on each drawn mutant.

Port checkers
-------------

The neighbors of the bench check their ports in every run and every cycle:

- cell_in_ready is 0 while rst_cell_n is asserted, and from the ninth clk_cell cycle of a
  rst_core_n on. pkt_in_ready follows the same rule with rst_pkt_n and clk_pkt.
- cell_out_valid is 0 during rst_cell_n, and pkt_out_valid is 0 during rst_pkt_n. A beat that is
  presented stays unchanged until it is taken.
- Every ring byte of a frame leaves the node 16 clk_ring cycles after it entered. Only the read
  data and status bytes of this node's accesses may change.
- ring_out_valid, ring_out_sof and ring_out_data are 0 during rst_ring_n and for 16 clk_ring
  cycles after it ends (``tb/reset_checks.sv``). The node leaves its reset two edges after the
  port, and the first byte that it takes then needs 16 more edges to reach ring_out. A register
  of the pass-through pipeline that kept its pre-reset value would show in this window.
- The packet output can be checked grant by grant (``tb/rr_checker.sv``). A test lists the
  packets that it has closed, each with its entries. The first packet may come from any listed
  bundle, and every later one must come from the next bundle after the last granted one that
  still has a listed packet, as "Round-Robin and Its Measured Cost" (The core idea) describes.
  Each packet must carry exactly its listed entries in order.

Resets
------

The specification asks for each reset to be tested alone in mid-traffic, for an access in the
first cycle after each reset ends, for each reset at its minimum length alone and together from a
random start state, and for a reset in each cycle of a transfer between clocks. The table names
the runs that cover each case.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - case
     - core
     - cell
     - pkt
     - ring
   * - alone in mid-traffic
     - ``resets`` (twice, each in mid-packet on pkt_out), ``reset_phases``
     - ``resets``, ``reset_phases``
     - ``resets``, ``reset_phases``
     - ``resets``, ``reset_phases``, ``ring`` (with bytes on the idle ring cycles)
   * - reset values after the reset
     - ``resets``, ``reset_phases``, ``random_start``: RING_STATUS, FREE_PAGES, CELLS_OUT, the
       timer and prescaler registers, MIN_FREE_PAGES, the close, page-wait, packet and padding
       counters and the enables read back as their reset values before the block is configured
       again. The first packet of each bundle has sequence number 0 and the first cell of each
       connection SN 0 (model)
     - every run: the port checkers above, and the extractor model restarts each connection out
       of sync
     - every run: the port checkers above
     - every run: ring output 0 for 16 cycles. ``resets``, ``reset_phases``: RING_STATUS reads 1
       and TICK_DIV keeps its value
   * - access in the first cycle after the reset
     - ``resets``, ``reset_phases``: a cell and a packet meet the ports at the release and a ring
       read is posted at once, refused until the crossing handshake is over
     - ``resets``, ``reset_phases``: the neighbor keeps its beat or starts a new cell at the
       release, chosen at random for each reset
     - ``resets``, ``reset_phases``: as for cell
     - ``resets``, ``reset_phases``: a read of RING_STATUS is posted in the first cycle
   * - minimum length, alone
     - ``resets`` (320 ns)
     - ``resets`` (206 ns)
     - ``resets`` (128 ns)
     - ``resets`` (320 ns)
   * - minimum length, all together
     - ``random_start``, last round: all four asserted in one instant at their minimum lengths
     - as for core
     - as for core
     - as for core
   * - random start state
     - ``random_start``: three rounds of all four resets at random lengths up to 200 ns above the
       minimum and skews up to 60 ns, with the stores full of partial minicells, partial cells
       and pages. The mutant runs start every register at all ones, and the gate-level runs
       from three random starts and from all ones
     - as for core
     - as for core
     - as for core
   * - in each cycle of a transfer between clocks
     - ``reset_phases``: 8 points, at cell_in beats 0, 6, 12 and 18 and pkt_out beats 1, 3, 5 and 7
     - ``reset_phases``: at each of the 26 beats of a cell on cell_in, moved by 0.97 ns per step
       within the clk_cell period
     - ``reset_phases``: 10 beats on pkt_in and 10 on pkt_out
     - ``reset_phases``: each of the first 12 cycles of a read frame

Two further checks cover what the bench cannot see:

- ``make xcheck`` runs ``tests/xcheck/xcheck_tb.sv`` in the four-state simulator from power-up X
  with clock phases from three seeds. Each reset is released after its minimum length, and the
  run fails when a control output is still unknown. ``make xcheck-bad`` runs it on a copy with one
  valid register left without reset, which must fail.
  ``make xcheck-final`` runs the same bench on the final netlist with the kit's cell models, and
  ``make xcheck-final-bad`` on a copy of it whose cell_out_valid output has lost its driver,
  which must fail.
- ``make check-scan-shift`` shifts patterns through every scan chain of the final netlist with
  scan_mode and scan_en at 1, from random register values. ``make check-scan-shift-bad`` runs it
  on a netlist whose chain is cut after its second flop, which must fail.

Gaps in the reset plan
~~~~~~~~~~~~~~~~~~~~~~

- The sweeps of ``reset_phases`` move the reset across the beats at a port. They do not place a
  reset on every cycle of the FIFO pointer crossings and handshakes inside the block, and the core
  sweep has only 8 points.
- Whether the neighbor keeps its beat or starts a new cell or packet after a cell or packet reset
  is drawn at random, so a single seed does not show both cases at every reset.
- The top-level bench runs at BUNDLES 16 only.

Closed-packet queue
-------------------

The ``timers`` run ends with the packet output stopped while one long packet holds the builder
and 31 packets of one entry each close by timer behind it, five cells apart on each of five
bundles. With the builder's packet taken, 31 of the 32 closed-packet descriptors are in use.
CLOSE_TIMER must have risen by 32 before the output resumes, and the packets must then leave in
round-robin order with their entries, checked by ``tb/rr_checker.sv``. With 32 descriptors in use
a further close waits for the builder, as the interface states.

SRAM port clock gates
---------------------

Release 2.1 gates each SRAM port's clock with its select. The unit testbench
``tests/unit/sram_gate/tb_sram_gate.sv`` drives one gated sram_512x32 with random traffic and
compares it in every cycle with a 512-word reference memory.

- Stimulus: random selects on both ports, port 0 writes with random byte masks, back-to-back
  reads, reads after idle gaps of 2 to 12 cycles, a write and then a read of one address on
  port 0, port 1 reads of a word written on port 0 one or more cycles earlier, and phases with
  scan_en high. Every word is written once before the traffic starts. A port 1 read of the
  address that port 0 writes at the same edge is moved to the next address, because the macro
  model leaves that case to the simulator's order.
- Data: each port's rdata must equal the word read two edges earlier and must hold until the
  next read completes.
- Clock: each macro clock pin must rise exactly once in a cycle in which its port is selected or
  scan_en is high, and never otherwise.
- Unknowns are drawn at random at run time, so a capture of the macro's undriven dout shows as a
  data mismatch.

``make sram-gate-unit`` runs seeds 1 to 3 of 20,000 cycles each. ``make sram-gate-unit-bad``
runs the bench on a copy of the wrapper whose gate enables come one cycle late, and passes only
if both the data check and the clock check report mismatches (seed 1: 28,590 data and 14,140
clock mismatches). Both targets run in CI.

The register bank gates of release 2.1 (the free-list links and the closed-queue descriptors)
keep each register's own load condition inside the gated process, so a gate that opens early
cannot change the data. The locked bench, coverage and the mutant draw of sign-off run on release
2.1's RTL at 10 ns. Note that a gated register with an asynchronous reset gets no reset in a
two-state simulation that starts with its reset already low and its gate closed. The gated
registers of release 2.1 have no reset, because each is written before it is read.

Rules bench
-----------

``tb/rules_tb.sv`` is a second top-level bench built from the locked bench's port components and
reference model. Its nine runs check rules of "Diopside-AMUX interface" and "Diopside-AMUX
specification" that the locked bench does not reach. Every clock runs up to 100 ppm off its
nominal period with a random phase from the seed.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - run
     - stimulus
     - pass condition
   * - ring_local
     - A RING_STATUS read or W1C write frame 0 to 10 idle clk_ring cycles behind a core write of
       0x31F8 or a core read of 0x2105, with bit 0 set and clear (88 trials), and a core read
       behind a RING_STATUS read
     - every RING_STATUS frame gets 0x01 with its data, the W1C write is performed, the core
       frame ahead keeps its status and data, and the core read behind is performed
   * - cu_timeout_write
     - TICK_DIV 99, one minicell of 4 to 34 bytes on connection 0, and a CU_TIMEOUT write two
       ticks later (4 then 40, 40 then 4, 4 then 40). The same chain for BUNDLE_TIMEOUT
     - the padded cell's first beat leaves between CU_TIMEOUT - 1 and CU_TIMEOUT tick periods of
       the timeout in force at its first byte, plus 128 core cycles and the path from the send
       engine to cell_out. The path is 18 clk_core and 6 clk_cell cycles of the generated clocks
       (370.3 ns at 12 ns, 334.3 ns at 10 ns). The BUNDLE_TIMEOUT packet keeps 600 ns for its path
   * - egress_rate
     - TICK_DIV 999, CU_TIMEOUT 20, 64 connections, back-to-back bundle packets of 1,000 to
       1,400 bytes of 4-byte minicells on random connections to one matched port (0x5000),
       cell_out_ready 1, 3 ms measured after 40 us
     - 26.000 clk_cell cycles per cell, cell_out_valid 1 in every clk_cell cycle of the window,
       pkt_in held back at times, no padded cell, every minicell checked by the model
   * - egress_random
     - As egress_rate, 1.2 ms measured after 40 us
     - as egress_rate
   * - egress_rate_mixed
     - As egress_rate, with the packets sent to four matched ports (0x5000 to 0x5003) and
       cell_in loaded at full rate with cells of all 64 connections, spread over bundles 0 to 3.
       2.4 ms measured after 40 us
     - as egress_rate, with the minicells of both directions checked by the model
   * - egress_lockstep
     - As egress_rate, but the minicells take connections 0, 1, 2 to 63 in turn, from the first
       packet on. 400 us measured after 100 us
     - at most 40.0 clk_cell cycles per cell, every minicell checked by the model
   * - pad_order
     - TICK_DIV 0, CU_TIMEOUT 1 to 4 drawn per trial, 60 trials. In each, cell_out_ready is held
       low or random while 47-byte minicells fill 2 to 8 cells of connections 0 to 7 and 4-byte
       minicells go to connections 8 to 11. Then a minicell fills the cell of a trial connection
       (32 to 39) and puts 1 to 7 bytes into its next cell, and nothing more follows for it
     - the cells of every connection keep their SN sequence, every minicell arrives once and in
       order, and at least one padded cell leaves right after the full cell of its connection
   * - cu_overload
     - TICK_DIV 999, CU_TIMEOUT 20, 64 connections, back-to-back bundle packets of 1,000 to
       1,400 bytes of 48-byte minicells on connections 0 to 62 drawn at random, cell_out_ready 1.
       After 40 to 60 us one packet brings a 4-byte minicell for connection 63, and the traffic
       goes on until 150 us past that cell's latest expiry
     - the padded cell of connection 63 ends on cell_out within 156 clk_cell cycles plus the path
       of cu_timeout_write after the latest expiry (CU_TIMEOUT tick periods and 128 core cycles
       after the packer's stamp write), starts no earlier than CU_TIMEOUT - 1 tick periods after
       the stamp write, and follows at most four cells of other connections started after the
       expiry. pkt_in is held back, and every minicell is checked by the model
   * - cu_order
     - TICK_DIV 0, CU_TIMEOUT 150, 64 connections, cell_out_ready 1. 64 bundle packets to port
       0x5000, each with one 4-byte minicell for a connection of its own. The connections come in
       a random order, with 4 to 7 idle clk_pkt cycles before each packet (one packet in about
       400 ns), so the padded cells fall due faster than cell_out can carry them
     - every connection sends one padded cell, no earlier than CU_TIMEOUT - 1 tick periods after
       its minicell's last byte on pkt_in, and no padded cell starts behind that of a connection
       whose timer ran out more than 128 core cycles later ("Timer take order" below). Every
       minicell is checked by the model
   * - cu_own_order
     - TICK_DIV 0, CU_TIMEOUT 60 to 300 written again after about one packet in three, connections
       0 to 23, cell_out_ready 1 or random at 80% (drawn per seed). For 1.5 ms, back-to-back bundle
       packets to port 0x5000 with 2 to 5 minicells of 47 bytes on connections 8 to 23, and at a
       random place a 47-byte minicell and then a 4- to 12-byte one for a trial connection (0 to
       7 in turn)
     - every connection's cells keep their SN sequence, OSF and bytes in the order of its
       minicells, every minicell is delivered, pkt_in is held back, and at least one padded cell
       leaves right after its own full cell ("Own full cell first" below)

``make rules-bench`` runs seeds 1 to 8 on rtl/, except egress_rate and egress_rate_mixed, which
run seeds 1 to 16 (RULES_EGRESS_SEEDS), egress_random, which runs seeds 1 to 64, 75, 106, 122,
157, 173 and 283 (RULES_EGRESS_RANDOM_SEEDS), cu_order, which runs seeds 1 to 12
(RULES_CU_ORDER_SEEDS), and cu_own_order, which runs seeds 1 to 8 (RULES_OWN_ORDER_SEEDS).
``make rules-bench-core100`` and
``make rules-bench-core100-lp`` run the same seeds on the patched copies of releases 2.0 and 2.1
at 10 ns. All three targets run in CI. One egress_rate run takes 22 s on rtl/ and 28 s and 41 s
on the copies of releases 2.0 and 2.1, egress_rate_mixed 20, 24 and 33 s, and egress_lockstep 5
to 6 s, so the three runs add about 11 minutes to the three targets at four jobs. On the RTL
before the ring node and cell packer changes, the first three runs failed on every seed: 80 of
88 RING_STATUS frames came back 0x03, a CU_TIMEOUT of 40 written two ticks into a timeout of 4
sent the cell about 40 ticks after the packet, and the egress ran at 26.025 to 26.213 cycles per
cell over a 600 us window. pad_order passes on that RTL, because it has no pending list for a
padded cell to overtake. With the timer_waits term removed from the packer's timer take,
pad_order fails on seeds 1 to 8 with an SN error at the first trial connection whose padded cell
overtakes its full cell. On rtl/, 41 to 47 of the 60 trials send the padded cell right after the
full one.

On the RTL before the packer gave an expired timer the send engine ahead of the listed full
cells, cu_overload failed on seeds 1 to 8. The padded cell of connection 63 ended 25.1 us (seed 1,
behind 36 cells of other connections) to 206.4 us after the latest expiry, and on seeds 2 to 8 it
left only after the traffic had stopped. On rtl/ it ends between 8.3 us before and 1.7 us after
the latest expiry, behind at most one cell of another connection. On the copies at 10 ns it ends
between 8.1 us before and 1.2 us after it with no such cell in between. The limit is 4.38 us on
rtl/ and 4.35 us on the copies.

With the path cut to 18 clk_core and 3 clk_cell cycles, cu_timeout_write and cu_overload still
pass on seeds 1 to 8 on rtl/ and on both copies, because their smallest margins (1.05 us and
2.65 us on rtl/, 0.64 us and 3.12 us on the copies) exceed the whole path.

Egress rate
~~~~~~~~~~~

On the RTL before the pending list was deepened to eight entries, the egress runs fail on the
seeds in the table. Each failing draw idles cell_out in one burst while pkt_in is taken at full
rate. The time is that of the first idle cycle from the start of the run, and the windows start
at about 130 us. Seed 7 of egress_rate idles for a single cycle, which leaves the rate at 26.000
cycles per cell, so only the idle check catches it. With a 600 us window and the rate check
alone, seeds 1 to 8 passed on that RTL and 12 of seeds 1 to 112 failed, which is why the windows
are long.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 16 24

   * - run
     - seed
     - cycles per cell
     - idle cycles
     - first idle cycle
   * - egress_rate
     - 7
     - 26.000
     - 1
     - 821.7 us
   * - egress_rate
     - 13
     - 26.003
     - 15
     - 411.4 us
   * - egress_rate
     - 15
     - 26.002
     - 11
     - 2254.6 us
   * - egress_rate
     - 16
     - 26.001
     - 6
     - 2314.9 us
   * - egress_rate_mixed
     - 1
     - 26.008
     - 27
     - 2129.3 us
   * - egress_rate_mixed
     - 3
     - 26.006
     - 23
     - 1161.4 us
   * - egress_rate_mixed
     - 7
     - 26.004
     - 15
     - 2163.0 us
   * - egress_rate_mixed
     - 13
     - 26.000
     - 1
     - 647.7 us
   * - egress_rate_mixed
     - 15
     - 26.001
     - 3
     - 1270.8 us
   * - egress_rate_mixed
     - 16
     - 26.007
     - 24
     - 1538.9 us

The deeper list alone does not remove every idle cycle. Without the packer's copy buffers, seed
16 of egress_rate idles for the same 6 cycles at 2314.9 us, and of seeds 17 to 48,
egress_rate_mixed idles on seed 17 (3 cycles at 1049.4 us) and seed 22 (16 cycles at 794.9 us).
The packer's input waits again and again on the interlock of a connection whose earlier cell is
still listed, and the list runs empty before the next cell fills. The copy buffers take the
listed cell's words out of the way (specification, "Data flow"), and seeds 1 to 16 of both runs
pass on rtl/ and on the copies at 10 ns.

tb/pending lists runs that are known to fail, by the key rules.COPY.TEST.SEED (the folder name of
the copy, the run and the seed). The rules bench prints such a run as a listed miss without
failing, and a listed run that passes fails the bench, so that its row is taken out (seen with
ring_local seed 1 listed by hand). The file holds no row.

egress_random runs the traffic of egress_rate on a 1.2 ms window, so that many more draws fit in
the bench's time. "Diopside-AMUX specification" (Data flow) asks for one cell per 26 clk_cell
cycles in each direction, and 4-byte minicells on random connections are ordinary traffic for
it. A single clk_cell cycle without a beat on cell_out fails the run, because pkt_in_valid is 1
throughout the window. Without the copy buffers, seven of seeds 1 to 400 idle cell_out, each in
one burst while pkt_in is being taken at full rate (table below). The run's list holds seeds 1
to 64 and the six of them above 64. With a single copy buffer seed 173 still idles (18 cycles at
1249.5 us). A seed draws the same traffic in egress_rate, whose longer window shows the same idle
cycles (seen on seeds 59 and 122).

.. list-table::
   :header-rows: 1
   :widths: 16 28 24 32

   * - seed
     - cycles per cell
     - idle cycles
     - first idle cycle
   * - 59
     - 26.008
     - 15
     - 161.5 us
   * - 75
     - 26.006
     - 11
     - 922.5 us
   * - 106
     - 26.001
     - 1
     - 748.0 us
   * - 122
     - 26.003
     - 6
     - 151.5 us
   * - 157
     - 26.001
     - 1
     - 1073.8 us
   * - 173
     - 26.016
     - 29
     - 1249.5 us
   * - 283
     - 26.006
     - 11
     - 858.3 us

egress_lockstep runs at 36.87 to 37.00 clk_cell cycles per cell on rtl/ (36.936 on seed 1 and
37.000 on seed 2) and at 36.73 to 36.88 on the copies at 10 ns, with cell_out idle in about
4,600 of 15,550 cycles and pkt_in held back in 54% of the clk_pkt cycles. On the RTL before the
list was deepened it runs at 39.113 (seed 1). Every connection fills its cell in the same round,
and a connection's store holds one full cell and 7 bytes of the next, so the input waits for the
listed cells and the rate of one cell in 26 clk_cell cycles does not hold for this traffic.

The runs do not assert resets, and they measure the egress with 4-byte minicells only. The CU
timer window is checked on one idle connection in cu_timeout_write, and its upper end under
overload, with full cells of 63 connections queued, in cu_overload. The timer start of
cu_overload is read from the packer's stamp write, the only signal inside the block that the
rules bench reads, because no port shows when the minicell reaches the packer. The expiry is
taken as the latest one allowed, so a padded cell that waits up to a tick period and 128 core
cycles too long still passes. The depth of the pending list shows at no port, so the reverse
unit bench checks it inside the packer. The same bench checks the take order of the list: with
the cell output stalled, it lists five full cells and then the full cell of a connection whose
last byte starts a timed cell, waits for that timer to expire, and makes the data path wait on a
seventh connection's listed cell. Every take while an expired connection has a full cell listed
must be that connection's cell, and at least one take must be decided by the timer.

Timer take order
~~~~~~~~~~~~~~~~

cu_order checks that expired CU timers are taken in the order in which they ran out, as
"Diopside-AMUX interface" (Reverse path) requires. Timers that run out within 128 core cycles of
each other may be taken in either order, because the scan finds an expiry up to 128 core cycles
after it.

The order is judged at the ports. For each connection we take the moment at which its
minicell's last byte is taken on pkt_in. The timer starts at the packer's stamp write, after
pkt_rx, the ingress FIFO, the matcher and the pipeline registers to the packer. The interface
gives no figure for this path, so we allow 48 core cycles (576 ns) and fail the run when a stamp
write falls outside them. On rtl/ the path measures 204 to 228 ns. With a tick in every core
cycle a timer therefore runs out 1.79 to 2.38 us after the last byte (CU_TIMEOUT - 1 ticks, and
CU_TIMEOUT ticks plus the allowance). A padded cell fails the run when it starts behind the
padded cell of a connection whose earliest run-out is more than 128 core cycles after its own
latest run-out. The order is thus enforced between minicells whose last bytes are more than
2.12 us apart, about five packets. The log lists every connection with its run-out window, the
start of its padded cell and its position among the cells started after its latest expiry (the
run-out plus 128 core cycles).

Without the packer's expiry FIFO every seed from 1 to 16 fails, and the table gives the default
seeds. The timer taken next is then the next expired one that the scan meets after the previous
take, so the takes follow the scan's position in connection order rather than the run-outs. A
scratch copy of the packer that takes the earliest deadline seen over a scan round passes seeds
1 to 12 with no cell overtaken, so the windows do not fail an in-order take. egress_random takes
3 to 8 s a seed on rtl/ and cu_order about 1 s, so the two runs add about 2 minutes at four jobs.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 20 18 20

   * - seed
     - padded cells overtaken
     - out-of-order pairs
     - later timers ahead of the worst cell
     - last byte of the latest of them, after its own
     - worst cell's start after its latest expiry
   * - 1
     - 28
     - 205
     - 41
     - 19.0 us
     - 34.1 us
   * - 2
     - 26
     - 221
     - 31
     - 14.4 us
     - 30.5 us
   * - 3
     - 25
     - 225
     - 33
     - 15.5 us
     - 30.6 us
   * - 4
     - 25
     - 247
     - 25
     - 14.7 us
     - 25.9 us
   * - 5
     - 26
     - 179
     - 28
     - 16.9 us
     - 26.5 us
   * - 6
     - 27
     - 173
     - 19
     - 10.5 us
     - 17.4 us
   * - 7
     - 24
     - 246
     - 33
     - 15.1 us
     - 31.1 us
   * - 8
     - 27
     - 223
     - 28
     - 18.5 us
     - 25.1 us
   * - 9
     - 27
     - 250
     - 22
     - 13.2 us
     - 24.6 us
   * - 10
     - 26
     - 208
     - 25
     - 15.0 us
     - 25.7 us
   * - 11
     - 27
     - 202
     - 26
     - 13.1 us
     - 26.6 us
   * - 12
     - 22
     - 161
     - 23
     - 11.3 us
     - 26.8 us

Own full cell first
~~~~~~~~~~~~~~~~~~~

cu_own_order checks that an expired timer's padded cell never leaves ahead of its connection's
own listed full cell. The 47-byte minicells keep the pending list full, so each trial
connection's full cell waits behind others, and the CU timer of the cell that its short minicell
opens runs out meanwhile. We follow every connection's cells on cell_out against its minicells.
A cell with the wrong SN, OSF or bytes fails the run, and so does a minicell that is not
delivered once the traffic has drained. A draw takes 11 to 16 s at 12 ns.

With the cell packer of commit 2343976, whose wait flag for the latched connection was the
previous connection's in the first cycle after a new one entered the latch, the run failed on
seeds 1, 2, 3, 4, 5, 7 and 9 of 1 to 12, 1 to 3 times a draw, each time with a padded cell (SN 1,
OSF 0) ahead of its own full cell. On rtl/ every seed from 1 to 12 passes, and 214 to 261 of the
325 to 419 trials of a draw send the padded cell right after its own full cell. The default seeds
1 to 8 fail six times on that packer. The run checks order and delivery at the ports only; the
moment of each take is left to cu_overload.
