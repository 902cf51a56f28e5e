Answers to the surviving mutants
================================

The function checks at d8ab0ee (run mutants0, `signoff run signoff/amux.toml --only
design,bench,coverage,mutants -j 3`, 8 min 31 s, build/exp/mutants-signoff-base) caught 26 of 30
mutants over all modules and 18 of 20 in control logic, the same as the earlier runs. Six
survived:

::

   11,all,survived,,rtl/cell_rx.sv:111: u_cell_rx.build_active is never reset
   17,all,survived,,rtl/bundle_argmax.sv:45: u_bundle_mux.u_argmax.g_level[4].value is never reset
   25,all,survived,,rtl/ring_node.sv:275: u_ring_node.pipe_data is never reset
   26,all,survived,,rtl/bundle_first_set.sv:36: ...u_first_spare.g_level[3].g_pick.g_node[0].left_any inverted
   101,control,survived,,"rtl/bundle_matcher.sv:402: '!conn_bad' stuck at 1 in 'parse_word && !conn_bad' ..."
   102,control,survived,,"rtl/bundle_mux.sv:781: 'closing_bundle == scan1_bundle' inverted ..."

The RTL is unchanged. Every answer is a test in the bench.

Survivor 26: the closed-packet descriptor pick
----------------------------------------------

The closed queue picks the lowest free descriptor of 32 with a tree of pairwise picks. With the
node over descriptors 0 to 3 inverted, the pick goes to the right half while any of 0 to 3 is
free, so descriptors 0 to 3 are never taken. The mutant therefore has 28 descriptors, and only a
29th closed packet in the queue shows it: the close waits for a descriptor.

The ``timers`` run now ends with a step that fills the queue. The packet output is stopped, one
packet of four 48-byte minicells closes by timer and holds the builder, and then 31 cells with one
minicell each arrive, five cells apart on each of five bundles, with a timer of 3 ticks. With the
builder's packet taken, 31 descriptors are in use. CLOSE_TIMER must rise by 32 before the output
resumes. The packets are then checked grant by grant by ``tb/rr_checker.sv``: after the first
packet, each grant must be the next bundle after the last granted one that still has a packet,
and each packet must carry exactly its own minicell. On the RTL all 32 grants pass.

The mutant fails on the count:

::

   BENCH ERROR at 333787.8 ns: closed queue: 29 timer closes with the MAC stopped, expected 32

The order and content checks pass on the mutant, because the three closes that waited were taken
as soon as the output resumed, before their bundles had a second entry. They were shown to fail
on a copy of builder_arbiter whose last-granted pointer stays on the granted bundle:

::

   BENCH ERROR at 335979.3 ns: round-robin: grant 1 is bundle 0 after bundle 0, expected 3

Note that the interface description does not state how many closed packets can wait. Above 32 a
close waits for the builder, so a timer close can then come later than the interface allows.

Survivor 101: a bad connection byte before a bad header
-------------------------------------------------------

The mutant lets the header check run on a word whose connection byte is 64 or more. It shows only
when that header is bad as well, because then HDR_ERRORS counts beside BAD_ENTRY. The connection
byte must be at the start of a word with the whole header behind it, as the first entry of a
packet is. The existing case put a bad connection byte before a good minicell, after three
entries.

The ``truncated`` run now sends three packets whose first entry has a connection byte of 64, 134
or 204, followed by a minicell with a bad HEC, with LI 50, or with CID 0 and a good HEC. The
model counts BAD_ENTRY only. The mutant fails:

::

   BENCH ERROR at 274467.8 ns: truncated: BAD_ENTRY reads 6, expected 4
   BENCH ERROR at 274467.8 ns: truncated: MATCHER HDR_ERRORS reads 6, expected 3

Survivors 11, 17 and 25: equivalent
-----------------------------------

The sign-off command's lost reset leaves the register's next-state logic in place and ties its
reset off, so the register keeps clocking during the reset. A hand copy that only drops the reset
assignment holds its old value instead. That is why the ring check of 14588a8 failed on the copy
and not on mutant 25. In mutated.v of mutants0 the three mutants are single flops or words:

::

   always @(posedge clk_ring, negedge _09846_)      // _09846_ = ring reset | mutant 25 on
     if (!_09846_) _06826_ <= 8'h00;
     else _06826_ <= _06825_;

Each of the three takes its reset value at the first clock edge inside the reset, and no output
depends on it before that edge:

- 25. The mutated word is pipe_data[15], the last stage, which feeds only ring_out_data and the
  substitution logic. Its input pipe_data[14] is held at 0 by the reset, so at the first clk_ring
  edge of the reset it loads 0. Until that edge ring_out_data and the substitution registers are
  themselves held in reset. The reset synchronizer keeps the node's reset low for at least two
  edges after rst_ring_n rises, so that edge always comes.
- 11. build_active has a synchronous clear on wr_xrst. xing_reset sets xrst asynchronously with
  the same rst_cell_sync_n, so at every edge inside the reset the mutant loads 0. Before that edge
  build_active reaches only wr_valid and wr_abort, both gated by ~wr_xrst.
- 17. The level-4 register of the argmax tree loads the larger of the two level-3 registers,
  which the same core reset clears, so it loads 0 at the first clk_core edge. Its users in
  bundle_mux are registers in the same reset, and no clk_core edge falls before that one.

No test at the ports can catch them, and they stay listed with this reasoning. The reset checks
below still guard against a register that keeps its pre-reset value, and they were seen to fail
on such a copy.

Survivor 102: open
------------------

The mutant clears the scanner's second stage for every bundle except the one being closed. It has
two effects:

- When any other bundle closes, the bundle in the first stage is skipped for one pass, so its
  timer close comes up to 16 core cycles later. The bench allows 600 ns for the way in and out,
  which hides this.
- When a size or pool close of a bundle falls in the cycle in which the first stage holds that
  same bundle with a passed deadline, and the scanner is not held in that cycle, the stale stage
  asks for a timer close of the new packet that the size close has just opened. That request is
  refused while the new entry is being written, so a short entry would be needed as well.

We found no way to place such a close from the ports in a bounded run, because while a header
waits for its size close the scanner stops on the first bundle that wants a close, and when the
waiting bundle's own deadline has passed that is the waiting bundle itself. The mutant is still counted as a survivor. The control draw passes without it.

Reset checks
------------

These were added for the reset test plan of the verification document ("Resets"):

- ``tb/reset_checks.sv``: ring_out_valid, ring_out_sof and ring_out_data are 0 during rst_ring_n
  and for 16 clk_ring cycles after it, in every run.
- After each core reset in traffic (``resets``, ``reset_phases``, ``random_start``) TICK_DIV,
  BUNDLE_TIMEOUT, CU_TIMEOUT, MIN_FREE_PAGES, the close, page-wait, packet and padding counters and
  the enables of connection, bundle, match and pack 0 read back as their reset values.
- ``random_start`` ends with all four resets asserted in one instant at their minimum lengths.

A copy of the RTL with pipe_data held during the ring reset and BUNDLE_TIMEOUT resetting to 999
fails both:

::

   BENCH ERROR at 60967.8 ns: ring_out 0 0 8a within 16 cycles of rst_ring_n
   BENCH ERROR at 96667.8 ns: BUNDLE_TIMEOUT reads 000003e7 after a core reset, reset value 000003e8

Result
------

Run mutants1 (d8ab0ee with these bench changes, same command, 8 min 27 s,
build/exp/mutants-signoff-new) passed design, bench, coverage and mutants:

::

   26,all,caught,"test=timers,seed=1",rtl/bundle_first_set.sv:36: ...left_any inverted
   101,control,caught,"test=truncated,seed=1","rtl/bundle_matcher.sv:402: '!conn_bad' stuck at 1 ..."
   11,all,survived,,rtl/cell_rx.sv:111: u_cell_rx.build_active is never reset
   17,all,survived,,rtl/bundle_argmax.sv:45: u_bundle_mux.u_argmax.g_level[4].value is never reset
   25,all,survived,,rtl/ring_node.sv:275: u_ring_node.pipe_data is never reset
   102,control,survived,,"rtl/bundle_mux.sv:781: 'closing_bundle == scan1_bundle' inverted ..."

.. list-table::
   :header-rows: 1

   * - figure
     - mutants0 (before)
     - mutants1 (after)
   * - caught over all modules (26 needed)
     - 26 of 30
     - 27 of 30
   * - caught in control logic (14 needed)
     - 18 of 20
     - 19 of 20
   * - twelve runs, wall time (loaded machine)
     - about 16 s
     - about 24 s
   * - ``timers``, ``random_start``, ``reset_phases``, simulated
     - 295, 303, 609 us
     - 374, 443, 752 us

The watchdogs of ``random_start`` and ``timers`` were raised from 0.5 to 0.7 ms after mutants1,
because ``random_start`` now ends at 443 us. Design and bench passed again after that change
(`--only design,bench`, build/exp/mutants-signoff-bench). Only seed 1 was run, and the gate-level
runs were not repeated. The three equivalent mutants
and survivor 102 remain.
