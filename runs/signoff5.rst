signoff5: whole sign-off of commit d442f81 from a clean checkout
================================================================

signoff5 is `make signoff` in a fresh clone of commit d442f81 with an empty build folder: every
stage from synthesis to GDS and the hand-off views, then `signoff run signoff/amux.toml -j 8
--record` and the project's checks. It is the first whole sign-off of the current flow (SRAM
input buffers, eight routed repair rounds, the tree builder's clock trees). It is not a release:
the block has open items.

Sign-off groups as printed, in the order they ended:

::

   PASS  lock         2 of 2 items passed
   FAIL  rebuilt      0 of 3 items passed
   PASS  design, size, structure, bench (18 of 18), equiv, crossings, coverage
   FAIL  antenna      1 of 2 items passed
   PASS  grid, gatesim (24 of 24), parasitics
   OPEN  electrical   17 of 19 items passed
   PASS  power, corners, macros, slack (45 of 45), placement, constrained, exceptions, clocks,
         sdc, rtl, ir, routing, mutants, lvs

   fail views/amux.lef: differs from build/amux/handoff/amux.lef
   fail pending/nets: nothing fails under the pending row amux:antenna:nets: remove the row
   fail slew/func/ss_100C_1v60: 22 pins over; worst antload107/A 0.6994 ns (at most 0.5)

Findings:

- Antenna is clean. The SRAM input buffers removed the fault of signoff4, so the pending row
  failed only because nothing was left under it. The row is removed after this run.
- Setup and hold pass in every mode and corner (slack 45 of 45).
- Slew: 22 pins over at ss, 15 on clk_core tree nets (0.53 to 0.70 ns) and 7 on data nets that
  the routed repair left (0.50 to 0.56 ns against 0.5, and rebuffer47355/A 1.522 against 1.5).
  signoff/pending now states these figures.
- rebuilt failed because the clone's views/ held the views of signoff4's layout. The views that
  this run built are byte-identical to those committed in 466efac from a separate build of the
  same flow (cmp on all three files), so the committed views now match the flow of d442f81.
- DRC, frozen, levels, goals and the project's checks had not ended when this record was written;
  their results are not recorded here.
