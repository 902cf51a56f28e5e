equiv1: equivalence of the placed netlist, dropped instances traced
=====================================================================

equiv1 is `make equiv-bad` (which runs `make equiv` first) with `BUILD_DIR=build/exp/equiv-a`,
on the placed database of the build at commit d8ab0ee (BUNDLES 16, 42,013 cells after synthesis),
with the working tree changes to the equivalence step. Four threads. The proof is the placed
netlist, scan chains stitched, against the reference that synthesis writes from the RTL, from the
four resets held for four cycles, with scan_en held at 0 and the scan outputs removed.

Cause of the dropped instances
------------------------------

The earlier proofs reported 57,629 (run1, BUNDLES 32) and 55,476 (run2 and this database)
instances as dropped from the candidate. Counting cells in the written netlist gives exactly
55,476 instances of the tap cell `sky130_fd_sc_hd__tapvpwrvgnd_1` (`TAP_TAPCELL_ROW_*`), which
are written with no connection at all. No logic cell, buffer, inverter, constant cell, scan
flip-flop or clock tree cell was dropped, and the nine SRAM macros are compared at their pins.

The drop was harmless, but it hid any real drop behind a large count. The netlist step now leaves
out every cell whose pins are all supply pins before writing the netlist, and the step fails if
the checker drops any instance at all.

::

   equiv: 55476 instances without logic pins left out
   equiv: EQUIVALENT, 56 outputs, 531 macro pins, 1203 clock gate pins, stores 15750 and 15716, dropped [0, 0]

On the report of the earlier setup the same summary ends in "dropped [0, 55476]", which the
verdict check rejects.

What is proven
--------------

The proof runs one way, with free registers: each power-up of the netlist must act as one of
the reference after the reset. Every output and every macro
input pin of the netlist is compared, cycle by cycle from the end of the reset, and the
registers are not paired by name. The compare points are these.

.. list-table::
   :header-rows: 1

   * - kind
     - points
     - compared
     - open or one-sided
   * - primary outputs (scan outputs removed)
     - 56
     - 56
     - 0
   * - SRAM input pins, nine macros of 59 pins
     - 531
     - 531
     - 0
   * - clock gate inputs (401 `sdlclkp` cells of the RTL)
     - 1,203
     - 1,203
     - 0
   * - total
     - 1,790
     - 1,790
     - 0

The 576 SRAM output pins (nine macros of 64 pins) are inputs shared by both designs.

Registers are not compare points under free registers. They are covered when they lie in the
fan-in of a compared point, because a register whose value can reach an output or a macro pin
is then proven by the sequential proof. The netlist step checks this for every flip-flop and
clock gate of the netlist, following no scan data or scan enable pin, and stops the run for any
register outside every compared cone.

::

   equiv: 15716 registers and clock gates, 0 outside every compared cone

.. list-table::
   :header-rows: 1

   * - stores
     - reference
     - netlist
   * - flip-flop bits
     - 15,349
     - 15,315
   * - clock gate latches
     - 401
     - 401
   * - total
     - 15,750
     - 15,716

The 34 register bits that the netlist lacks are 30 bits that nothing reads (among them
`u_extractor.pend_state` and `u_extractor.u_parser.old_state`, listed as removed and unused in
the synthesis register ladder) and the four select registers of the single-macro template store
(`u_tpl.p0_select_d1`, `p1_select_d1`, `p0_select_d2`, `p1_select_d2`), which are only ever
loaded with 0 and became constants.

X handling
----------

An x of the reference may take any value in the proof, as before. The findings of
the reference name these x sources:

- Reads that can pass the end of an array by their index width: `cell_fifo` line 206,
  `extract_buffer` lines 42 and 43, `extract_config` line 145 and `cell_packer` line 676. Each
  index is limited in the RTL (the row is clamped below 12, the read position wraps at the last
  word, address 7 and address 3 are decoded out), so these x values cannot be reached from the
  reset.
- The read mux of the template store, `u_tpl.p0_rdata` and `p1_rdata`. Its select registers have
  no reset, so the reference reads past the end of a one-entry array until the first read has
  loaded them with 0. The netlist ties them to 0. Data read before the first read is not used.
- Registers without a reset (FIFO and buffer storage) are not x here. Their
  power-up value may be chosen after the reset is seen, which holds because the RTL writes every such register before it is read. The SRAM outputs are
  inputs of both designs, so uninitialized SRAM contents cannot make the two differ.

Bad case
--------

`make equiv-bad` runs the same job on a copy of the netlist in which the first `nand2_1`
(`_27353_`, in the partial-cell store's port 0 enable) is turned into a `nor2_1`. The checker
reports the netlists as not equivalent (exit 1), with the difference at the write mask pin
`wmask0[1]` of `u_pcs.g_ram[1]` and gate `_27353_` named as the one change that mends it. The
target passes only on exit 1.

::

   equiv-bad: the check failed as it must

The register cover was also shown to fail once. In a copy of the database with the Q pin of
`u_pool.p1_select_d2[0]` disconnected, the netlist step stopped with exit 1:

::

   equiv: 15716 registers and clock gates, 2 outside every compared cone
   equiv: not covered u_pool.p1_select_d1\[0\]$_DFFE_PP_
   equiv: not covered u_pool.p1_select_d2\[0\]$_DFF_P_

The verdict check was run on the report of the earlier setup (fails on 55,476 dropped instances),
on the bad case (fails on the verdict), on the register-by-register report below (fails on 0
points compared), and on a missing report (fails).

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - reference from the RTL
     - 1 s
   * - netlist and register cover
     - under 1 s
   * - proof
     - 10 s
   * - bad case
     - about 4 minutes

What was not proven
-------------------

- Registers are not paired one to one. A register-by-register job from any start state
  ran 12 minutes and ended inconclusive: 69 reference registers found no partner, 9 were taken as
  merged, 14 clock gates of `u_extractor.u_assembly` found none, 30 are unread, and 3,675 points
  differed from an arbitrary start state (19,243 undecided). Synthesis uses facts that hold only
  from the reset, so a strict job is not expected to pass without further hints. The register
  cover above replaces it.
- The proof with every x of the reference taken as unknown, which the netlist must match
  whatever it holds, did not end within 30 minutes and was stopped. So it is not
  shown that the proof relies on no x of the reference. The x sources above are argued from the
  RTL, not proven.
- The scan path is not compared (scan_en is held at 0 and the scan outputs are removed). The scan
  shift is checked by the scan shift simulation of the final netlist.
- Glitches on clocks and resets are not looked for , and the crossings are
  not part of this proof.
- Only the placed netlist is proven. The netlist after clock trees, routing and repair is not
  compared with the RTL by this step.
