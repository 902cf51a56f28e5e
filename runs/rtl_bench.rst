First top-level bench runs on the whole RTL
===========================================

The first sign-off run of the bench (`signoff run signoff/amux.toml --only design,bench`, commit
7023845) passed design and eight of the twelve runs in 31 s. Four failed:

::

   fail run/test=workload,seed=1: ... egress_cell_cycles 26.122 is over 26
   fail run/test=pool_reserve,seed=1: ... cell_in_ready fell for 1 cycles in the page burst
   fail run/test=ring,seed=1: ... ATM_HEADER read (5207) reads 12345678, expected 00000000
   fail run/test=timers,seed=1: ... CU timer of 40 ticks of 120 ns sent after 6096 ns

Diagnosis and fixes
-------------------

- Egress rate. A cell that filled stayed in the partial-cell store until the egress FIFO took it
  word by word. The rest of the minicell that filled it continues in the same store words, so the
  packer, the matcher and the packet input all waited behind it. cell_packer now reads a full cell
  into a 16-word output queue at once (4f61f99).
- Ingress rate. The extractor spent two cycles per small minicell on its assembly buffers, so a
  cell of twelve small minicells took about 55 core cycles, right at the limit of 55.7, and
  cell_in_ready fell once. A completed buffer can now leave the cycle after it completes,
  bundle_mux decides the header of the bundle appended last as it enters, and cell_rx writes words
  one cycle earlier. Such a cell now takes about 48 core cycles (4f61f99).
- ATM_HEADER read-back. The register map said write-only, the RTL reads the store. We made the
  register readable, which the map now states, and the bench checks the written value (a426a35).
- CU timer. The packer keeps each connection's start stamp in the store and scans the stamps on
  port 1 in cycles that sending leaves free, so a send can come up to 128 core cycles after the
  tick period that ends its timeout. The interface now states that allowance, and the bench checks
  it (a426a35). The bench's 600 ns path allowance for the packet and cell serialization stays.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after (4f61f99)
   * - workload
     - egress 26.122, FAIL
     - ingress 26.000, egress 26.000, PASS
   * - pool_reserve
     - cell_in_ready low 1 cycle, FAIL
     - PASS
   * - ring
     - FAIL
     - PASS
   * - timers
     - FAIL
     - PASS
   * - the other eight
     - PASS
     - PASS

Coverage and mutants
--------------------

`signoff run ... --only lock,design,bench,coverage,mutants -j 8` at 4f61f99 took 5 min 28 s.
Coverage passed. Mutants caught 24 of 30 over all modules (26 needed); the control-logic draw
passed. The survivors:

::

   survivor 3: rtl/bundle_free_list.sv:62: 'alloc_page == 7'(page)' inverted ... page_free
   survivor 6: rtl/matcher_port_table.sv:65: bit 13 of read_entry inverted
   survivor 11: rtl/cell_rx.sv:111: u_cell_rx.build_active is never reset
   survivor 17: rtl/bundle_argmax.sv:45: u_bundle_mux.u_argmax.g_level[4].value is never reset
   survivor 25: rtl/ring_node.sv:275: u_ring_node.pipe_data is never reset
   survivor 26: rtl/bundle_first_set.sv:36: ... g_node[0].left_any inverted
   survivor 101 (control): rtl/bundle_matcher.sv:402: '!conn_bad' stuck at 1
   survivor 102 (control): rtl/bundle_mux.sv:781: 'closing_bundle == scan1_bundle' inverted

Commit 8e58119 aims at survivors 6 and 25 with better tests: the ring run reads back every
bundle's MATCH_CFG entry with its own value, and drives bytes on the idle ring cycles across a
ring reset while checking that the output stays zero. The second check was seen to fail on a copy
of the ring node without the reset of its pass-through data. The others need a page allocated
twice under pool pressure (3), a power-up state other than zero in the simulator (11, 17), the
spare-descriptor pick with more than half of the descriptors in use (26), a connection byte of 64
or more in a packet whose other checks pass (101), and a timer expiry in the cycle its bundle is
closed (102). They are open.

The same run at 14588a8, with those tests in, caught 25 of 30: survivor 6 is now caught, survivor
25 still survives. The new ring check fails on our own copy of the ring node without the reset,
where the register holds during the reset, but the sign-off command's mutant drops the reset so
that the register keeps shifting, and the ring run still passes with it (run 25 of
build/lead/fn2). We have not found why.

Commit 826b9c1 answers survivor 3: an append waits only when no page is left, so the pool-reserve
run now fails if FREE_PAGES is not zero with the MAC stopped and appends waiting. The check fails
on a copy of the free map with the compare of one page inverted. The run at that commit
(build/lead/fn3) caught 26 of 30 over all modules (86.7%, at least 85% needed) and 18 of 20 in
control logic (90%, at least 70% needed), so the mutants check passes. Survivors 11, 17, 25 and 26
over all modules and 101 and 102 in control logic remain.

CID 0 in a received bundle
--------------------------

The matcher passed an entry whose minicell had CID 0 and a good HEC on to the packer, where it reads
as padding in the cell and the far end loses the rest of the cell. We added the case to the
truncated run before changing the RTL, and it failed:

::

   BENCH ERROR at 71882.9 ns: cell_out: conn 1 padding byte 29 is 31
   BENCH ERROR at 193867.8 ns: truncated: MATCHER HDR_ERRORS reads 2, expected 3

The matcher now counts CID 0 with the HEC errors and drops the rest of the packet (23d3ebd). The
truncated run passes on seeds 1 to 3, the reverse-path unit bench passes at 16, 32 and 48 bundles,
and the sign-off function checks pass (build/lead/fn4: mutants 26 of 30 and 18 of 20, the same
survivors).

Failing seeds and stimulus streams
----------------------------------

A seed sweep on the RTL before this change had five runs failing on seeds other than 1:

::

   resets, seed 19:        BENCH ERROR at 54367.1 ns: cell_out: conn 2 SN 1, expected 0
   random_start, seed 22:  BENCH ERROR at 289742.1 ns: after reset 2: PACKETS_OUT reads 0, expected 1
   random_start, seed 29:  BENCH ERROR at 223065.4 ns: after reset 1: CELLS_OUT reads 0, expected 1
   random_start, seed 30:  BENCH ERROR at 219741.4 ns: after reset 1: CELLS_OUT reads 0, expected 1
   random_start, seed 33:  BENCH ERROR at 283181.1 ns: after reset 2: PACKETS_OUT reads 0, expected 1

We traced all five to the scoreboard. The RTL behaves as the interface specification says, and
it is unchanged.

The four random_start failures have one cause. CELLS_OUT counts a cell when cell_packer writes its
last word into the egress FIFO, and PACKETS_OUT counts a packet when the builder issues its last
word. A cell or packet whose last beat is on the port when rst_core_n falls is therefore counted
before the reset clears the counter, and it still ends on the port, because a beat already
presented stays until it is taken. The scoreboard counted it at the port, after it had cleared
its own counts for the reset, and so expected 1. With the scoreboard's reset and port notes on
(`+verbose`):

::

   seed 30:  [155750.8 ns] core reset begins
             [155755.2 ns] cell_out: conn 0 SN 0 OSF 0, soc at 154906.4 ns
   seed 22:  [225636.3 ns] core reset begins
             [225640.0 ns] pkt_out: 113 bytes, sop at 224712.0 ns, may be cut

Seeds 29 and 33 show the same with a padded cell 3.4 ns and a packet 6.9 ns after the reset
began. The scoreboard now counts a cell or packet in CELLS_OUT, CELLS_PADDED and PACKETS_OUT only
if it started on the port after the last core reset ended. Anything that started earlier was
counted before the reset or never, and the block starts nothing new until it is configured again.

The resets failure came from the power-up reset. The scoreboard restarts the packer's SN and held
minicells for a core reset at the first cell seen after it, so that cells still leaving the block
are judged by the old state. In seed 19 the first cell reset (51555.5 ns) came before any cell had
left cell_out. It dropped cells of connections 2 and 0 in the egress FIFO, whose SN 0 was used, and
marked every connection to resynchronize. The first cell seen afterwards (52901.0 ns) then applied
the pending power-up restart and cleared those marks, so the next cells of connections 2 and 0,
with SN 1, failed. A cell reset that begins after the restart point of a pending core reset now
applies that restart first.

Directed steps and seed lists
-----------------------------

The seeds that failed no longer give the same stimulus once the bench draws from its own streams
(below), so each cause also has a directed step that meets it on any seed:

- resets cuts the first cell on cell_out with a cell reset, before any cell has left the block.
- random_start starts the core reset of round 0 while the last beat of a cell is on cell_out and
  that of round 1 while the last beat of a packet is on pkt_out. The other three resets follow
  60 to 120 ns later, so that the beat is taken first. Round 2 stays fully random.

With each scoreboard fix taken out again, the directed steps fail on seeds 1 to 6: random_start
on 6 of 6 ("after reset 0: PACKETS_OUT reads 0, expected 1", "CELLS_OUT reads 0, expected 1"),
and resets on 5 of 6 ("cell_out: conn 1 SN 1, expected 0").

The failing seeds stay in the bench through a seed list. `+seeds=1_22_29_30_33` runs the test
once for each seed in turn within one simulation. Each later seed starts from all four resets
with a new scoreboard and new streams, and keeps the clock phases of the first seed. design.json
gives random_start `+seeds=1_22_29_30_33` and resets `+seeds=1_19`, so the bench keeps twelve
runs. The RTL simulation time of all runs in sign-off went from 17.6 s to 20.0 s, under the 40 s
allowed.

Stimulus independent of process order
-------------------------------------

Every random draw of the bench now comes from a splitmix64 generator of its own stream, seeded
from the run's seed and a stream number, and nothing reads $urandom. The streams are:

.. list-table::
   :header-rows: 1

   * - stream
     - drawn by
   * - test body
     - the test task of the run: reset lengths and skews, templates, ATM headers, directed packets
   * - forward and reverse traffic
     - the cell and packet generators, called by the two source neighbors
   * - one per neighbor
     - cell and packet sources (reset response, idle beats), the two sinks (ready), ring master
       (idle bytes)
   * - one per connection and direction
     - minicell contents, with the packer's minicells built apart from the extractor's

The test body also waits on falling clock edges, and the ring master's access and flush tasks do
the same, so that the test never shares a time step with the neighbors, which act on rising
edges.

Each run prints one line of transactions at the ports, for example
`transactions: test resets, seed 19: 74 cells in, 60 cells out, 27 packets in, 44 packets out`.
Sign-off's gate-level check (24 of 24 passed, 272 s) ran every run on the synthesized and the
final netlist, from three random starts and from all ones. All 17 lines, and the scoreboard's
summary lines, were the same in every one of these eight simulations as on the RTL:

.. list-table::
   :header-rows: 1

   * - run, seed
     - cells in
     - cells out
     - packets in
     - packets out
   * - workload, 1
     - 456
     - 524
     - 69
     - 49
   * - pool_reserve, 1
     - 591
     - 0
     - 0
     - 110
   * - aba_bypass, 1
     - 264
     - 0
     - 0
     - 25
   * - reconfigure, 1
     - 69
     - 11
     - 6
     - 25
   * - random_start, 1 / 22 / 29 / 30 / 33
     - 32 / 41 / 30 / 46 / 38
     - 21 / 28 / 19 / 34 / 28
     - 12 / 17 / 14 / 14 / 15
     - 14 / 20 / 12 / 20 / 15
   * - resets, 1 / 19
     - 71 / 74
     - 63 / 60
     - 27 / 27
     - 39 / 44
   * - reset_phases, 1
     - 327
     - 254
     - 119
     - 182
   * - cps_errors, 1
     - 248
     - 0
     - 0
     - 101
   * - truncated, 1
     - 0
     - 220
     - 450
     - 0
   * - ring, 1
     - 94
     - 0
     - 0
     - 94
   * - timers, 1
     - 71
     - 6
     - 6
     - 36
   * - shared_bundle, 1
     - 120
     - 205
     - 40
     - 39

Before the change, the last whole sign-off run on the same final layout (bench as at d8ab0ee)
gave other summaries on the final netlist than on the RTL in 6 of 12 runs, for example:

::

   shared_bundle, RTL:    forward: 212 minicells delivered, 0 lost to resets; reverse: 397 delivered, 0 lost; 41 packets, 223 cells out
   shared_bundle, final:  forward: 210 minicells delivered, 0 lost to resets; reverse: 377 delivered, 0 lost; 42 packets, 207 cells out
   pool_reserve, RTL:     forward: 1043 minicells delivered, 0 lost to resets; reverse: 0 delivered, 0 lost; 110 packets, 0 cells out
   pool_reserve, final:   forward: 1035 minicells delivered, 0 lost to resets; reverse: 0 delivered, 0 lost; 108 packets, 0 cells out

Run fn5 (`signoff run signoff/amux.toml --only design,bench,coverage,mutants -j 3`, same tree)
passed all four checks. Coverage rose from 98.4% of lines and 97.4% of branches to 98.9% and
97.9%. The mutants check caught 26 of 30 over all modules and 18 of 20 in control logic, as before,
with the same survivors (11, 17, 25, 26, 101 and 102). The RTL simulation time of the bench was
24.1 s in fn5, where three checks shared the machine, and 20.0 s in a run of design and bench
alone.

What is still open or unchecked:

- A delay of the test body can still end on a neighbor's rising edge when two clocks' phases line
  up to the picosecond. This was not seen in the 24 gate-level simulations or the sweep.
- After a cell reset or a packet reset alone, the counters are not compared with the model. The
  reset runs compare them only after rst_core_n, which clears them. By the RTL, CELLS_OUT counts
  a cell as it enters the egress FIFO, so it also counts a cell that a cell reset then drops
  there. Whether the register map's "cells sent" means that has not been settled.
- Later seeds in a seed list keep the clock phases of the first seed.
