First clock-tree and global-route trial
=======================================

The start of flow/cts.tcl and flow/route.tcl was run once on a placement of the 32-bundle netlist
(working tree before 6c89e32, build/amux), to see how far the stock tree builder is from the
specification's clock targets before the clock structure is designed. It is not a result of the
current RTL and decided no setting; it sets the next work.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - trial
   * - skew within a domain
     - 0.6 ns
     - 1.4 to 2.7 ns (clk_cell 2.38 ns, clk_core 3.26 ns from 1.64 to 4.90)
   * - worst setup slack after the tree
     - 0
     - -2.013 ns, on the core reset release
   * - worst hold slack
     - 0
     - +0.039 ns, with 4 hold buffers
   * - global route overflow
     - 0
     - 2,654, mostly along the north edge above the pool row and at the west end of the north row

From cts.latency.txt:

::

   Clock clk_core
     1.641   network latency u_pool.g_ram[0].u_ram.u_macro/clk0
             4.898 network latency u_cell_out_fifo.g_slot[0].g_word[6].row_word[18]$_DFF_P_/CLK

Diagnosis: the tree builder put the macros and the registers on one tree with no target latency,
so the macros arrive 1.6 ns after the root and the far registers nearly 5 ns, and the cell FIFO's
gated rows were balanced coarsely against free branches. The reset release is a long buffer chain
across the strip. The next run needs the clock structure of the plan (a trunk from the clk_core
root in the middle of the south edge, macro clock pins padded to 3.0 ns and registers to 3.5 ns),
reset trees built as clock-like nets, and soft blockages over the congested north edge. None of
this was run yet.
