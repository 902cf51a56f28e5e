Protocol models
===============

Two parts of the forward path read shared state and write it back later, so we
model-checked them before their RTL was written. The first is the minicell
extractor's state pipeline, which reloads and saves the per-connection parse
state in the partial-minicell store. The second is the message protocol between
bundle_mux, its timers and the packet builder, which shares the page pool.
Both models are written in Murphi and checked with Rumur (Debian package
``rumur``, version 2025.02.02). The rules that the models had to settle are
listed below and belong in the specification. Each counterexample of the
extractor and of the old pool rule became a bench run.

``make model`` runs every model configuration outside CI. Each run copies a
model to ``build/model/``, sets its switches, generates the checker with
``rumur --threads 2``, compiles it with ``cc -O2 -mcx16`` and checks the result
against the expected one (no error, or a named first error). The log of each run
is ``build/model/NAME.log``, with the counterexample trace where there is one.
A model switch that a run sets but sed does not find stops the run, so a typo
cannot leave a run on the design's settings.

Results
-------

The figures are from one ``make model`` run on two threads. The whole target
took 3 min 45 s, compiles included.

=========================  ==========================================  =========  ==========  ======
run                        result                                      states     rules       time
=========================  ==========================================  =========  ==========  ======
extractor                  no error                                    78,940     2,782,944   51 s
extractor_state_last       no error                                    83,124     2,927,760   52 s
extractor_aba              data: cell starts from a stale stored       2,486      46,302      0 s
                           state
extractor_reconfigure      owner invariant fails                       115        315         0 s
extractor_reset_save       owner invariant fails                       146        926         0 s
extractor_reset_reads      state word arrives with no header waiting   21         60          0 s
bundles                    no error                                    603,120    1,957,704   25 s
bundles_no_timers          no error                                    60,656     142,136     2 s
bundles_old_rule_timers    no error                                    591,264    1,979,616   25 s
bundles_old_rule           deadlock                                    149        229         0 s
bundles_grant_pointer      one bundle granted twice in a row while     4,603      10,974      0 s
                           another waits
=========================  ==========================================  =========  ==========  ======

The state counts of the failing runs change from run to run, because two
threads race to the first error. A run that passes also requires every
``cover`` in the model to be reached, so a passing run is never vacuous.

We made some further runs by hand to test a rule or a size. They are not part of
``make model``:

===================================  ================================  =========  ======
change to the model                  result                            states     time
===================================  ================================  =========  ======
extractor, save buffer service off,  no property fails (the service's  68,828     18 s
valid bit set by the state word      covers are not reached)
extractor, service decided after     data: cell starts from a stale    3,153      1 s
this cycle's save write              stored state
bundles, pool of 5 pages             no error                          1,574,224  98 s
bundles, pool of 5 pages, old rule,  no error (the old rule cannot     121,152    5 s
no timers                            deadlock at this size)
bundles, reserve of 1 page           no property fails (one cover not  507,768    16 s
                                     reached)
===================================  ================================  =========  ======

Extractor state pipeline
------------------------

``model/murphi/extractor_pipeline.m`` follows the extractor cycle by cycle. One
rule firing is one clk_core cycle, in which the model takes a FIFO word, a
parser event, a minicell leaving for bundle_mux, a CONN_CFG write and a crossing
reset as inputs, and updates every register as the RTL would.

The model holds every table of the pipeline:

- the valid bit of each connection, in flops
- the partial-minicell store, with a state word and the partial minicell's
  words for each connection, and the two-cycle read latency of port 1
- the live state register, with its pending save (the live state changed since
  it was loaded)
- the save buffer and its write sequence on port 0
- two assembly buffers, each free, filling, finished or reserved for the state
  of a header that is on its way
- the delay register between the FIFO and the parser, and the parser stage

A header leaves the FIFO in cycle t and its state word is read on port 1 in the
same cycle. The header reaches the parser stage in t+2, where the cell's state
is loaded, and the first payload word is parsed in t+3. A header whose
connection is the live one is served from the live state. A header whose
connection has a save in flight is served from the save buffer (cells A, B, A).
Any other header is served from the store. Saves run on port 0 while the
reloads run on port 1.

The model checks these properties.

ownership
   Each connection's state has one owner (the live register, the save buffer
   while its save is in flight, or the store when its valid bit is set), and the
   owner always holds the connection's current state. A connection is never live
   while its own save is in flight, and each assembly buffer has one user.
data
   The state and the partial minicell words that a cell uses are those that the
   connection's last cell left, or empty after an invalidation. A word used
   before its reload has arrived is an error.
order
   Minicells leave in the order in which they were finished.
deadlock
   From every state the pipeline can drain (Rumur ``liveness``), and no state is
   stuck.
unexpected events
   A state word or reload word that no header waits for, a header that reaches
   the parser before its state, an eviction into a busy save buffer, two reads on
   port 1 in one cycle, or a read and a write of one store address in one cycle
   is an error.

Size
~~~~

The model has two connections and two assembly buffers (both scalarsets, so
Rumur reduces by symmetry). A cell has 3 payload words instead of 12, and a
saved partial minicell has up to 3 words. With 2 payload words the first write
of a save would fall in the cycle of the next header's state read, which in the
design comes 10 cycles later. With 3 words the events keep the design's order
(eviction, then the state word write, then the next header), and a save still
overlaps the next header. Stored contents are abstracted to whether each copy is
the connection's current state, a stale one, an empty one or a read still on its
way. A state is 218 bits.

What it leaves out
~~~~~~~~~~~~~~~~~~

- The parse itself. STF, SN, OSF and header errors only lead to a new state at
  the end of the cell, and minicell lengths are abstracted to whether a word
  ends one minicell, starts one, or both.
- Disabled connections (their cells are dropped whole) and the counters.
- The handshake with bundle_mux. A finished minicell may leave in any later
  cycle.
- rst_core_n, which is the model's start state.
- The cell ingress FIFO's timing. A cell's words come back to back, and after a
  crossing reset no cell comes for 4 cycles. In the design the FIFO must first
  take a whole cell, about 55 core cycles.
- A parser stall lets the model choose the stalled word's event again. This
  adds behaviors and loses none.

The RTL differs from this model in three ways that were not modelled again:

- It has no copy of the save buffer. The evicted assembly buffer is the save
  buffer.
- A header whose connection is being saved takes the buffer back and cancels
  the rest of the save, where the model lets the save finish.
- A reload holds the cell's first word until the partial minicell is back,
  where the model holds only a completing minicell.

The bench run aba_bypass covers these cases on the RTL, but the model's proof of
ownership and data does not extend to them.

Rules for the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. The source of a cell's state is chosen in the cycle its header leaves the
   FIFO, from registered values. The live state wins if the header's connection
   is the live connection, whether or not the cell ahead has ended. Next comes
   the save buffer, if a save of that connection is in flight. A save is in
   flight from the cycle after its eviction through the cycle of its last write,
   inclusive. Deciding on the busy flag after the last write fails (hand run
   above). Otherwise the state comes from the store, and a clear valid bit reads
   as empty.
2. A header served from the store reads the state word in its own cycle and
   words 1 to 12 in the next 12 cycles, whatever the saved length. Words past
   the saved length are dropped. The next header comes 13 cycles later at the
   earliest, so port 1 never has two reads in one cycle.
3. The reloaded state lands in an assembly buffer reserved when the header
   leaves the FIFO. Such a header (served from the store or the save buffer)
   leaves the FIFO only when an assembly buffer is free, and the parser stalls
   when a minicell starts and no assembly buffer is free. Together they are
   the stall "both assembly buffers full".
4. A header served from the save buffer copies it two cycles after it left the
   FIFO, when the store's data would have arrived. In every reached case the
   save had finished by then, so the save buffer keeps its contents after its
   last write until the next eviction.
5. When the header of another connection reaches the parser stage, the live
   state moves to the save buffer if it has a pending save. The save starts in
   the next cycle and writes one word a cycle on port 0, state word first. The
   save buffer is never busy at an eviction, so no queue of pending saves is
   needed. The fit is exact, though, because an eviction can fall in the cycle
   of the previous save's last write, and the save buffer must accept it there.
6. The valid bit is set by a save's last write.
7. A held minicell is handed to the output only when all its reloaded words
   have arrived. This is the stall "reload pending". In the design it lasts up
   to 11 cycles, when a 12-word partial minicell ends in the first payload word.
8. A CONN_CFG write takes effect after every other event of its cycle. It
   clears the valid bit and empties the live state. The rest of a cell in the
   parser is dropped with its held minicell. A header still selecting its state
   starts empty, the store reads in flight for that connection are dropped, and
   its save stops without setting the valid bit.
9. A crossing reset on the FIFO's read side does the same for every connection.
   It also flushes the delay register, the parser stage and the reserved and
   filling assembly buffers, cancels the reload sequence and drops the data of
   reads issued before it. Finished minicells in the assembly buffers are still
   sent.
10. Port 0 of the store carries only saves. No store address is read and written
    in one cycle.

Findings
~~~~~~~~

- With the save buffer service, the order of the writes inside a save cannot be
  seen (run extractor_state_last). The rule "state word first" costs nothing,
  but it protects nothing in this pipeline either.
- Without the service, a header whose save is in flight reads the store
  correctly if the valid bit is set by the state word write, because every
  reload read comes at least a cycle after the write of its word (hand run
  above). The service therefore covers only the valid bit, which the save sets
  at its end. We kept the service, because it stays correct if the save's timing
  changes.
- The save buffer frees up in the very cycle that the next eviction can need
  it. A busy flag that clears a cycle late would need a stall or a queue of
  pending saves.

Counterexamples and bench runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In extractor_aba (save buffer service off), connection A ends a cell with a
partial minicell, connection B follows, and A's next header leaves the FIFO in
the cycle of A's last save write. It reads the store while A's valid bit is
still clear and starts empty. The second form (hand run) counts that cycle as
already finished. Bench run **aba_bypass** sends cells A, B, A back to back,
where A's first cell ends with a partial minicell of 37 to 47 bytes, so that A's
second header lands in each of the last cycles of the save (10 words of partial
minicell make the header coincide with the last write). It runs once after A is
enabled (first save, valid bit clear) and once with an earlier save of A. The
continued minicell must reach the bundle whole and correct.

In extractor_reconfigure (save not stopped by invalidation, crossing resets left
out), a CONN_CFG write to A falls in the cycle in which A is evicted into the
save buffer. The save goes on, sets the valid bit and brings the old state back.
Bench run **reconfigure** writes CONN_CFG of A (the same value is enough) in
each cycle from B's header reaching the parser to A's last save write, while A
holds a partial minicell, and again with the write during A's state read and
during A's cell in the parser. A's next cell must start out of sync, and no byte
of the old partial minicell may appear.

In extractor_reset_save (the same fault, with crossing resets), the
counterexample is a crossing reset during a save. In extractor_reset_reads
(reads not dropped at a crossing reset), the reset falls one cycle after a
header left the FIFO, and the header's state word arrives after the pipeline was
flushed. Bench run **resets** times rst_cell_n so that the crossing reset
reaches the extractor in each cycle from a header leaving the FIFO to the last
write of the save that the header starts. After the reset, every connection
starts empty, and no data of an earlier read shows in a later cell.

Bundle messages
---------------

``model/murphi/bundle_messages.m`` models the messages between the extractor,
bundle_mux, the timer scan, the builder and the MAC. One rule firing is one
message, taken whole:

- the extractor presents a minicell header for a bundle
- bundle_mux appends it, or holds it (mc_ready low) until a page is free
- size close, when an entry does not fit or fills the packet exactly
- timer expiry from the deadline scan, then the timer close
- pool pressure close
- the builder's grant, with the pop of the bundle's oldest closed packet
- the MAC taking a page's words, and the page free that follows

The page pool, the next-page links and the closed queue of each bundle are held
as in the RTL, with page identities (a scalarset).

The model checks these properties.

ownership
   Every page is free, in one open packet or in one closed packet (queued or
   being read), never in two. The free count and the queued page count agree
   with the pages.
order
   The packets of each bundle are sent in the order in which they were closed (a
   parity bit per packet and bundle).
no lost minicell
   Every accepted minicell goes into an open packet that holds a page for it,
   and a close never drops an open packet. Together with order and ownership,
   every packet is sent exactly once.
deadlock
   A waiting minicell can always be accepted in the end (Rumur ``liveness``),
   and no state is stuck. The MAC may accept or refuse at any point, so the
   check is that the extractor never waits for good while the MAC accepts.
round robin
   No bundle is granted twice in a row while another bundle has a closed
   packet.
unexpected messages
   A timer close with no open packet, a page taken that is not free, a page
   freed that is already free or was never queued, a lost link, or a full packet
   given another page is an error.

Size
~~~~

There are 3 bundles, a pool of 4 pages and packets of at most 2 pages, which
stand for 512 bytes in 8 pages. The reserve keeps its part of one page per
bundle, and the 8-page margin of a full packet becomes 1 page in every rule:
the reserve is BUNDLES + 1 = 4 pages, the queue rule is 1 page, and the old
rule's reserve is 1 page. The pool is smaller than the bundles could fill (6
pages). It is also small enough for two bundles to hold it all while the third
is empty, which is the case the old rule fails on. With 5 pages that case cannot
happen (hand run above). An entry is at most 49 bytes, less than a page, so an
append needs no page or exactly one. Appends are of three kinds: into the last
page, onto a new page, and one that fills the packet exactly. A state is
198 bits.

What it leaves out
~~~~~~~~~~~~~~~~~~

- Bytes, the connection byte and the counters. The three kinds of append stand
  for all entry sizes.
- Cycle timing. Each message is taken whole, so two closes never meet in one
  step, and rates are not modelled. The model shows that the pool rule cannot
  deadlock. It cannot show that the extractor does not wait, which the
  sustained bench run must show.
- Bundle enable and disable, and the minicells dropped for a disabled bundle.
- The egress crossing reset, in which the builder still frees the pages of the
  packet it drops.
- The template reads and the packet's contents.

Rules for the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. The page need is decided at the minicell's header. An entry that does not
   fit closes the packet by size at the header, before any wait. An append that
   needs no page is taken in its header's step, and no close of that bundle
   can fall between them.
2. A minicell waiting for a page keeps its need of one page, even when its
   bundle is closed while it waits. It then opens a new packet.
3. When fewer than BUNDLES + 8 pages are free and the closed queues hold fewer
   than 8 pages, a pool close takes the open bundle that holds the most pages,
   lowest index on a tie. Queued pages include those of the packet being read
   until each one is freed.
4. The timer is armed at a packet's first entry and disarmed by any close of
   the bundle. The scan sends one expiry at a time, and the expiry names the
   packet it was armed for. An expiry that meets a later packet is stale and is
   dropped, or it would close the new packet early. This case is reached.
5. The builder grants round-robin from the bundle after the last granted one.
   It updates the pointer on every grant, holds the grant to the end of the
   packet and pops the bundle's oldest closed packet.
6. A page is freed once the MAC has taken its last word. A close of a bundle
   with no open packet does nothing.

Findings
~~~~~~~~

- The new pool rule is free of deadlock whatever the reserve and queue figures
  are, as long as each is at least one page (the run with a 1-page reserve also
  passes). The reserve of BUNDLES + 8 rests on a rate argument, because the
  pages must come back before the FIFO's slack runs out. Only the sustained bench run can
  confirm it, with ingress_cell_cycles at most 26 and cell_in_ready never low.
- The new rule needs no timer (run bundles_no_timers).
- Under the old rule the extractor gets its page only through a timer (runs
  bundles_old_rule and bundles_old_rule_timers). With BUNDLE_TIMEOUT at its
  reset value of 1000 ticks and TICK_DIV at 83, that wait is about 1.0 ms.

Counterexamples and bench runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In bundles_old_rule (needy bundle closed, reserve of 1 page, no timers), two
bundles fill the pool with two pages each and stay below the packet limit. A
minicell for the third bundle, which holds no page, then finds the pool empty.
The old rule closes that bundle, which frees nothing, and no other close can
come. In bench run **pool_reserve**, with timers at their maximum, all bundles
but one fill the pool with open packets below 512 bytes, and then minicells for
the empty bundle follow. The run passes if the fullest bundle's packet leaves
before its timer (CLOSE_POOL counts it), every minicell is sent and
cell_in_ready never goes low. It is repeated at BUNDLES 16 and 48.

In bundles_grant_pointer (pointer updated only when several bundles ask), one
bundle is granted alone, then another bundle joins, and the first one is granted
again. No bench run covers this case yet. The builder's directed tests should
grant one bundle alone several times, let a second bundle join, and check that
the next grant goes to the newcomer.
