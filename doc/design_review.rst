=============
Design review
=============

The design plan was reviewed before any design work, by working concrete cases through it and
recomputing its budgets. Only faults shown with a failing case were kept. Ten came out of the first
review and five more out of a second review of the fixed plan. Each is fixed in the specification,
and each is covered by the test or run named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 34 9 31 26

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - The page pool runs dry in normal running. At even load 32 bundles hold about 144 pages and
       48 about 216, against 128. Closing the needy bundle frees nothing when it holds no page, and
       each page wait outlasts the slack of the two-slot ingress FIFO.
     - high
     - Below the reserve, close the open bundle that holds the most pages. The page need is decided
       at the minicell header. The early close is stated in the specification.
     - bench run workload (all bundles, long timers, at BUNDLES 16), the unit benches of
       bundle_mux and the builder (also at 32 and 48), bench run pool_reserve, message model
   * - The extractor's bypass misses a save in flight. In cells A, B, A, the second header of A
       reads the store while A's save of a 12-word partial minicell is still being written.
     - high
     - The save writes the state word first, and a header with an unfinished save is served from
       the save buffer.
     - pipeline model, bench run aba_bypass
   * - A reset of one domain cuts a cell or packet under a unit that keeps running. Later egress
       cells shift by seven words, the builder resumes in mid-packet, and ring strobes are cleared
       asynchronously in the core.
     - high
     - A crossing reset handshake with each side synchronized on its own clock. The unit behind it
       drops the rest of the cell or packet, and the builder still frees the pages. FIFO words carry
       a start flag. Minimum reset lengths derived from the handshake.
     - bench run resets, bench run reset_phases
   * - Per-connection state in the SRAM stores survives a reset. The first cell after power-up
       reloads random state, and the reverse path sends a cell with a random ATM header.
     - high
     - A valid bit per connection in flops for each store, cleared by rst_core_n and by enabling
       or disabling. Enable only after tables, header and template are written.
     - bench run random_start, bench run reconfigure
   * - A truncated packet leaves a cut minicell in a cell that is already sent, and the next
       minicell of that connection is packed as its missing bytes.
     - high
     - The matcher passes a minicell on only when all its bytes are in, and drops and counts one
       that eop cuts short.
     - bench run truncated
   * - The ring cannot refuse an access. During rst_core_n, or while an access is unfinished, a
       write is lost and a read returns the master's own data.
     - medium
     - A status byte in the frame (done, refused in reset, refused busy) and a sticky core-reset bit
       in the ring domain.
     - bench run ring
   * - A 1.0 ns early macro clock cannot be built at the far macros within 150 ps.
     - medium
     - Offset reduced to 0.5 ns with the clk_core root in the middle of the south edge, confirmed
       at the first placement from the read paths.
     - skew schedule check, first placement record
   * - clk_ring sinks at both ends of the strip and a clk_cell spread of 4.4 mm put the insertion
       and skew targets at risk.
     - medium
     - All clk_ring registers in the west with ring_out driven through buffers only. The
       partial-cell store beside the partial-minicell store, so clk_cell and the ATM bus stay in the
       west.
     - clock tree check, floorplan check
   * - The planned pin sides did not match the LEF. End macros flush with the die edge would leave
       22 clock, select, write enable and address pins without access.
     - medium
     - Pin sides taken from the LEF, and no macro within 40 um of the west or east edge.
     - floorplan check, first placement record (global route at the macro pins)
   * - The matcher's compare over all bundles was split from its port table by the north macro row,
       about 16 x BUNDLES wires through the channels.
     - medium
     - Each unit holds its own configuration registers, reached by a pipelined configuration bus.
     - first placement record (wire length and congestion at the north row)
   * - Two connections of one bundle use the same CID (connections 3 and 35 on bundle 3, both
       CID 8), so the far end cannot tell their minicells apart.
     - high
     - A connection byte before every minicell in a bundle, counted in the 512 bytes and the page
       need.
     - bench run shared_bundle
   * - The reserve of 8 pages runs out. 30 bundles hold 4 pages each with 8 free, and 30 cells each
       complete a held minicell of 47 of 48 bytes and carry eleven 4-byte minicells. That needs 60
       pages in 20 us while the builder frees about 41.
     - high
     - A reserve of BUNDLES + 8 pages, with no close while the closed packets hold 8 pages not yet
       freed.
     - bench run pool_reserve, bench run workload, message model
   * - A core reset in mid-packet leaves the MAC with a packet that never ends.
     - high
     - pkt_tx holds one beat back and, on the reset, sends it with eop as a truncated end.
     - bench run resets, bench run reset_phases
   * - After a cell-side reset an old partial minicell is joined to the tail of a new one.
     - high
     - The cell ingress crossing reset clears every partial-minicell valid bit, the live state and
       the save buffer.
     - bench run resets, bench run reset_phases
   * - Re-enabling a connection leaves the extractor's live state in place, so stale bytes can join
       the next minicell.
     - medium
     - Any CONN_CFG write drops the connection's live state, save buffer entry and pending save.
     - bench run reconfigure

Clock plan review
-----------------

We worked the stage budget of the clock plan (specification, "Clocking") through before the trees
were built. The grouping rules of the plan were applied to the placed design of run signoff4, and
every net of the resulting trees was timed at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 from the
kit's Liberty tables. Wires were given the lengths of their lines, stubs and spanning trees, with
met3 and met4 values from sky130A's extraction rules (0.25 fF/um at the default rule, 0.21 fF/um
at double width and spacing). The same model gives 0.60 ns and 0.37 ns of slew for the plan's
900 um test trunk, against the plan's 0.62 ns and 0.39 ns.

Several parts held. A trunk repeater with a few taps meets 0.40 ns, tap nets stay under 0.34 ns,
and registers under clkbuf_16 leaves see at most 110 ps at typical. The padding cells scale with the
trunk across corners (dlygate4sd3_1 is 1.16 ns at ss and 0.41 ns at ff, a ratio of 0.36, the same
as a trunk branch), so the skew at ff of a padded tree is about a third of its skew at ss, and
their output slew is under 0.20 ns. The north lane east far end (x 5.4 mm) arrives at 3.42 ns,
close to the budget's 3.36 ns. clk_ring reaches its registers in 1.05 to 1.79 ns with 0.39 ns of
slew, and clk_cell in at most 2.31 ns, so both can be padded to 3.0 ns at the root. The
specification's clock structure has since taken in the branch buffers behind the word gates and
the gate taps one repeater earlier. The other fixes below are not in it. The failing cases are:

.. list-table::
   :header-rows: 1
   :widths: 34 9 31 26

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - Trunk nets carry many more than a few taps. The center band net from x 2.1 to 1.2 mm takes
       17 taps and gates with 353 um of stubs and two repeaters (114 fF of pins). Its far end
       reaches 0.58 ns of slew at ss and the stage takes 0.76 ns. The north lane west net with 14
       taps reaches 0.53 ns, and the clk_cell net west of its port, with ten word gates on it,
       0.54 ns.
     - high
     - End a span at a load limit (about 0.19 pF of wire and pins, the 900 um case) as well as at
       900 um, so that dense stretches get shorter spans. Count the repeaters again in the budget.
     - ``make check-clock-tree`` and the clock slew check at the clock stage and at global route
       (clock structure record), final sign-off run
   * - The longest clk_core branch is 4.55 ns at ss, not 3.36 ns. It lies in the north lane at
       x 1.3 mm: five repeaters (each line starts with its own, so the 575 um run up from the root
       is a stage) bring 3.16 ns to the tap, and the tap and a small gate add 1.40 ns. The earliest
       register, beside the root, arrives at 1.14 ns. With every tap padded to the latest tap's
       mean (4.19 ns) the mean is 3.87 ns and the skew 0.99 ns at ss.
     - high
     - Shorten the west lines or give the north lane west a line of its own from the root. The
       spread inside a node must be cut as in the rows below before the 3.5 ns mean and the 0.6 ns
       skew can both be met.
     - ``make check-clock-tree`` at the clock stage and at global route, final sign-off run
   * - Small gates are not always beside their registers. 109 of the 224 gates of 7 or 8 registers
       give register clock pins over 150 ps at typical (865 registers). The worst,
       u_extractor.u_assembly.g_status[0].u_buffer.g_byte[43].u_gate, sits in the north lane with
       its registers in the center band, 618 um of wire, 0.47 ns at typical and 0.77 ns at ss.
     - high
     - Move each small gate to the centroid of its registers before the taps are formed, or treat
       a gate whose registers leave its leaf square as a larger gate.
     - clock slew check at the clock stage, final sign-off run
   * - A FIFO word's registers are spread by bit over 0.6 to 1.3 mm (clk_pkt x 2.19 to 3.46 mm,
       clk_cell x 0.18 to 1.34 mm), so a word gate has 6 to 11 leaves, not two. Driven from the
       gate itself, the clk_pkt leaves see 1.89 ns of slew at ss and the gated registers arrive at
       up to 3.95 ns. With a buffer for each 400 um square behind the gate, the slew holds
       (0.41 ns) but gated registers are three stages below the trunk, and four under a gate tap,
       against two for free registers.
     - high
     - Keep the buffers behind the gate and give free registers the same depth (a second leaf
       level or matching delay at their taps). State the real depth in the plan.
     - ``make check-clock-tree`` and the clock slew check at the clock stage and at global route
   * - The gate of 317 registers (u_extractor.u_stage_gate) spans x 0.38 to 1.47 mm and the whole
       height of the block, 31 leaves and 3.2 mm of wire. From the gate alone the slew is 4.7 ns.
       With buffers behind it a buffer net still reaches 0.64 ns at ss, and its registers spread
       from 3.14 to 3.71 ns.
     - medium
     - Give the gate one buffer per lane or band, each with its own short net, and time the three
       branches as separate nodes.
     - clock slew check and ``make check-clock-tree`` at the clock stage
   * - The core side of the packet egress FIFO (three gate taps at x 5.65 mm) is not 0.2 ns behind
       the far end. Its registers reach from the south lane to the center band (y 0.05 to 0.59 mm,
       x 4.97 to 5.66 mm), and they arrive at 3.58 to 4.25 ns against 3.41 ns for the center band
       far end. The spread of 0.67 ns inside the cluster alone exceeds the skew bound.
     - high
     - Split the cluster's branches by lane and band, and pad the early ones at the gate taps.
     - ``make check-clock-tree`` at the clock stage and at global route, final sign-off run
   * - clk_pkt does not match the plan's layout. All 32 FIFO gates lie at x 3.09 to 3.13 mm and
       share four gate taps. Built as planned, with gates driving their leaves, and with near taps
       padded only to 3.0 ns, the mean is 3.52 ns and the skew 1.06 ns at ss. Two registers in the
       center band at x 1.38 mm hang on the west line with a stub of 1,113 um, which takes that net
       to 0.46 ns of slew.
     - high
     - With buffers behind the gates the latest register is at 2.85 ns, and padding to 3.0 ns gives
       a mean of 3.00 ns and a skew of 0.39 ns. The far center band registers get a tap on the east
       line or a short branch of their own.
     - ``make check-clock-tree`` at the clock stage and at global route
   * - The port 1 clock pins of the north macros lie at the top of the macro (the template store's
       clk1 at x 5.787 mm, y 1.070 mm), 485 um from the center line, not on the port 0 side. Fed
       from the center line, that pin arrives at 3.21 ns at ss without any delay cell, and from
       the north lane at 3.34 ns. The target is 3.0 ns within 0.15 ns. The feed also puts 0.5 mm
       of wire on a trunk net.
     - medium
     - Resize the offset of the far port 1 pins from their read paths' slack, as the specification
       allows, and record it in the skew schedule. Feed them from the north lane so that no trunk
       net carries the run across the row.
     - skew schedule check at the clock stage and on the final extraction, final sign-off run

The clock structure as built (run clock_structure_2, attempt a2) answers these rows as follows.

- Trunk spans still end at 900 um only. The loaded spans' extra delay is absorbed by the balance
  cells, and trunk nets stay under the 0.5 ns slew limit on the final extraction.
- The north lane west keeps its line from the center line at x 2.0 mm. clk_core's mean is
  0.25 ns over its target rather than the 0.37 ns computed here, and its skew is 0.71 ns.
- Small gates are moved to the centroid of their registers, which removed them from the slew
  misses.
- The word gates keep the buffers behind them. Packet egress FIFO gates that drive four leaves
  directly still break the slew limit (0.55 ns).
- The 317-register stage gate is not split by lane. Its north-lane branch sets the latest latency
  of clk_core and breaks the slew limit (0.59 ns).
- The packet egress FIFO cluster arrives at up to 3.94 ns, 0.2 ns before the latest register.
- clk_pkt is built as planned but ends 0.26 ns over its target.
- Every SRAM clock pin, the far port 1 pins included, is within 0.08 ns of its offset, fed from the
  trunk with a 0.7 ns lead, so no offset was resized.
