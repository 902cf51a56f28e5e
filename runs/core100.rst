The 100 MHz grade
=================

The grade is the block with release 1.2.1's function and clk_core at 10.0 ns, with 0.30 ns of
setup uncertainty. Its budgets are derived in the specification ("Timing budgets", "The 100 MHz
grade"): about 9.0 ns for a register-to-register path, so a buffered wire may run about a quarter
of the strip (1.46 mm) between registers, and about 3.6 ns of wire for an SRAM read. Two analysis
runs came before any RTL change. The failing endpoints of every mode and corner are written by
scripts/core100_paths.tcl, one row per endpoint with its worst path, and grouped by cause by
scripts/core100_classes.py. The classes are tried in the order of the tables below, and a path
goes to the first that matches.

Run core100-a1: release 1.2.1's routed layout at 10 ns
------------------------------------------------------

``make core100-analysis-routed`` times build/length_field/final (release 1.2.1, final DEF
34e939d0...0404) with its own extracted SPEF at the three corners, in func with the grade's
constraints and in shift, setup and hold. No cell was changed. Only func setup at ss fails: 185
endpoints, TNS -35.372 ns. Hold passes at every corner in both modes, and nothing fails at tt or
ff or in shift.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - WNS (ns)
     - TNS (ns)
   * - reset recovery and removal
     - 0
     -
     -
   * - crossings' max-delay budgets
     - 0
     -
     -
   * - config read-back
     - 22
     - -0.644
     - -5.932
   * - SRAM half-cycle reads
     - 0
     -
     -
   * - SRAM address and write paths
     - 49
     - -0.480
     - -8.642
   * - SRAM read data onward
     - 8
     - -0.640
     - -3.966
   * - clock-gate enables
     - 18
     - -0.161
     - -1.560
   * - builder checksum and length
     - 12
     - -0.512
     - -3.009
   * - extractor byte-position loop
     - 9
     - -0.256
     - -0.728
   * - unit-to-unit wires along the strip
     - 59
     - -0.627
     - -10.728
   * - logic depth inside a unit
     - 8
     - -0.201
     - -0.807

The worst path of each class, split by the script (ns at ss; skew is the late launch latency less
the early capture latency, with the 5% derates, which a setup path loses):

.. list-table::
   :header-rows: 1

   * - class
     - worst path
     - clock to Q
     - logic
     - repeaters
     - wires
     - skew
     - path length
   * - config read-back
     - u_matcher.cfg_rdata[9] to u_cfg_bus.resp_rdata[9], -0.644
     - 0.814
     - 2.197 (2 cells)
     - 6.196
     - 0.264
     - 0.491
     - 4.9 mm
   * - SRAM address and write paths
     - u_bundle_mux.flush_pending to u_bundle_mux.pool_p0_wdata[6], -0.480
     - 0.820
     - 1.977 (4 cells)
     - 6.387
     - 0.167
     - 0.473
     - 3.8 mm
   * - SRAM read data onward
     - u_tpl p0_rdata[3] to u_builder.checksum_sum[16], -0.640
     - 0.693
     - 6.612 (20 cells)
     - 2.109
     - 0.030
     - 0.550
     - 1.2 mm
   * - builder checksum and length
     - u_bundle_mux.u_closed_queue.pop_head[2] to u_builder.words_left[6], -0.512
     - 0.729
     - 4.137 (13 cells)
     - 4.481
     - 0.066
     - 0.459
     - 2.5 mm
   * - unit-to-unit wires
     - u_extractor.u_config.req_addr[6] to u_cell_in_fifo.rd_ptr[1], -0.627
     - 0.743
     - 4.685 (14 cells)
     - 3.833
     - 0.076
     - 0.632
     - 2.8 mm
   * - logic depth inside a unit
     - u_matcher.word_data[2] to u_matcher.halves_sum[15], -0.201
     - 0.815
     - 6.680 (15 cells)
     - 1.446
     - 0.016
     - 0.599
     - 0.7 mm

Two kinds stand out. The config read-back and most SRAM write and unit-to-unit paths spend 4 to 6
ns in repeaters over 2.5 to 4.9 mm, well past a quarter of the strip. The SRAM read data onward,
the byte-position loop and the logic-depth class spend 5.7 to 6.7 ns in logic over about 1 mm and
lose only a few tenths, which is what the 12 ns repair left them.

Run core100-a2: the unchanged RTL placed and repaired at 10 ns
--------------------------------------------------------------

The grade's copy without an RTL patch (release 1.2.1's function) went through synthesis at
10 ns, the floorplan and placement with repair (flow/place.tcl: repair_timing at both corners
with no margin, on the legal placement twice), then the clock stage and global route with their
repair. Synthesis estimated the 10 ns clock as met with 0.02 ns to spare (42,479 cells, 15,315
registers). The placement was judged with ideal clocks and estimated wires, the global route with
the built trees and the global route's wires. In this run the pins were still placed by the
placer, which later proved to move them (see "The drop-in abstract"). Setup at ss in func:

.. list-table::
   :header-rows: 1

   * - class
     - placed, before repair
     - placed, after repair
     - global route, after repair
   * - crossings' max-delay budgets
     - 1, -0.335
     - 0
     - 0
   * - config read-back
     - 56, -3.145
     - 31, -1.436
     - 28, -1.514
   * - SRAM address and write paths
     - 16, -1.616
     - 3, -0.650
     - 34, -1.254
   * - SRAM read data onward
     - 0
     - 4, -1.077
     - 0
   * - builder checksum and length
     - 1, -0.739
     - 0
     - 4, -0.109
   * - extractor byte-position loop
     - 49, -1.779
     - 0
     - 0
   * - unit-to-unit wires along the strip
     - 189, -4.325
     - 25, -0.702
     - 25, -1.556
   * - logic depth inside a unit
     - 34, -2.111
     - 1, -0.133
     - 0
   * - all
     - 346, TNS -209.6
     - 64, TNS -30.9
     - 91, TNS -45.1

Entries are endpoints and WNS in ns; classes with no failing endpoint in any column are left out
(reset recovery, SRAM half-cycle reads, clock-gate enables). Nothing failed at tt or ff or in
shift. Repair closed the logic classes: the byte-position loop, the logic depth and the builder's
checksum and length, as the routed analysis suggested. What it could not close is wire. At global
route the 91 failing endpoints were 19 start and end pairs, and in every one of the worst ten the
repeaters took 5.3 to 7.3 ns over 3.6 to 6.3 mm of path:

- The configuration bus sits in the west third and its units span the strip. The read-back ran
  from u_cfg_bus.bus_addr to u_bundle_mux.cfg_rdata (-1.187 ns, 4.2 mm) and to
  u_matcher.cfg_rdata (-0.768 ns, 4.6 mm), from u_matcher.cfg_rdata to u_cfg_bus.resp_rdata
  (-1.033 ns, 5.6 mm), and from a status register of the egress FIFO to u_builder.cfg_rdata
  (-1.514 ns, 4.3 mm), whose register the placement had pulled to x 1.95 mm, 3 mm from the builder.
- In the bundle multiplexer, u_bundle_mux.closing_bundle reached u_bundle_mux.buffer_bundle
  (-1.556 ns, 6.3 mm), pool_p0_addr (-1.254 ns, 4.1 mm), pool_p0_wmask and pool_p0_wdata. The
  path of pool_p0_addr[9] runs from x 4.41 mm west to a nand2 at x 2.81 mm and back to x 4.40 mm:
  the one-cycle decision of the multiplexer takes the input handshake (mc_valid and mc_ready) into
  its buffer and its pool write, and the handshake comes straight from the extractor's output
  registers about 3 mm west, so the placement put that gate halfway between. buffer_len to
  stage_end (-1.002 ns, 3.6 mm) and write_last_index to pool_p0_wdata (-0.448 ns) run the same
  way.

The clock skew on these paths was 0.24 to 1.14 ns, with the 5% derates on 3.5 ns trees making up
about 0.35 ns of it. The trees were built to the same plan as release 1.1's.

Fixes by class
--------------

.. list-table::
   :header-rows: 1

   * - class
     - fix
     - where
     - expected
   * - config read-back
     - a register stage each way between the bus and each unit, a copy for each unit, so that the
       request and the answer each cross about half the distance in a cycle; the bus waits for the
       acknowledge, so a ring access takes two core cycles longer
     - RTL (grade/core100/rtl.patch)
     - the 28 endpoints, up to 1.5 ns
   * - SRAM address and write, unit-to-unit in the multiplexer
     - a register slice (pipe_slice, as on the reverse path) between the extractor's minicell
       output and the multiplexer, so the handshake into its decision is local; one core cycle more
       from a cell to its packet, full rate kept
     - RTL (grade/core100/rtl.patch)
     - the 59 endpoints of the multiplexer, up to 1.6 ns
   * - builder checksum and length, logic depth, byte-position loop, clock-gate enables
     - repair at 10 ns, as the flow does
     - placement, clock and routed repair
     - closed at placement or global route in run core100-a2
   * - SRAM reads
     - the planned -0.5 ns macro clock offset, confirmed below from the read and write slacks
     - clock schedule
     - about +3.5 ns on the reads
   * - crossings' max-delay budgets
     - the bound follows the core period (10 ns), from the grade's constraints
     - constraints
     - none failed
   * - reset recovery
     - none needed
     -
     - none failed

No multicycle or false path was added inside clk_core. A multicycle path on the read-back was
not possible without RTL changes either, since a unit's read data is a one-cycle pulse at its
acknowledge.
