signoff1: first whole sign-off
==============================

signoff1 is `make signoff` on the layout built at commit 46cad3d (BUNDLES 16, four threads,
`build/amux`): placement at a density of 0.45, the tree builder's trees with the SRAM clock pins
fed to their offset, global and detailed routing on met1 to met4, one round of repair on extracted
wires, and the GDS streamed by KLayout. It is the first run of every check on a routed full-size
layout. The sign-off took 45 minutes with eight cores, most of it in DRC.

The verdict was SIGNOFF FAIL: 24 checks passed, five failed (gatesim, drc, slack, clocks,
electrical), and frozen, rebuilt, levels, faults and record had nothing to judge.

Lines of the report by class
----------------------------

Passed: lock, design, size, structure, bench (12 of 12), equiv, crossings (4,327 crossings under
seven schemes), antenna, placement, coverage (98.4% of lines, 97.3% of branches), grid,
parasitics, corners, macros, power (155.6 mW, 95.6 mW of it the nine SRAMs), exceptions,
constrained, sdc, routing (no violation, 5.84 m of wire), rtl, ir (1.12%, 20.1 mV), mutants (26
of 30, 18 of 20 in control), lvs and goals.

::

   FAIL  drc          3 of 5 items passed, 2695 s
         fail rule/ct.1_b: 10 of 'ct.1_b : maximum length of mcon : 0.17um' at (5701.59, 623.99) ...
         fail rule/npc.2: 2 of 'npc.2 : min. npc spacing ...' at (1845.60, 580.59), (3265.16, 540.05)
   FAIL  slack        44 of 45 items passed
         fail hold/shift/ff_n40C_1v95: -0.019752 ns, cell_in_conn[2] to u_cell_rx.beat_conn[2]/D; 6 of 31318 endpoints miss
   FAIL  electrical   11 of 19 items passed
         fail slew/func/ss_100C_1v60: 209 pins over; worst antload97/A 1.142 ns (at most 0.5) ...
         fail slew/func/ff_n40C_1v95: 192 pins over; worst u_pcs.g_ram[0].u_ram.u_macro/addr1[6] 0.1571 ns (at most 0.04)
         ... listed pins need set_max_transition on the design
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew67519/X 497.9 fF (at most 495.3)
   FAIL  clocks       26 of 28 items passed
         fail slew/func/tt_025C_1v80: 159.21 ps (at most 150), u_packer.g_queue[6].data[13]/CLK; 10 of 15315 pins over
   FAIL  gatesim      22 of 24 items passed
         fail synth/test=reset_phases,seed=1: ... pkt_out: bundle 1 sequence 26, expected 21

The project's checks on the same layout: hold buffers 0.83% of standard-cell area (pass), clk_core
skew 0.693 ns at ss (over 0.6), insertion delay at ss 4.184 ns on clk_core and 3.429 ns on
clk_pkt (targets 3.5 and 3.0), clk_cell and clk_ring within 0.03 ns of 3.0 ns, and two SRAM
clock pins off their offset (u_pool.g_ram[3] clk1 by +0.738 ns, u_pms.g_ram[1] clk1 by +0.209 ns).

Diagnosis and fixes
-------------------

- **SRAM pins and slew.** Without a design-wide set_max_transition, sign-off holds the SRAM
  address and mask pins to their view's 0.04 ns. The constraints now set the cells' own 1.5 ns on
  the design and keep 0.5 ns on clk_core data paths, which hold every SRAM input. The 1.1 ns pins
  were an SRAM clock feed that ran 1.8 mm from its tree buffer; the clock stage now looks for a
  tree buffer within 250 um first, and the repair stage sizes up or repeats slow clock nets.
- **Shift-mode hold at the cell inputs.** Shift mode times the inputs from 0 ns, the functional
  constraints from 0.4 ns, and only the latter reached hold repair. The stages now read the cell
  inputs from 0 ns for hold.
- **Clock slew and skew after routing.** Gated branches in the congested south lane sat behind
  clock buffers too small for their detoured wires. The repair stage now sizes up the drivers of
  clock pins over 220 ps at ss (150 ps at typical) and the buffers on the latest register's path
  until the clk_core spread is within 0.5 ns, and trims the delay cells of each SRAM clock pin back
  to its offset on extracted wires. On this layout that gave a spread of 0.528 ns and all 18
  SRAM clock pins within tolerance (trial in a scratch folder, not signed off).
- **npc.2.** Both markers are an and2_0 abutting a buf_1 or clkbuf_1 on its left. and2_0 now
  keeps a free site on each side, as conb_1 does.
- **ct.1_b.** Five places at the east end, each a router mcon overlapping a cell's own mcon by
  0.125 um on the same net, so that the merged cut is 0.295 um long. Not yet fixed.
- **gatesim.** The reference model reset its sequence allowance at each packet reset instead of
  adding to it; the design is right (commit c308b1a).
- **Insertion delay.** The tree builder's clk_core tree is 11 to 13 stages of 0.3 to 0.5 ns each
  at ss, and the root cannot be made faster than the tree; trials with other cluster sizes, skew
  bounds, wire rules and a hand-built trunk to 23 and 31 taps were all slower (4.3 to 7.9 ns).
  Meeting 3.5 ns needs a trunk of fewer, wider stages that also balances the gated branches.
  Open.
