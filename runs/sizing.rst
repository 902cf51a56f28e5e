BUNDLES from the first synthesis
================================

The plan asks for BUNDLES to be set once after the first synthesis, to the value that comes
nearest 38,000 cells. We synthesized the full RTL at the slow corner with the flow's synthesis
script (`make synth`), first at the planned 32 and then at the smallest accepted value.

.. list-table::
   :header-rows: 1

   * - BUNDLES
     - cells
     - registers
     - area (um2, macros included)
   * - 32
     - 45,316
     - 16,271
     - 3,135,750
   * - 16
     - 40,933
     - 14,769
     - 3,072,840

Both runs used the working tree of the RTL before commit 6c89e32, with every unit present. We
set BUNDLES to 16 in the top level. The unit syntheses in Yosys put most of the excess in
bundle_mux (about 18,000 generic cells at 32 bundles against a plan of 9,000), whose per-bundle
state, closed-packet descriptors and 128 page links are flops read through wide multiplexers,
and in the two packet FIFOs (32 words of 36 bits in flops each, about 6,100 cells against 3,000).

A placement of the 32-bundle netlist (place32) showed one clk_core path at -1.229 ns, from the
extractor's configuration table to its register read data (u_extractor.u_config.cfg_rdata). The
path is a read through the 64-entry CONN_CFG table. In run1, at BUNDLES 16 and with the later RTL,
the worst clk_core endpoint has +2.27 ns; we did not trace which change removed the earlier miss.

The throughput fixes of commit 4f61f99 added an output queue to cell_packer and bypasses to the
extractor. At BUNDLES 32 the count is then 48,074 (run1); the count at 16 is in run2. The
specification's first estimate of 38,000 cells is not met; the specification's sizing section corrects
the planned size to about 42,000 cells at BUNDLES 16.
