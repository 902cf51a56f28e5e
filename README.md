# Diopside-AMUX

Diopside-AMUX is the Iub AAL2-to-IP multiplexer block of a cell-site backhaul pseudowire chip. It
takes AAL2 minicells out of ATM cells from the ATM-layer neighbor, gathers them into UDP bundles
for the Ethernet MAC, and turns the bundles that come back into cells again. It is one flat level,
`amux`, in sky130hd: four asynchronous clocks (clk_core at 83.33 MHz, or 100 MHz in the grade of
release 2.0), nine 512x32 SRAM macros and about 42,000 standard cells after synthesis, placed in a
5:1 strip between its two neighbors.

![Routed layout of amux](doc/img/routed.png)

The picture is the routed layout of release 1.2.1 (run release-1.2.1a, `make length-field-picture`).
The north row holds the page pool and the template store, the south row the partial-minicell and
partial-cell stores. The clk_core root is east of the south row, and the MAC pins and clk_pkt sit
over P0 and P1 on the north edge.

![Routed layout of the 100 MHz grade](doc/img/core100_routed.png)

The second picture is the routed layout of release 2.0, the 100 MHz grade (run release-2.0a,
`make core100-picture`), with the same macros and pins.

**Release 2.1, the 100 MHz grade with its power recovered, is not signed off yet.** Its build
commit is 43773e4, and its release run, release-2.1a, is `make signoff` on a clean clone of that
commit: releases 1.1, 1.2.1, 2.0 and 2.1 in one run, then `--release` for 2.1. It is the grade
with a clock gate on each of the 18 SRAM clock pins, enabled by the port select, and gates on the
bundle multiplexer's 128 free-list links and 32 closed-queue descriptors
(grade/core100_lp/rtl.patch, doc/specification.rst, "SRAM port clock gates"). The power analysis
of release 2.0 is in runs/power.rst, the extraction study in runs/extraction.rst and the builds in
runs/release-2.1.rst. On its build lp-b3, sign-off's slack, electrical, clocks and power checks
passed with 134.18 mW against the goal of 145 mW (release 2.0: 186.6 mW) and +0.210 ns of setup.

**Release 2.0, the 100 MHz grade (built from commit 7d4c760, run release-2.0a), is signed off.**
It is a drop-in for the 83.33 MHz block with clk_core at 10.0 ns: the same outline, pins, port
budgets and neighbors' clocks, and release 1.2.1's function. Its RTL is release 1.2.1's patched
copy with one more patch (grade/core100/rtl.patch): a register stage each way on the
configuration bus and a register slice between the extractor and the bundle multiplexer, where
the analysis at 10 ns found wire that repair could not close (runs/core100.rst). A ring access
therefore takes two core cycles longer, and a minicell one more on its way to its packet. The same
flow builds it in build/amux_core100 with the grade's constraints (constraints/core100/), its pins
taken exactly from views/amux.lef, and a last slew ECO sized from OpenSTA's reading.
`make signoff-core100` on a clean clone of commit 7d4c760 gave `SIGNOFF PASS amux_core100: 30
passed` (not applicable: frozen, levels, faults, record), and every project check on its layout
passed; make then exited 2 because the bad case of the pin check was called under the grade's
variables, which commit 0c75a17 fixed, and the bad case then failed as it must on the same build.
`signoff run signoff/amux_core100.toml --release` on the same build gave `SIGNOFF PASS amux_core100: 31 passed` (release bars, the record check comparing runs/signoff.csv; not applicable: frozen, levels, faults).

**Release 1.2.1 (built from commit eb139d1, run release-1.2.1a) is signed off.** Release 1.2.1 puts the pseudowire length field into control word
bits [21:16] ("Diopside-AMUX interface", "Bundle packets"), as release 1.2 did, with the ECO
made again. It is a functional ECO on release 1.1's final layout: the RTL, model and bench
changes are patches in eco/length_field/ that make applies to a copy, and a stage keeps release
1.1's six multiplexers in front of control_high[5:0], joins the two pins of each one's load
product to 15 new gates (13 from the patched RTL's netlist, an a21o and an inverter), adds 9
buffers, places them in fill with no cell moved or taken out, and routes only the touched nets.
The 25 buffers and inverters that carried template store dout0[16:21] to the multiplexers stay
in place without a load (runs/length_field.rst, "Release 1.2.1: the dead chains left in place").
`make signoff` signs off release 1.1 as before and then the change with
signoff/amux_length_field.toml.
Its release run, release-1.2.1a, is `make signoff` on a clean clone of commit eb139d1: release
1.1 gave `SIGNOFF PASS amux: 30 passed` with every project check passing and its final DEF equal
to release-1.1d's by checksum (checked by make before the change runs), and the change gave
`SIGNOFF PASS amux_length_field: 31 passed` with every project check on its layout passing,
the four-state runs of the patched RTL among them; make exited 0. `signoff run
signoff/amux_length_field.toml --release` on the same build then gave `SIGNOFF PASS
amux_length_field: 32 passed` (release bars, the record check comparing runs/signoff.csv). The
not-applicable checks are levels (one flat level) and faults (none listed). The commits after
eb139d1 change only the tools table, the dead-chain step's output (it now adds the cells' area),
the documents, and the views, tables and picture generated from that run's build.

**Release 1.2 (commit aabc007) is not signed off.** It made the same change by taking the 31
gates in front of control_high out, and its release run (release-1.2a) ended `SIGNOFF OPEN
amux_length_field` on one goal of the change: nets_rerouted 126 against 118, 25 of them the nets
of the dead chains. `signoff run --release` on that build gave `SIGNOFF FAIL` on goals.

**Release 1.1 (commit 06dad46) is signed off.** Its release run, release-1.1d, is `make signoff`
in a clean clone: `SIGNOFF PASS amux: 30 passed` with nothing pending, every project check
passing, and then `signoff run signoff/amux.toml --release` on the same build:
`SIGNOFF PASS amux: 31 passed` (release bars, the record check comparing runs/signoff.csv). The
not-applicable checks are frozen (nothing frozen), levels (one flat level) and faults (none
listed). runs/release-1.1.rst has the excerpts. Release 1.0 (commit 3baa7ec) was the release
before it and ended `SIGNOFF OPEN` on electrical.

Release 1.1 changes the causes that release 1.0 left open: every clock gate is cloned by place so
that no gate spans the strip, trunk spans end at a load limit, the clock stage counts what
extraction adds to each stage, clk_pkt enters beside its registers, each SRAM read is captured
beside its dout pin, the resets reach their registers through designed buffer trees, and the scan
enable trees are repaired on the routed layout (runs/clock_structure_3.rst, runs/sram_reads.rst,
runs/reset_tree.rst). The three release runs before it failed (runs/release-1.1.rst): release-1.1a
on eight clock pins at 165 ps at typical under one gate, release-1.1b on 36 DRC markers where
router contacts met a contact that the kit's cell LEF leaves out, and release-1.1c on a reset
leaf that legalization had put 446 um from its registers, a clock gate 93 um from its group and a
clock trunk net that the repair stage rerouted on met1 and met2. Release 1.1 sets such cells back
at their places and holds trunk and tap nets to met3 and met4.

## Targets and results

Figures come from run release-1.1d (build of commit 06dad46, the sign-off command and the
project's checks on the final layout), except where the run column names another run. "Run"
names the record in `runs/`. Timing is at every corner of both modes with extracted parasitics,
5% OCV and the locked uncertainty; latencies are at ss_100C_1v60.

| target | limit | measured | run | state |
|---|---|---|---|---|
| bench, 12 runs on the RTL | all pass | 18 of 18 sign-off items, and 24 of 24 on the synthesized and final netlists; 240 of 240 in a 20-seed sweep | release-1.1d, sweep2 | met |
| ingress and egress cells | at most 26 clk_cell cycles per cell | 26 and 26 | release-1.1d | met |
| line and branch coverage | 90% | 98.9% and 97.9% | release-1.1d | met |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 19 of 20 (95%) | release-1.1d | met |
| cells after synthesis | about 42,000 planned (first estimate 38,000, corrected in the specification's sizing section) | 42,004 at BUNDLES 16 | release-1.1d | planned size corrected |
| setup, every mode and corner | slack not negative | +1.366 ns | release-1.1d | met |
| hold, every mode and corner | slack not negative | +0.073 ns | release-1.1d | met |
| slew, capacitance and fanout | Liberty's and the constraints' | clean, 19 of 19 items | release-1.1d | met |
| insertion delay at ss | 3.5 ns clk_core, 3.0 ns others, within 0.15 ns | 3.481 (clk_core), 3.080 (clk_cell), 3.055 (clk_pkt), 3.041 (clk_ring) | release-1.1d | met |
| skew within a domain, every corner | 0.6 ns | 0.534 ns clk_core at ss; 0.358 ns or less elsewhere | release-1.1d | met |
| SRAM clock offsets at ss | -0.5 ns, each within 0.15 ns | 18 of 18 within 0.1 ns (-0.064 to +0.097) | release-1.1d | met |
| SRAM reads | at most 2 cells and 100 um from dout pin to register | 18 ports, 12 read: every read 1 cell and about 20 um, worst slack +4.445 ns | release-1.1d | met |
| clock structure checks of the sign-off | pass | 28 of 28; worst register clock pin 141.9 ps at tt (150 allowed) | release-1.1d | met |
| hold buffers | under 8% of standard-cell area | 0.09% | release-1.1d | met |
| static IR drop | 3% per rail | 1.13% (20.4 mV, VSS) | release-1.1d | met |
| DRC (kit deck) and LVS | clean | clean | release-1.1d | met |
| antenna | clean | clean | release-1.1d | met |
| routing | no open, short or rule violation | clean, 5.76 m of wire | release-1.1d | met |
| hand-off views | committed views equal the rebuilt ones | 3 of 3 | release-1.1d | met |
| crossings, equivalence, structure, gate-level runs | pass | pass (equivalence with the cloned gates) | release-1.1d | met |
| scan shift through every chain, four-state reset runs on the RTL and the final netlist | pass | pass (10 chains; seeds 1 to 3 on the RTL and on the final netlist) | release-1.1d | met |
| power (workload at tt) | reported | 164.4 mW | release-1.1d | noted |
| utilization | 45% at the start | 51.8% of the core, macros included | release-1.1d | noted |

The change of release 1.2.1 has its own sign-off (signoff/amux_length_field.toml) on the ECO's
final layout, with the same limits. Figures come from run release-1.2.1a (`make signoff` on a
clean clone of commit eb139d1). Every target of the table above was judged again on that layout;
this table gives what moved and the change's own targets.

| target | limit | measured | state |
|---|---|---|---|
| change made by | an ECO on release 1.1's final layout | 15 gates and 9 buffers added, six multiplexers rewired, no cell taken out, moved or resized; 25 dead buffers and inverters left in place | met |
| cells_moved (the change's goal) | 0 | 0 | met |
| cells_added (the change's goal) | at most 38, twice the 19 gates of the reference netlist's difference | 24 | met |
| nets_rerouted (the change's goal) | at most 118, twice the reference difference's 59 nets | 69 (release 1.2: 126) | met |
| frozen ports, pins, pin order, outline, clock tree, placement | unchanged, no cell excepted | 6 of 6 items | met |
| LEF abstract | pins and outline unchanged | the same file as release 1.1's views/amux.lef | met |
| equivalence with the patched RTL's netlist, rtl check with the patched RTL | pass | pass (6 of 6 and 6 of 6) | met |
| bench, 12 runs on the patched copy | all pass | 18 of 18 sign-off items, 24 of 24 on both netlists | met |
| mutants | as release 1.1 | 90% of 30, 95% of 20 in control, and 4 of 4 in the new logic (`make length-field-mutants`) | met |
| setup and hold, every mode and corner | not negative | +1.366 ns and +0.073 ns, as release 1.1 | met |
| slew, capacitance and fanout | Liberty's and the constraints' | clean, 19 of 19 items | met |
| insertion and skew at ss | as release 1.1 | clk_core 3.482 ns, skew 0.536 ns (3.481 and 0.534 in release 1.1); the other domains unchanged | met |
| SRAM clock offsets, SRAM reads, hold buffers, scan shift, four-state runs on the patched RTL and the final netlist | as release 1.1 | pass: 18 of 18 pins within 0.1 ns, worst read +4.445 ns, 0.09%, 10 chains, seeds 1 to 3 on the patched RTL and on the final netlist | met |
| DRC, LVS, antenna, routing, IR drop | clean, 3% | clean, 1.13% | met |
| power (workload at tt) | reported | 164.4 mW | noted |
| the dead chains (workload at tt) | reported | 25 cells, 0.092 uW dynamic and 0.153 nW leakage (`make length-field-dead-power`) | noted |

The 100 MHz grade has its own sign-off (signoff/amux_core100.toml, with the locked
signoff/amux_core100.limits.toml) and its own layout. Figures come from run release-2.0a (the
build of a clean clone of commit 7d4c760), timed at every corner of both modes with extracted
parasitics, 5% OCV and the grade's uncertainty; latencies are at ss_100C_1v60.

| target | limit | measured | run | state |
|---|---|---|---|---|
| clk_core period | 10.0 ns, setup uncertainty 0.30 ns | 10.0 ns in func; the other clocks, scan shift and port budgets as release 1.1 | release-2.0a | met |
| setup, every mode and corner | slack not negative | +1.051 ns (release 1.1: +1.366 at 12 ns) | release-2.0a | met |
| hold, every mode and corner | slack not negative | +0.079 ns | release-2.0a | met |
| slew, capacitance and fanout | Liberty's and the constraints' | clean, 19 of 19 items | release-2.0a | met |
| bench at 10 ns (12 runs, locked bench with the length field's bench patch) | all pass | 18 of 18 sign-off items, 24 of 24 on both netlists | release-2.0a | met |
| ingress and egress cells | at most 26 clk_cell cycles per cell | 26 and 26 | release-2.0a | met |
| coverage and mutants of the grade's RTL | 90%; 85% of 30 and 70% of 20 in control | pass (3 of 3 and 2 of 2 items) | release-2.0a | met |
| equivalence, rtl, structure, crossings | pass | pass | release-2.0a | met |
| insertion delay at ss | 3.5 ns clk_core, 3.0 ns others, within 0.15 ns | 3.514 (clk_core), 2.999 (clk_cell), 3.092 (clk_pkt), 3.039 (clk_ring) | release-2.0a | met |
| skew within a domain, every corner | 0.6 ns | 0.539 ns clk_core at ss; 0.372 ns or less elsewhere | release-2.0a | met |
| SRAM clock offsets at ss | -0.5 ns, each within 0.15 ns | 18 of 18 within 0.1 ns (-0.048 to +0.099 from plan) | release-2.0a | met |
| SRAM reads | at most 2 cells and 100 um; slack | every read 1 cell and about 20 um, worst slack +3.471 ns (about 3.5 planned) | release-2.0a | met |
| clock-net slew (set_max_transition -clock_path in both modes) | 0.45 ns | worst 0.405 ns at ss (macro_clock_tap_16/A); release 1.1's worst trunk net was 0.448 ns | release-2.0a | met |
| register clock pins at tt (sign-off's clock check) | 150 ps | 139.6 ps (release 1.1: 141.9 ps) | release-2.0a | met |
| hold buffers | under 8% of standard-cell area | 0.13% | release-2.0a | met |
| static IR drop | 3% per rail | pass (2 of 2 items) | release-2.0a | met |
| DRC (kit deck), LVS, antenna, routing | clean | clean | release-2.0a | met |
| drop-in abstract | release 1.1's outline and pins | 142 signal pins and the outline equal to views/amux.lef (`make check-core100-pins`) | release-2.0a | met |
| hand-off views | committed views equal the rebuilt ones | 3 of 3 (views/core100) | release-2.0a | met |
| scan shift, four-state runs on the grade's RTL and final netlist | pass | pass (10 chains; seeds 1 to 3) | release-2.0a | met |
| power (workload at tt) | reported | 186.6 mW, of it 41.4 mW clock network and 103.9 mW in the nine SRAMs (release 1.1: 164.4, 34.9 and 95.6 mW) | release-2.0a, power-1.1 | noted |
| utilization | 45% at the start | 52.1% of the core, macros included | release-2.0a | noted |

The specification's first estimate of 38,000 cells was corrected to a planned size of about
42,000 at the smallest accepted BUNDLES (specification, "Sizing parameter"). The bundle state, the
closed-packet queues and the page links are flops, and the two packet FIFOs hold 32 words each in
flops. runs/sizing.rst gives the figures by unit.

Flat timing across a hierarchy does not apply: the block is one flat level with no hardened
partition, and sign-off times it flat.

## What is closed and what is open

Closed:
- The specification, the interface description and the design review table (doc/), both Murphi
  models (`make model`, run outside CI) and doc/models.rst.
- The whole RTL at full size, frozen with the outline (doc/specification.rst, "RTL freeze": die
  5,856.72 x 1,172.32 um, core 5,845.68 x 1,161.44 um), and the self-checking testbench with its
  reference model. All twelve runs pass on the RTL and on both netlists, and `make seed-sweep`
  passed 240 of 240 runs (runs/rtl_bench.rst, runs/seed_sweep.rst).
- The flow from synthesis to GDS: scan insertion and stitching, placement with the reset trees
  and the SRAM read capture cells beside their pins, the designed clock structure with cloned
  gates and spans ended by load, buffers at the SRAM inputs, global and detailed routing, repair
  on extracted wires with a second clock trim, fill, and the final DEF, netlists, LEF abstract,
  per-corner SPEF and Liberty views, and the GDS streamed by KLayout.
- `SIGNOFF PASS` of release 1.1 (run release-1.1d), with and without `--release`.
- Insertion delay and skew of every domain at every corner (`make check-clock-tree`), and the
  sign-off's clock checks, in release-1.1d.
- The SRAM reads: every read is pin, enable mux and register, about 20 um, with 4.4 ns or more
  of setup slack (runs/sram_reads.rst, `make check-sram-reads`).
- The reset distribution as designed buffer trees, with recovery slack no longer set by repair
  (runs/reset_tree.rst).
- Mutants answered with better tests. Survivors 11, 17 and 25 are equivalent by reasoning
  (runs/mutants.rst).
- Equivalence of the placed netlist with the equivalence checker (runs/equivalence.rst, `make equiv-bad`), and
  the sign-off's equivalence of the final netlist with the cloned gates.
- Hand-off: `make handoff`, the committed views equal to the rebuilt ones.
- Release 1.2.1's change (runs/length_field.rst): the patches, the review (doc/design_review.rst,
  "Control word length field review"), the ECO stage on release 1.1's final layout with no cell
  moved or taken out and the dead chains left in place, and its sign-off (`SIGNOFF PASS amux_length_field: 31 passed`, and 32 passed with `--release`, in run release-1.2.1a). The
  hand-off views of release 1.2.1 come from its layout (`make length-field`). Its LEF abstract is
  release 1.1's byte for byte, and its timing models are committed in views/length_field/.
- Release 2.0, the 100 MHz grade (runs/core100.rst): the analysis of release 1.2.1's layout and
  of the unchanged RTL at 10 ns before any RTL change, the grade's RTL patch where wire could not
  be closed by repair, its constraints with every figure that follows the core period derived
  from it and a 0.45 ns limit on every clock net, its layout with release 1.1's pins, and its
  sign-off (`SIGNOFF PASS amux_core100: 30 passed` in run release-2.0a). The review findings 11
  to 15 each have a row in doc/design_review.rst. The views are in views/core100/, and the
  integration notes give what differs between the grades and the timer settings.
- The landing test: `bash .ci/run` on a clean clone with an empty HOME (see below for the commit
  it last passed on).

Open:
- Release 2.1's release run (release-2.1a) has not ended, so release 2.1 is not signed off, and
  the bank gates of runs/power.rst other than the free-list links and closed-queue descriptors
  are not in it (grade/core100_lp/bank_gates.patch, runs/release-2.1.rst).
- `make signoff` as a whole (release 1.1, release 1.2.1 and the grade in one run on a clean
  checkout) was not run for release 2.0. The grade's part ran as `make signoff-core100` on a clean
  clone (run release-2.0a). The shared flow scripts changed for the grade, and release 1.1's and
  1.2.1's final DEFs were rebuilt with them and came out equal by checksum (7db55303...c7494 and
  34e939d0...0404), so their sign-offs of runs release-1.1d and release-1.2.1a stand on the
  same layouts. With the changed scripts, `make checks`, `check-power-sources` and `checks-bad`
  on release 1.1's working build and `make checks` and `check-power-sources` on release 1.2.1's
  passed; the sign-off command and the four-state runs were not run again for them.
- The grade's register clock pins reach 139.6 ps at tt against the sign-off's 150 ps, so
  the trees have about 10 ps of margin there, close to release 1.1's 8 ps. The gate clones and
  leaves were built to release 1.1's plan and were not made smaller for the grade.
- The flow's extraction gave some nets of the grade about 25% less capacitance than the
  sign-off's (0.05 against 0.065 pF on a 370 um net at the east edge). The cause is the router's
  extractor, which reads a wire beside or over a wire of another layer too light
  (runs/extraction.rst). Release 2.0 keeps its slew ECO at three quarters of a limit; release 2.1
  extracts as sign-off does and sizes only drivers over a limit. The repair stages of both still
  work on the router's extraction.
- The grade draws 186.6 mW on the workload at tt, 13.5% more than release 1.1: 6.5 mW more in the
  clock network, 7.4 mW in the registers and 8.3 mW in the SRAMs, which switch 1.2 times as
  often, while the combinational power stays at 5.1 mW.
- The grade's RTL keeps release 1.1's reset value of TICK_DIV (83), which gives a 0.84 us tick at
  100 MHz. The chip's software must write the grade's settings from the integration notes.
- Release 1.2 (aabc007) stays `SIGNOFF OPEN` on nets_rerouted (126 against 118); release 1.2.1
  replaces it.
- Release 1.2.1 leaves 25 buffers and inverters of the old template-store path in the layout
  without a load, driven as before from template store dout0[16:21] (0.092 uW dynamic and 0.153 nW leakage at tt).
- Sign-off's draw of mutants put none into the change's new lines, in neither run release-1.2a
  nor run release-1.2.1a. The four mutants of `make length-field-mutants` cover them on the RTL
  with one run of the bench.
- The clock budget review of the cloned structure (doc/design_review.rst, "Clock budget review")
  left four findings open: trunk nets up to 0.43 ns of slew where their routes detour (under the
  0.5 ns limit, over the plan's 0.40 ns), no clock-path slew limit for the project's clock slew
  check to judge (release 2.0 sets 0.45 ns for the grade), feed wires outside the span rule,
  and clk_core's mean following its latest branch with no root cell in reserve.
- Every floorplan change moved the worst setup path between attempts (runs/clock_structure_3.rst).
  The configuration bus is held in the center band for that reason.
- The repair stages warn of crosstalk on up to 13 reset trunk and port nets, which no limit asks
  for and which the trees' dont_touch keeps from being buffered.
- Reset and clock nets are dont_touch, so a routing detour on them is never repaired. Release 1.1
  holds their trunk and tap nets to met3 and met4; the worst trunk net came to 0.448 ns of slew
  at ss on the flow's extraction (0.5 allowed), clk_core_trunk_net_31 over 1,167 um for a
  900 um span. The reset spans end by length alone, with no load rule.
- The project's own clock-pin slew reading at typical (0.150 ns on release 1.1) is about 8% above
  the sign-off's (141.9 ps); the margin to 150 ps is 8 ps.
- Mutant 102 survives; the equivalence checker takes an RTL X as either value and does not pair
  registers one to one (runs/equivalence.rst).
- The top-level bench runs at BUNDLES 16 only; the unit benches run at 16, 32 and 48.
- The stricter reading of SRAM input wires (`make check-sram-antenna`) is outside `make checks`.

The landing test (`bash .ci/run` on a clean clone with an empty HOME and CI=true) passed all eight steps, the design and bench of the 100 MHz grade's copy at 10 ns among them, at commit 0159fdb in 584 s. The later commits change only the README.

## Using the repository

Tools needed: the machine's `signoff` command (the project's sign-off), Verilator, OpenROAD and the
flow tools listed in tools/README.rst, with the sky130A PDK in `$PDK_ROOT` and OpenROAD-flow-scripts'
sky130hd platform in `$FLOW_HOME`. Every tool-specific command line lives in tools/.

| command | what it does |
|---|---|
| `make ci` | the landing test (`.ci/run` calls it): sign-off checks lock, design, bench, coverage and mutants, the design, bench and coverage of release 1.2.1's patched copy, the design and bench of the 100 MHz grade's copy at 10 ns, the flow through placement, the floorplan check and its bad case, equivalence, and `signoff run --early` on the placed DEF |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow stages to the final DEF and GDS in `build/amux/final`, each redone only when its inputs' content changes |
| `make signoff` | every stage, then the whole sign-off (`signoff run signoff/amux.toml --record`) and the project's checks with their bad inputs, then release 1.2.1's change, its sign-off (`signoff/amux_length_field.toml`), the power of its dead chains and the project's checks on its layout, then the 100 MHz grade (`make signoff-core100`) |
| `make checks`, `make xcheck`, `make xcheck-final` | the project's own checks of the targets that the sign-off command does not measure: insertion and skew, the skew schedule, hold buffers, clock slew, utilization, the SRAM reads, the scan shift through every chain, and the four-state reset simulation on the RTL and on the final netlist |
| `make core100`, `make signoff-core100` | release 2.0, the 100 MHz grade: its patched copy with the design file at 10 ns, its layout in `build/amux_core100` and hand-off in `build/amux_core100/handoff`, then its sign-off (`signoff/amux_core100.toml --record`) and the project's checks on its layout; `make signoff` runs it after release 1.2.1 |
| `make core100-analysis-routed`, `make core100-analysis-stage C100_STAGE=place` | the grade's analysis: the failing endpoints at 10 ns of release 1.2.1's layout, or of a stage of the grade's build, grouped by cause |
| `make core100-views`, `make core100-docs DOC_RUN=NAME`, `make core100-picture`, `make check-core100-pins` | the grade's committed views in views/core100/, its skew schedule and integration tables, its routed picture, and the comparison of its abstract with views/amux.lef |
| `make model` | the Murphi models (needs Debian's rumur) |
| `make length-field`, `make length-field-views` | release 1.2.1: the patched copy, its reference netlist, the ECO stages on release 1.1's final layout and the hand-off files in `build/length_field/handoff`, and the committed timing models in views/length_field/ |
| `make length-field-unit`, `make length-field-mutants`, `make length-field-dead-power` | the bundle unit bench on the patched copy, the bench's timers run on each mutant of the new logic, and the power of the dead chains from the change's sign-off report |
| `make handoff`, `make update-views` | the hand-off views in `build/amux/handoff` (GDS, LEF abstract, Liberty at ss and ff, netlists, SPEF, both modes' SDC), and the committed copies of the abstract and models in views/ |
| `make integration-doc DOC_RUN=NAME`, `make skew-schedule-doc DOC_RUN=NAME` | the generated tables of doc/integration.rst and doc/skew_schedule.rst, from a run's build and sign-off report |
| `make check-clock-tree CHECK_STAGE=cts` (or `route_global`), `make check-sram-reads CHECK_STAGE=route` (or `eco`) | insertion and skew, or the SRAM reads, of an earlier stage |
| `make seed-sweep SEEDS=20`, `make equiv-bad`, `make check-sram-antenna` | the bench's seed sweep, the equivalence check on a broken netlist, and the stricter reading of SRAM input wires, all outside CI |
| `make picture`, `make picture-final` | the pictures of the placed and the routed layout |

`build/` should be a link to a folder outside the checkout (for example under /var/cache).
