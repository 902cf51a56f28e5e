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

Clock budget review
-------------------

We worked the stage budget of the new clock structure (specification, "Clocking") through on the
final layout of run clock_structure_3 (attempt b5). Every net of the four trees was timed in OpenSTA
at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, on the run's extracted SPEF, with propagated
clocks and without derates. The clock stage's database of the same run was also timed on a
placement estimate for comparison. For the branches below we looked every stage up by hand in the
kit's Liberty tables as well, with the stage's extracted load lumped at the driver and the far-end
slew of the stage before it at its input. The hand figures are within 0.015 ns of the timer per
stage and within 0.05 ns per branch, the difference being the wire delay. The clock tree check on
the final layout gives the same means and skews as our own timing.

The branches of clk_core and the longest of clk_pkt are listed below, with the delay of each stage
at ss and its load in fF (pins and extracted wire). The port's driving cell adds a further 0.14 ns
to every clk_core branch and 0.09 ns to every clk_pkt branch.

.. list-table::
   :header-rows: 1
   :widths: 24 26 10 12 12 16

   * - branch
     - trunk repeaters, ns (fF)
     - delay cells (ns)
     - tap, ns (fF)
     - leaf or gate, ns (fF)
     - register arrival (ns)
   * - (a) north lane west end, clk_core_leaf_12 at x 0.75 mm
     - 0.48 (190), 0.53 (194), 0.51 (161), 0.51 (189), 0.41 (89)
     - 0.25
     - 0.32 (89)
     - leaf 0.30 (43)
     - 3.437
   * - (a) north lane east end, clk_core_leaf_480 at x 5.63 mm
     - 0.45 (164), 0.60 (271), 0.64 (251), 0.58 (197), 0.42 (91)
     - none
     - 0.35 (87)
     - leaf 0.32 (64)
     - 3.488
   * - latest register, u_pkt_out_fifo.g_entry[4] clone 8, north lane at x 4.76 mm
     - 0.45 (164), 0.60 (271), 0.64 (251), 0.56 (197), 0.51 (174)
     - none
     - 0.39 (81)
     - gate 0.50 (53)
     - 3.790
   * - (b) beside the root, u_packer.g_queue[10] clone 6, south lane at x 3.03 mm
     - 0.47 (190)
     - 1.94
     - 0.29 (67)
     - gate 0.42 (33)
     - 3.260
   * - (b) earliest register, clk_core_leaf_215 (one register) at x 3.48 mm
     - 0.48 (198)
     - 1.92
     - 0.36 (124)
     - leaf 0.26 (5)
     - 3.171
   * - (c) latest clone of u_extractor.u_stage_gate (clone 38), center band at x 1.24 mm
     - 0.50 (207), 0.58 (233), 0.61 (243), 0.55 (192)
     - 0.46
     - 0.35 (121)
     - gate 0.50 (48)
     - 3.685
   * - (d) SRAM feed of u_pms.g_ram[0] clk0, pin buffer at x 0.03 mm
     - 0.50 (207), 0.58 (233), 0.61 (243)
     - 0.36, after the feed tap
     - feed tap 0.65 (267)
     - pin buffer 0.22 (8)
     - 3.057 (plan 2.982)
   * - clk_pkt longest, u_pkt_in_fifo.g_entry[17] clone 4, south lane at x 3.76 mm
     - 0.43 (174), 0.53 (199), 0.41 (86)
     - 0.73
     - 0.33 (105)
     - gate 0.51 (54)
     - 3.029

Much of the structure held. Every register of the four domains is a tap and a leaf or gate below
the trunk, and only three clk_core registers sit behind a held-back leaf. The 48 clones of the
stage gate arrive at 3.400 to 3.685 ns, and that gate no longer sets the latest latency (3.71 to
4.22 ns in run clock_structure_2). The latest clk_core register is 0.31 ns after the mean and the
latest free register (u_cfg_bus.tick_count[13], 3.635 ns) 0.15 ns after it, within the budget's
0.4 ns. Each of the 18 SRAM clock pins is within 0.075 ns of the register mean less 0.5 ns. Tap
nets stay at or under 0.36 ns of slew, and register pins under leaves under 150 ps at typical.
clk_pkt reaches its registers in 2.29 ns before delay cells, and every clk_pkt tap is padded. This
leaves the domain about 0.7 ns of room where release-1.0 ended at 3.263 ns. The clock stage
predicted a clk_core mean of 3.482 ns after its repair, and the extraction gives 3.482 ns.

The longest branch of each domain (the latest arrival before delay cells) and the domain's
figures, extracted at ss in run clock_structure_3, are:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - stage (ns at ss)
     - clk_core
     - clk_pkt
     - clk_cell
     - clk_ring
   * - trunk path
     - 3.55 mm
     - 2.03 mm
     - 1.48 mm
     - 0.90 mm
   * - port, and root clkbuf_16 of clk_ring
     - 0.14
     - 0.09
     - 0.02
     - 0.28
   * - trunk repeaters
     - 5, 2.76
     - 3, 1.36
     - 3, 1.37
     - 2, 0.66
   * - tap
     - 0.39
     - 0.33
     - 0.30
     - 0.37
   * - leaf or gate
     - 0.50
     - 0.51
     - 0.42
     - 0.36
   * - longest branch
     - 3.79
     - 2.29
     - 2.10
     - 1.67
   * - delay cells on that branch
     - none
     - 0.73
     - 0.80
     - 1.26
   * - mean (target)
     - 3.482 (3.5)
     - 3.017 (3.0)
     - 2.986 (3.0)
     - 2.958 (3.0)
   * - skew at ss, tt and ff
     - 0.620, 0.392, 0.258
     - 0.286, 0.165, 0.107
     - 0.255, 0.144, 0.100
     - 0.202, 0.103, 0.064

The extracted stages of clk_core take 0.34 to 0.64 ns at the 36 trunk repeaters (0.51 ns on
average), 0.22 to 0.41 ns at the 204 taps, 0.20 to 0.38 ns at the 532 leaves and 0.28 to 0.54 ns
at the 1,299 gates. Their worst output slews are 0.42, 0.29, 0.17 and 0.33 ns.

In this structure the mean of clk_core follows its latest branch. The latest taps are the nine on
clk_core_trunk_net_35 (north lane, x 4.76 to 5.05 mm, five repeaters), which carry no delay
cells. The clock stage pads every other tap up to no less than 0.45 ns below them, so the mean
lands about 0.31 ns below the latest register, and the 0.2 ns root reserve is used up. The 3.5 ns
target is met (0.018 ns under it), but the mean can rise only about 0.07 ns before it leaves the
repair stage's band, and there is no root cell to take out. The skew has no margin. The tap means
span 0.470 ns (3.248 to 3.718 ns) and the registers of one tap spread by up to 0.27 ns, which
gives 0.620 ns with two one-register branches and 0.577 ns without them. The failing cases are:

.. list-table::
   :header-rows: 1
   :widths: 34 9 31 26

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - clk_core misses the skew bound at ss by 0.020 ns (0.620 ns). The latest register is under
       the unpadded clk_core_tap_170 (3.790 ns). The earliest is under clk_core_leaf_215, a leaf
       with one register (4.9 fF, 0.26 ns), at 3.171 ns, and a one-register clone of
       u_cell_out_fifo.g_slot[0].g_word[10].u_row_gate arrives at 3.174 ns. Both lie within
       0.55 ns of the 99th percentile (3.700 ns), so the repair rule leaves them alone. The spread
       does not come from the trunk alone, since the registers of clk_core_tap_185 arrive at
       3.515 to 3.773 ns.
     - high
     - The repair stage now holds back every leaf or gate whose earliest register arrives more
       than 0.52 ns before the latest register of the domain (attempt b6 onwards). Attempt b9
       gives 0.539 ns. The budget counts the spread inside a tap. Lone registers are not merged
       into the next square's group.
     - ``make check-clock-tree``
   * - Four trunk nets pass 0.40 ns of slew at ss, although the span rule allowed each of them.
       clk_core_trunk_net_31 spans 894 um with no tap, which the rule counts as 247 fF, but it
       routes over 1,116 um and carries 271 fF (0.421 ns). clk_core_trunk_net_26 (1,054 um
       routed, 253 fF, 0.405 ns) and clk_pkt_trunk_net_2 (873 um placed, 1,088 um routed, 259 fF,
       0.432 ns) detour in the same way. clk_core_trunk_net_15 carries 215 fF but has 577 um on
       met1 (0.418 ns). clk_core_trunk_net_32 takes three SRAM feed taps after its span is set
       and ends at 251 fF.
     - medium
     - Not changed for release 1.1. Counting about 0.30 fF per placed um and the feed taps among a
       span's loads would end these spans sooner, at the cost of a repeater on the latest
       branches, where clk_core has no margin left. All four nets stay under the 0.5 ns limit of
       sign-off, and in attempt b9 the worst trunk output is at 0.40 ns.
     - the clock slew check, once it has the limits below, release run release-1.1
   * - The clock slew check judges no clock net. It compares slews with the SDC's
       set_max_transition -clock_path, which the functional constraints do not set, so on
       clock_structure_3 it reports no limit for every clock while clk_core reaches 0.423 ns and
       clk_pkt 0.432 ns at ss.
     - medium
     - Open. The check is to get the plan's limits, 0.40 ns at ss on trunk and tap nets and 150 ps
       at typical on register clock pins, with a bad case that breaks each. Until then the clock
       nets are held only by sign-off's electrical check at the 0.5 ns data-path limit.
     - the clock slew check
   * - 87 register clock pins under 12 gates pass 150 ps at typical (worst 0.185 ns under
       u_packer.g_conn[0].u_gate.u_gate, eight registers on 232 um of wire, 61 fF). A 120 um
       square does not bound a gate's load, and sdlclkp_4 passes 150 ps at typical at about
       47 fF. Gate loads run to 66 fF, against the 45 fF of the stage table.
     - medium
     - Open. A gate's group is to end at about 40 fF of estimated wire and pins as well as at
       eight registers.
     - the clock slew check
   * - The feed of u_pms.g_ram[0] clk0 hangs on clk_core_trunk_net_11 at x 1.39 mm, the nearest
       span with 1.0 ns of lead, and its feed tap drives 1,485 um of wire to the pin's buffer
       (267 fF, 0.423 ns at ss). The pin itself is on plan.
     - low
     - Open. The span rule is to apply to feed wires, with a clkbuf_16 repeater on a feed that
       passes 250 fF.
     - the clock slew check
   * - clk_core has no root cell. The port drives the seven first repeaters directly, because the
       balance floor (the latest tap less 0.45 ns) put the predicted mean at 3.451 ns, above the
       3.30 ns that the reserve aims for. The repair stage therefore has no root cell to take out
       if the tree comes out late, and the latest taps have no balance cells either.
     - low
     - The specification now states that clk_core's mean follows its latest branch (Budget).
       Reaching 3.5 ns with a root cell in reserve would need a latest branch about 0.2 ns
       earlier.
     - ``make check-clock-tree``
   * - The budget text names the wrong latest branch. The far ends of the north lane arrive at
       3.437 ns (x 0.75 mm) and 3.488 ns (x 5.63 mm), close to the mean, and the north lane west
       end is 3.52 mm of trunk from the port, not 3.86 mm. The leaf estimate of 0.25 ns is also
       low, since the Liberty tables give 0.26 to 0.33 ns for 20 to 80 fF.
     - low
     - The specification's budget now names the gated branches of the north lane east as the
       latest and takes its stage figures from the extraction of attempt b9.
     - release run release-1.1

We did not reproduce the clock stage's own placement estimate, so its allowance of 0.07 ns per
repeater was compared on the mean only. Attempt b5 differs from the committed flow in the repair
stage's hold-back rule, so the hold-back figures above follow the specification and not the run.
Nor did we check the shift mode, hold, the skew schedule check, sign-off's electrical check, or
whether the fixes above hold after a new route.

Control word length field review
--------------------------------

Release 1.2 puts the pseudowire length field into control word bits [21:16] (doc/interface.rst,
"Bundle packets"). Before the layout work, the packet builder with the RTL patch was worked
through beat by beat in a directed testbench of the builder alone, with the template store and
page pool behind it. Every template word 7 carried all ones in bits [21:16], so that a field
taken from the template shows. The cases were payloads of 5, 58, 59, 60 to 65, 511 and 512
bytes, the one-entry packet of 5 bytes, the control word held at the output for 1 to 40 cycles
with pkt_out_ready low, a TEMPLATE[5][7] write at every offset from 9 cycles before to 15 cycles
after the word 7 read, back-to-back packets of two bundles (5 then 512, 512 then 5, 59 then 60),
an egress crossing reset at ten offsets into a packet, and 1,500 random packets.

The RTL held in every case:

- control_high is loaded 3 cycles after issue index 0 and the control word 4 cycles after that,
  so even the 10-cycle run of a 5-byte packet loads the length first.
- udp_length is written only in WAIT_RESP, and the next packet's write came at least 9 cycles
  after control_high was loaded, so no packet carried another's length.
- A template write before the word 7 read is sent with the new bits [31:22], and a later one
  with the old. The header checksum always came from the same read, which is the mix of old and
  new words that the interface already allows for an enabled bundle.

The one fault found was in the verification, not the RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 9 31 26

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - On the patched RTL, the bundle path's unit bench ends "FAIL tb_bundle BUNDLES=32 with
       1180 errors" (for example "bundle 4 control word 0xc0000000"), because it still compares
       control word bits [31:16] with template word 7. The reference model of the top-level
       bench makes the same comparison.
     - medium
     - The change's patches include the model (bits [31:22] from the template, bits [21:16] by
       the length rule) and the unit bench, besides the RTL.
     - ``make length-field-unit`` (BUNDLES 16, 32 and 48) and the bench of the patched copy,
       with the directed payloads of 5, 59, 60 and 512 bytes in run timers

The builder testbench of this review was not kept, and it was not run at the netlist level. Nor
were pop_bytes of 0 or above 512 simulated, which the bundle multiplexer cannot give.

100 MHz grade review
--------------------

The review of the 100 MHz grade (specification, "Timing budgets", "The 100 MHz grade") found the
failing cases below, findings 11 to 15 in this order.

.. list-table::
   :header-rows: 1
   :widths: 34 9 31 26

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - The prescaler counts core cycles, so at 10 ns the tick of an unchanged TICK_DIV is 16.7%
       shorter and every bundle and CU timer expires that much sooner. A bundle timeout of
       1.00 ms ends after 0.833 ms, and bundles close smaller.
     - medium
     - None in the RTL, whose reset value stays 83. The chip sets TICK_DIV + 1 1.2 times as
       large for the same periods, and the integration notes list the settings ("Timer settings
       of the 100 MHz grade").
     - the grade's bench run timers at 10 ns, whose tick time follows the core period, and the
       timer settings table of the integration notes
   * - A register stage added in rtl/ would change release 1.1's build, whose final DEF is the
       start of release 1.2.1's ECO, so that ECO could no longer be rebuilt.
     - high
     - rtl/ stays release 1.1's. The grade's RTL is a patch (grade/core100/rtl.patch) applied to a
       copy of the RTL after the length-field patch.
     - ``make signoff``, which checks release 1.1's final DEF by its checksum before the ECO
   * - The grade carries the length field, and its paths (the new gates and buffers into
       control_high) exist only in release 1.2.1's layout. Timed on release 1.1's layout, the
       grade would leave them out.
     - high
     - The grade is analyzed on release 1.2.1's routed layout.
     - the grade's analysis (runs/core100.rst), which times release 1.2.1's routed layout at
       10 ns
   * - The released layout was repaired to 12 ns only. Many of its failing paths at 10 ns are
       ones that repair would fix, so register stages chosen from it would be too many.
     - medium
     - RTL stages are chosen from a placement of the unchanged RTL at 10 ns with repair. Its
       failing paths are classified before and after repair, before any RTL change.
     - runs/core100.rst
   * - A plain sum at 10 ns (10.0 ns less 0.30 ns, the falling edge at 5.0 ns, 0.6 ns of dout and
       0.3 ns of setup) gives a read 3.8 ns of wire. Scaled from the 12 ns budget of 4.5 ns, the
       read loses 0.94 ns and keeps about 3.6 ns. With reads at about +3.5 ns a smaller macro
       offset looks free, but it also shrinks the hold margin that the offset gives the paths
       into the macro.
     - low
     - The specification gives 3.6 ns. The offset stays at -0.5 ns, and a smaller one needs hold
       at the macro inputs checked at ff first.
     - the grade's skew schedule table and the hold report at ff on the macro pins
       (runs/core100.rst)

Power recovery review
---------------------

The review of the power plan for release 2.1 (specification, "SRAM port clock gates") found the
failing cases below, findings 16 and 17 in this order.

.. list-table::
   :header-rows: 1
   :widths: 34 9 31 26

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - The first budget expected the gates to bring the SRAM figure to about 20 mW and the total
       to about 105 mW. The sign-off adds 6 mW a macro to power_mw, so 54.0 mW of the 103.9 mW
       does not depend on the clocks, and only 49.7 mW is edge power (13.8 pJ an edge, 18 ports
       at 10 ns). Even at zero duty the total would be 136.9 mW.
     - high
     - The budget was derived again with the fixed 54 mW, as 186.6 - 49.7 (1 - d) mW, and the
       goal is 145 mW. Clock network and register power are analyzed by unit and stage.
     - the per-port duty and the predicted figure in runs/power.rst (139.3 mW at d = 0.048),
       and power_mw with its split against release 2.0's in release 2.1's sign-off
   * - The plan assumed every port well under 20% duty. The CU timer scan reads a stamp from the
       partial-cell store's port 1 in every cycle the send engine leaves free, so that port is
       busy far more often.
     - low
     - The scan's duty was measured (0.336 of the cycles over both macros, 0.93 mW once gated).
       A scan that reads only when a stamp can have expired needs about 192 flops and 250 cells
       and a wrap guard, for at most 0.93 mW. The scan is kept as it is.
     - the per-port duty table and finding 17 in runs/power.rst, and the locked bench at 10 ns,
       which passes on release 2.1's RTL with the scan unchanged
