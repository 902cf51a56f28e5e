sram_reads: read capture at the dout pins
==========================================

sram_reads is the working tree of a28a560 with the changes below, taken through `make final` from
the floorplan on (BUNDLES 16, four threads). Synthesis was not run again. The figures before the
change come from the build of a28a560 as it stood in `build/amux` before this run (called a28a560
below), whose final worst setup slack is +0.160 ns in the stage report. Both builds were read by
the new check, `make check-sram-reads`, at the routed stage before repair (`CHECK_STAGE=route`,
wires extracted from route.odb) and on the final DEF and SPEF. The sign-off was not run.

Cause
-----

The flow held each wrapper's read registers in a 20 um band along the whole width of the macro
edge that carries their dout pins, and left the enable mux in front of each D input free. The
placer packed the registers of a port into clusters along the band. In a28a560 the u_tpl.g_ram[0]
port 1 registers of bits 1 and 30 sat 22 um apart at x 5.32 mm, while their pins are 362 um
apart. A read ran up to 518 um from its pin and picked up repair buffers on both sides of the mux.
The two worst reads, u_pool.g_ram[3] and u_tpl.g_ram[0] port 1, carried 15 to 19 cells and about
5 ns of data delay, and each repair that rebuilt them moved their slack. The u_pool.g_ram[3] read
was the worst setup path of release-1.0 (+0.110 ns at sign-off). In a28a560 the routed repair
stage took it from +0.268 to +0.159 ns and the u_tpl read from +0.754 to +0.560 ns, all of it in
the data path.

::

   u_pool.g_ram[3].u_ram.u_macro/clk1 (sky130_sram_2kbyte_1rw1r_32x512_8)         9.307
   u_pool.g_ram[3].u_ram.u_macro/dout1[30] (sky130_sram_2kbyte_1rw1r_32x512_8)    9.753
   rebuffer54230/X (sky130_fd_sc_hd__clkbuf_2)                                    9.975
   ... 8 buffers and inverters ...
   _37959_/X (sky130_fd_sc_hd__a22o_1)                                            13.187
   ... 4 buffers and inverters ...
   u_pool.g_ram[3].u_ram.p1_rdata[30]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_2)    14.748
   slack (MET)                                                                    0.159

Port 0 of u_pms and u_pool only writes, and synthesis removed its capture registers, so 12 of the
18 ports are read.

Fix
---

- flow/floorplan.tcl places the read capture cells after the scan swap. From every loaded dout
  pin it follows the net to the flop whose D the pin reaches, directly or through one cell, and
  places that cell in the first row outside the 5 um halo and the flop in the second or third row,
  each centered on the pin as the instance's pin box gives it. The flops alternate between two
  rows because a tap every 14 um leaves room for only one flop per interval at the 12 um pin
  pitch. Each cell keeps the sites of the largest size of its kind, so that repair can size it up
  in place. The cells are FIRM, so global placement, legalization and every later repair leave
  them where they are. The nets from pin to mux and from mux to D are dont_touch, so no repair
  can buffer a read. The cells themselves cannot be dont_touch, since the scan stitching and the
  clock tree still connect their SCD and CLK pins.
- The read capture bands are removed. They held the flops only loosely and never the muxes, and
  with the flops fixed they would only have held the read_pending flops, which the placer now puts
  along the same edge by their 32 loads (worst slack from a read_pending flop +5.16 ns at final).
- scripts/sram_reads.tcl times the worst path through every loaded dout pin at ss in func mode.
  It prints one row per macro and port, with the cells between pin and register, the delay from
  the macro clock pin to D, and the slack that the path would have with no data delay. A port
  misses on negative slack, on more than 2 cells or more than 100 um between any pin and its
  register, or on a loaded pin without a path. `make check-sram-reads` runs it on the final
  layout, or on a stage database with `CHECK_STAGE`. At `route` and `eco` the session extracts
  the routed wires and reads them through a SPEF, as the final stage does. The bad case moves
  u_tpl.g_ram[0].p1_rdata[11] 1 mm west in a copy of the final DEF.

Results
-------

Worst setup slack of each read port in ns at ss_100C_1v60, func mode. The cells columns count the
cells between dout pin and register on the worst path at final.

.. list-table::
   :header-rows: 1

   * - macro
     - port
     - a28a560 route
     - a28a560 final
     - cells
     - sram_reads route
     - sram_reads final
     - cells
   * - u_pcs.g_ram[0]
     - 0
     - +3.971
     - +4.298
     - 4
     - +4.462
     - +4.908
     - 1
   * - u_pcs.g_ram[0]
     - 1
     - +3.490
     - +3.489
     - 4
     - +4.189
     - +4.183
     - 1
   * - u_pcs.g_ram[1]
     - 0
     - +3.847
     - +3.846
     - 4
     - +4.221
     - +4.556
     - 1
   * - u_pcs.g_ram[1]
     - 1
     - +3.706
     - +3.526
     - 4
     - +4.295
     - +4.297
     - 1
   * - u_pms.g_ram[0]
     - 0
     - write only
     - write only
     - -
     - write only
     - write only
     - -
   * - u_pms.g_ram[0]
     - 1
     - +3.908
     - +4.087
     - 4
     - +4.737
     - +4.921
     - 1
   * - u_pms.g_ram[1]
     - 0
     - write only
     - write only
     - -
     - write only
     - write only
     - -
   * - u_pms.g_ram[1]
     - 1
     - +4.166
     - +4.174
     - 4
     - +4.807
     - +4.808
     - 1
   * - u_pool.g_ram[0]
     - 0
     - write only
     - write only
     - -
     - write only
     - write only
     - -
   * - u_pool.g_ram[0]
     - 1
     - +3.990
     - +3.998
     - 4
     - +4.596
     - +4.600
     - 1
   * - u_pool.g_ram[1]
     - 0
     - write only
     - write only
     - -
     - write only
     - write only
     - -
   * - u_pool.g_ram[1]
     - 1
     - +3.666
     - +3.665
     - 4
     - +4.613
     - +4.613
     - 1
   * - u_pool.g_ram[2]
     - 0
     - write only
     - write only
     - -
     - write only
     - write only
     - -
   * - u_pool.g_ram[2]
     - 1
     - +1.597
     - +1.598
     - 11
     - +4.544
     - +4.544
     - 1
   * - u_pool.g_ram[3]
     - 0
     - write only
     - write only
     - -
     - write only
     - write only
     - -
   * - u_pool.g_ram[3]
     - 1
     - +0.268
     - +0.159
     - 15
     - +4.657
     - +4.657
     - 1
   * - u_tpl.g_ram[0]
     - 0
     - +4.194
     - +4.211
     - 4
     - +4.997
     - +5.256
     - 1
   * - u_tpl.g_ram[0]
     - 1
     - +0.754
     - +0.560
     - 17
     - +4.810
     - +4.810
     - 1

In sram_reads every read is the pin, the a22o_1 enable mux and the flop, 19.3 to 22.2 um from pin
to D against 263 to 518 um in a28a560. All 768 capture cells (384 flops, 384 muxes) reach the final
layout with the master, site and orientation that the floorplan gave them, and
`make check-floorplan` passes with no cell inside a macro halo. The delay from the macro clock pin to D is 0.804 to 0.814
ns at route and at final, the same to the picosecond in each port, where a28a560 needed 1.41 to
5.44 ns. The worst read is u_pcs.g_ram[0] port 1 at +4.189 ns before the repair stage and +4.183
ns after it.

::

   u_pcs.g_ram[0].u_ram.u_macro/clk1 (sky130_sram_2kbyte_1rw1r_32x512_8)          9.632
   u_pcs.g_ram[0].u_ram.u_macro/dout1[29] (sky130_sram_2kbyte_1rw1r_32x512_8)    10.070
   _49228_/X (sky130_fd_sc_hd__a22o_1)                                           10.437
   u_pcs.g_ram[0].u_ram.p1_rdata[29]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)     10.437
   slack (MET)                                                                    4.183

Eight of the twelve ports keep their slack within 0.006 ns across the repair stage. The other four
(port 0 of u_pcs.g_ram[0], u_pcs.g_ram[1] and u_tpl.g_ram[0], port 1 of u_pms.g_ram[0]) gain 0.18
to 0.45 ns, all of it in the clock term. The repair stage changes the clock trees before its
repair rounds (delay cells off late branches, leaves held back, root delay cells) and trims the
SRAM clock feeds after them, and a28a560 shows such moves too (u_pcs.g_ram[0] port 0 +0.327 ns,
u_pms.g_ram[0] port 1 +0.179 ns). A read's slack now moves only with the two clock latencies, so
a change of the clock structure moves it by the change in skew between the macro pin and the flop,
no longer by a rebuilt data path. The worst read moved by 0.006 ns.

Other figures of the sram_reads build, against a28a560:

.. list-table::
   :header-rows: 1

   * - figure
     - a28a560
     - sram_reads
   * - worst setup slack, place stage (ideal clocks)
     - +1.487 ns
     - +1.020 ns (u_cfg_bus.bus_addr[2] to u_matcher.cfg_rdata[11])
   * - worst setup slack, final stage report
     - +0.160 ns (u_pool.g_ram[3] read)
     - +0.124 ns (into u_packer.pcs_p0_wdata[21])
   * - worst hold slack, final stage report
     - +0.056 ns
     - +0.065 ns
   * - slew misses, final stage report
     - 2 pins, worst 0.61 ns
     - 5 pins, worst 1.15 ns (wire80337/A)
   * - overflow left by the incremental global route
     - 9,535
     - 5,656
   * - routing violations after repair
     - 0
     - 0
   * - `make check-clock-tree`, clk_core at ss
     - 3.748 ns, skew 0.714 ns (release-1.0)
     - 3.741 ns, skew 1.021 ns
   * - `make check-skew-schedule`
     - pass (release-1.0)
     - pass, every SRAM clock pin within 0.101 ns of the planned offset
   * - hold buffers, scan shift, SRAM input antennas
     - pass (release-1.0)
     - pass, pass, 0 of 531 inputs over
   * - utilization, macros included
     - 51.91% (release-1.0)
     - 51.84%
   * - `make check-sram-reads`
     - 12 of 18 ports missed (cells and reach)
     - pass
   * - `make check-sram-reads-bad`
     - not run
     - failed as it must (u_tpl.g_ram[0] port 1, reach 1,017.8 um)

Run times of sram_reads: floorplan 2 s, place 97 s, cts 49 s, route_global 45 s, route 405 s,
eco 397 s, final 32 s, gds 70 s, views 8 to 9 s each, 17 min 4 s for `make final`. The check takes
about 10 s on a stage database and 1 min 50 s on the final layout.

What failed or was not checked
------------------------------

- clk_core's skew at ss grew from 0.714 to 1.021 ns. The late registers (4.456 ns) hang on
  clk_core_gate_128 in u_extractor.u_parser in the center band near x 1.37 mm, where no read
  capture cell sits. This is the gated branch whose latency moved between the attempts of
  clock_structure_2, and the new placement moved it again. We did not trace it further.
- The slew misses at the final stage rose from 2 to 5 pins. All five are on long repair chains
  from the center band through the north row's channels and back (from u_packer.send_conn[3],
  u_cfg_bus.bus_wdata[8] and u_packer.pcs_p1_addr[8]), none on a read.
- The first reading at the routed stage timed the routed layout without parasitics, because the
  layout tool's extraction reaches its timer only through a SPEF or with -for_timing. The session
  now writes and reads a SPEF, and every route figure above is from that reading.
- The new check times the reads at ss in func mode only. Hold on the reads comes from the skew
  schedule (at least +6.001 ns at ff), and the final stage report gives +0.065 ns of hold over the
  block. The shift mode, tt, the equivalence run, `make checks-bad` apart from the new bad case
  and the whole sign-off were not run on this build.
- flow/floorplan.tcl had two comments reworded after the run, so `make` will rebuild from the
  floorplan on.
- The check was first run with the worst path per port only. A register moved away from its pin
  passed whenever its bit was not the port's worst, so every loaded pin is now timed.
