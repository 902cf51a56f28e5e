=============
Design review
=============

The plan was reviewed before any design work, by working concrete cases through it and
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
     - bench run workload (all bundles, long timers, at BUNDLES 16; the unit benches of bundle_mux and the builder also at 32 and 48), bench run
       pool_reserve, message model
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
