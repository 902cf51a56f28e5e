signoff2: second whole sign-off
===============================

signoff2 is `make signoff` on the layout built at commit 9618f5e (BUNDLES 16, four threads,
`build/amux`), with the fixes that signoff1 called for: the design-wide slew limit, hold repair for
shift mode, SRAM feeds from nearby tree buffers, the clock trim on extracted wires, and the
corrected reference model. The sign-off took 44 minutes with eight cores.

The verdict was SIGNOFF FAIL: 23 checks passed and six failed (mutants, antenna, drc, slack,
clocks, electrical). Every failure is listed in signoff/pending with its figure.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff1
     - signoff2
   * - worst setup slack, all modes and corners
     - +0.019 ns
     - -0.058 ns (1 endpoint, a half-cycle SRAM read)
   * - worst hold slack
     - -0.020 ns (shift, ff)
     - +0.054 ns
   * - slew misses at ss (limit 0.5 ns)
     - 209 pins, 1.14 ns worst; SRAM pins held to 0.04 ns
     - 23 pins, 1.12 ns worst; SRAM pins held to the constraints
   * - register clock pins over 150 ps at typical
     - 10, 159 ps worst
     - 17, 195 ps worst
   * - DRC markers
     - 12 (ct.1_b 10, npc.2 2)
     - 1 (npc.2)
   * - antenna faults
     - none (SRAM inputs not checked)
     - 1 net (SRAM inputs now checked)
   * - gate-level bench runs
     - 22 of 24
     - 24 of 24
   * - mutants caught
     - 26 of 30, 18 of 20
     - 25 of 30, 18 of 20
   * - IR drop
     - 1.12%
     - 1.14%
   * - power
     - 155.6 mW
     - 160.2 mW

Lines of the report
-------------------

::

   FAIL  slack        fail setup/func/ss_100C_1v60: -0.058437 ns, u_tpl.g_ram[0].u_ram.u_macro/dout1[8]
                      to u_tpl.g_ram[0].u_ram.p1_rdata[8]/D; 1 of 31372 endpoints miss
   FAIL  electrical   fail slew/func/ss_100C_1v60: 23 pins over; worst load_slew72544/A 1.119 ns (at most 0.5)
   FAIL  clocks       fail slew/func/tt_025C_1v80: 194.71 ps (at most 150),
                      u_pkt_in_fifo.g_entry[22].entry_word[6]/CLK; 17 of 15315 pins over
   FAIL  antenna      fail nets: net20655 on met4 at u_pms.g_ram[1].u_ram.u_macro/din0[15]
                      (ratio 1516.40, at most 400.00)
   FAIL  drc          fail rule/npc.2: 1 at (1505.20, 569.58)
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught; survivors 8 (pkt_rx ready
                      level), 11, 17, 25 (registers never reset)

Diagnosis
---------

- The repair stage reached +0.011 ns on the SRAM read by its own extraction, which sign-off reads
  70 ps worse, and it left three slew misses that sign-off reads as 23. Its rounds need a setup
  and a limit margin.
- The slow clock pins are registers of the packet FIFOs behind leaf buffers already at clkbuf_16,
  which sizing cannot mend; such a leaf needs a twin for half its registers.
- The router's own antenna check does not count the SRAM input pins, whose gate area comes from
  the LEF copy; sign-off does. One met4 wire into a data pin is 1,516 times that area.
- npc.2 is again an and2_0 beside a small buffer. Padding and2_0 in every stage moved placement
  and the tree enough to cost 1.6 ns of setup in one trial, so it was taken out again.
- Mutant 8 changes the receive FIFO's ready level. It survived after the reference model's
  sequence allowance became cumulative (commit c308b1a), which loosened the check that caught it.

Next fixes
----------

The repair stage gets a 0.1 ns setup margin and a 10% limit margin, leaf twins for slow register
clock pins, and a diode beside every SRAM input that its net reaches on met4. A trial on this
routed layout (scratch folder) gave +0.187 ns setup, +0.057 ns hold, 390 diodes and a clean route
by the flow's own reports; three slew misses on one long net were left. The bench needs a check of
pkt_in_ready against the specified level.
