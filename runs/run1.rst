run1: placement, built at BUNDLES 32
====================================

run1 is `make place` with `BUILD_DIR=build/run1` at commit 8e58119, four threads. It is the first
placement of the RTL after the throughput fixes. The Makefile then passed BUNDLES 32 to synthesis
by default, although the top level is set to 16, so run1 is the 32-bundle block; run2 repeats it
at 16.

Synthesis gave 48,074 cells, 16,920 of them registers. Floorplan, power grid, scan swap, global
placement with chain stitching, repair at both corners and detailed placement took 80 s in all.
Utilization is 51% of the core (macros included) against the plan's 45% start.

Worst setup slack per clock at ss_100C_1v60 (ideal clocks, 5% derates, locked uncertainty):

.. list-table::
   :header-rows: 1

   * - group
     - worst endpoint
     - slack (ns)
   * - clk_core
     - u_matcher.cfg_rdata[7]
     - +2.274
   * - clk_cell
     - u_cell_tx.cell_out_data[2]
     - +9.928
   * - clk_pkt
     - u_pkt_tx.cur_high_sent
     - +3.594
   * - clk_ring
     - ring_out_data[6] (output)
     - +12.801
   * - asynchronous (recovery)
     - u_packer.out_data[29] from u_rst_core_sync
     - +2.742
   * - crossings (set_max_delay)
     - u_pkt_in_fifo.rd_nbytes[1]
     - +6.598

The core reset's recovery path runs through a chain of 16 slew-repair buffers across the strip
(4.7 ns to the first large fanout). It meets now, but the reset tree is the first place to look
once the clock tree adds latency.

Macro clock offset
------------------

The half-cycle read path from the template store's port 1 to its capture register has +2.53 ns
(dout1 at 6.50 ns after the falling edge, arrival 8.63 ns, required 11.15 ns). The macros' inputs
(address, data, masks) have +3.18 ns at u_pms. The planned offset of -0.5 ns moves 0.5 ns from the
input side to the read side, which leaves about +3.0 ns on reads and +2.7 ns on inputs. We keep the
planned -0.5 ns. These figures rest on the typical-only SRAM view with its 10% derate and are
estimates.

What was not run
----------------

Clock tree, routing and the sign-off command's timing were not run on run1.

Equivalence
-----------

`make equiv` on run1 proved the placed netlist equal to the RTL in 13 s:

::

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ... assuming inputs held at
   constants: scan_en=0; the run starts from a reset ... control_rule: off ... boxes, compared at
   their pins alone: 9; instances dropped: 0 in the golden, 57629 in the candidate

The proof holds scan_en at 0 and does not look at glitches on clocks and resets, as the job asks.
The 57,629 instances that the checker reports as dropped from the candidate were not traced to
their kind in this run; they are listed as a question for the next run.
