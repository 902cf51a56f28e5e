run2: placement at BUNDLES 16
=============================

run2 is `make place` with `BUILD_DIR=build/run2` at commit 7454bbb, four threads, the first
placement of the block as set (BUNDLES 16). It is the figure source of the README.

Synthesis gave 42,013 cells, 15,315 of them registers (run1 at BUNDLES 32: 48,074 and 16,920).
Floorplan, power grid, scan swap, global placement with chain stitching, repair at both corners and
detailed placement took 72 s. Utilization is 51% of the core, macros included.

Worst setup slack per group at ss_100C_1v60 (ideal clocks, 5% derates, locked uncertainty):

.. list-table::
   :header-rows: 1

   * - group
     - worst endpoint
     - slack (ns)
   * - clk_core
     - u_matcher.cfg_rdata[12]
     - +0.914
   * - clk_cell
     - u_cell_tx.low_data[4]
     - +9.366
   * - clk_pkt
     - u_pkt_tx.cur_data[2]
     - +4.738
   * - clk_ring
     - ring_out_data[6] (output)
     - +13.258
   * - asynchronous (recovery)
     - u_packer.tick_count[3]
     - +2.615
   * - crossings (set_max_delay)
     - u_pkt_in_fifo.rd_nbytes[1]
     - +5.794

No slew, capacitance or fanout limit is missed. The clk_core worst path is the matcher's register
read-back multiplexer, from the config bus address to cfg_rdata. It has no bearing on traffic and
can take a register stage if the clock tree eats its margin.

The floorplan check passes every item (orientation, edge clearance, channels, top-edge grid,
keep-outs, pin sides, layers, ten chains each in one domain). `make equiv` proves the placed,
scan-stitched netlist equal to the RTL in 11 s, with scan_en held at 0.

Macro clock offset
------------------

The half-cycle read path has +2.50 ns and the full-cycle paths into the macro pins +1.43 ns, with
ideal clocks. The planned -0.5 ns offset would move them to about +3.0 ns and +0.9 ns, which lowers
the worse of the two. On this placement the offset buys nothing, and a zero offset keeps more
margin. We keep the plan's -0.5 ns until the first clock-tree run measures real macro and register
latencies, and then confirm it or resize it to zero. These figures rest on the typical-only SRAM
view with its 10% derate and are estimates.
