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

**Release 2.1, the 100 MHz grade with its power recovered (built from commit 43773e4, run
release-2.1a), passes the sign-off command but is not closed: two project checks miss on its
layout.** It is the grade with a clock gate on each of the 18 SRAM clock pins, enabled by the port
select, and gates on the bundle multiplexer's 128 free-list links and 32 closed-queue descriptors
(grade/core100_lp/rtl.patch, doc/specification.rst, "SRAM port clock gates"). Its release run is
`make signoff SIGNOFF_JOBS=10` on a clean clone of 43773e4, which signed off releases 1.1, 1.2.1,
2.0 and 2.1 one after another: `SIGNOFF PASS amux: 30 passed`, `SIGNOFF PASS amux_length_field: 31
passed`, `SIGNOFF PASS amux_core100: 30 passed` and `SIGNOFF PASS amux_core100_lp: 30 passed`
(goals 4 of 4, power_mw 134.18 against 145). Releases 1.1's and 2.0's final DEFs equal those of
their release runs by checksum. Every project check of releases 1.1, 1.2.1 and 2.0 passed. On
release 2.1's layout the skew schedule missed one SRAM clock pin (u_pms.g_ram[0] clk0, +0.211 ns
from its plan against 0.15 ns) and the clock slew check one feed pin (macro_clock_driver_4/A,
0.458 ns at ss against 0.45 ns), both on sign-off's extraction of the long SRAM feeds, which the
flow's SRAM clock trim still judges on the router's lighter extraction (runs/release-2.1.rst).
make exited with an error for these and for the dead chains' power step, which ran before the
report it reads existed and passed when run after it (fixed in 46e2272).
The last step, `signoff run signoff/amux_core100_lp.toml --release` on the same build, gave `SIGNOFF PASS amux_core100_lp: 31 passed` (release bars, the record check comparing runs/signoff.csv; not applicable: frozen, levels, faults). make exited 2.
Power on the workload at tt fell from 186.6 mW (release 2.0) to 134.2 mW: the SRAM clock edges
from 49.7 to 2.4 mW and the registers from 36.2 to 30.5 mW (runs/power.rst). The power analysis of
release 2.0 is in runs/power.rst, the extraction study in runs/extraction.rst, and the builds in
runs/release-2.1.rst.

![Routed layout of release 2.1](doc/img/core100_lp_routed.png)

The third picture is the routed layout of release 2.1 (`make core100-lp-picture` on build lp-b3,
whose final DEF equals run release-2.1a's).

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

Rows whose state reads "estimate" rest on the SRAM macro's timing view, which is typical only
(TT, 1.8 V, 25 C). The flow and sign-off read it at every corner with the constraints' derate of
10% on the macro cells (late 1.10, early 0.90), so those figures are estimates.

| target | limit | measured | run | state |
|---|---|---|---|---|
| bench, 12 runs on the RTL | all pass | 18 of 18 sign-off items, and 24 of 24 on the synthesized and final netlists; 240 of 240 in a 20-seed sweep | release-1.1d, sweep2 | met |
| ingress and egress cells | at most 26 clk_cell cycles per cell | 26 and 26 | release-1.1d | met |
| line and branch coverage | 90% | 98.9% and 97.9% | release-1.1d | met |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 19 of 20 (95%) | release-1.1d | met |
| cells after synthesis | about 42,000 planned (first estimate 38,000, corrected in the specification's sizing section) | 42,004 at BUNDLES 16 | release-1.1d | planned size corrected |
| setup, every mode and corner | slack not negative | +1.366 ns | release-1.1d | met, estimate |
| hold, every mode and corner | slack not negative | +0.073 ns | release-1.1d | met, estimate |
| slew, capacitance and fanout | Liberty's and the constraints' | clean, 19 of 19 items | release-1.1d | met |
| insertion delay at ss | 3.5 ns clk_core, 3.0 ns others, within 0.15 ns | 3.481 (clk_core), 3.080 (clk_cell), 3.055 (clk_pkt), 3.041 (clk_ring) | release-1.1d | met |
| skew within a domain, every corner | 0.6 ns | 0.534 ns clk_core at ss; 0.358 ns or less elsewhere | release-1.1d | met |
| SRAM clock offsets at ss | -0.5 ns, each within 0.15 ns | 18 of 18 within 0.1 ns (-0.064 to +0.097) | release-1.1d | met, estimate |
| SRAM reads | at most 2 cells and 100 um from dout pin to register | 18 ports, 12 read: every read 1 cell and about 20 um, worst slack +4.445 ns | release-1.1d | met, estimate |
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
| setup and hold, every mode and corner | not negative | +1.366 ns and +0.073 ns, as release 1.1 | met, estimate |
| slew, capacitance and fanout | Liberty's and the constraints' | clean, 19 of 19 items | met |
| insertion and skew at ss | as release 1.1 | clk_core 3.482 ns, skew 0.536 ns (3.481 and 0.534 in release 1.1); the other domains unchanged | met |
| SRAM clock offsets, SRAM reads, hold buffers, scan shift, four-state runs on the patched RTL and the final netlist | as release 1.1 | pass: 18 of 18 pins within 0.1 ns, worst read +4.445 ns, 0.09%, 10 chains, seeds 1 to 3 on the patched RTL and on the final netlist | met, estimate |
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
| setup, every mode and corner | slack not negative | +1.051 ns (release 1.1: +1.366 at 12 ns) | release-2.0a | met, estimate |
| hold, every mode and corner | slack not negative | +0.079 ns | release-2.0a | met, estimate |
| slew, capacitance and fanout | Liberty's and the constraints' | clean, 19 of 19 items | release-2.0a | met |
| bench at 10 ns (12 runs, locked bench with the length field's bench patch) | all pass | 18 of 18 sign-off items, 24 of 24 on both netlists | release-2.0a | met |
| ingress and egress cells | at most 26 clk_cell cycles per cell | 26 and 26 | release-2.0a | met |
| coverage and mutants of the grade's RTL | 90%; 85% of 30 and 70% of 20 in control | pass (3 of 3 and 2 of 2 items) | release-2.0a | met |
| equivalence, rtl, structure, crossings | pass | pass | release-2.0a | met |
| insertion delay at ss | 3.5 ns clk_core, 3.0 ns others, within 0.15 ns | 3.514 (clk_core), 2.999 (clk_cell), 3.092 (clk_pkt), 3.039 (clk_ring) | release-2.0a | met |
| skew within a domain, every corner | 0.6 ns | 0.539 ns clk_core at ss; 0.372 ns or less elsewhere | release-2.0a | met |
| SRAM clock offsets at ss | -0.5 ns, each within 0.15 ns | 18 of 18 within 0.1 ns (-0.048 to +0.099 from plan) | release-2.0a | met, estimate |
| SRAM reads | at most 2 cells and 100 um; slack | every read 1 cell and about 20 um, worst slack +3.471 ns (about 3.5 planned) | release-2.0a | met, estimate |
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

Release 2.1 has its own sign-off (signoff/amux_core100_lp.toml, with the locked
signoff/amux_core100_lp.limits.toml) and its own layout in build/amux_core100_lp. Figures come
from run release-2.1a (`make signoff` on a clean clone of commit 43773e4), at every corner of both
modes with extracted parasitics, 5% OCV and the grade's uncertainty; latencies are at
ss_100C_1v60. The project checks read the final SPEF files, which release 2.1 extracts as
sign-off does.

| target | limit | measured | run | state |
|---|---|---|---|---|
| power on the workload at tt (the goal of release 2.1) | at most 145 mW | 134.18 mW: SRAMs 56.58 (54.0 fixed, 2.41 edges), clock network 41.44, registers 30.49, combinational 5.67 (release 2.0: 186.6, 103.9, 41.4, 36.2, 5.1) | release-2.1a | met |
| setup and hold, every mode and corner | not negative | +0.210 ns and +0.072 ns | release-2.1a | met, estimate |
| slew, capacitance and fanout | Liberty's and the constraints' | clean, 19 of 19 items | release-2.1a | met |
| bench at 10 ns, coverage, mutants, gate-level runs | as release 2.0 | 18 of 18, 3 of 3, 2 of 2, 24 of 24 | release-2.1a | met |
| equivalence, rtl, structure, crossings, DRC, LVS, antenna, routing, IR drop | pass, clean, 3% | pass | release-2.1a | met |
| insertion delay at ss | 3.5 ns clk_core, 3.0 ns others, within 0.15 ns | 3.440 (clk_core), 2.971 (clk_cell), 3.092 (clk_pkt), 2.986 (clk_ring) | release-2.1a | met |
| skew within a domain, every corner | 0.6 ns | 0.520 ns clk_core at ss; 0.344 ns or less elsewhere | release-2.1a | met |
| SRAM clock offsets at ss | -0.5 ns, each within 0.15 ns | 17 of 18 within 0.15 ns; u_pms.g_ram[0] clk0 at +0.211 ns | release-2.1a | missed, estimate |
| port clock gates | every SRAM clock pin behind its gate, enables met | 18 of 18; worst enable setup +0.773 ns at ss, hold +0.353 ns at ff | release-2.1a | met, estimate |
| clock-net slew (set_max_transition -clock_path) | 0.45 ns | 0.458 ns at ss on macro_clock_driver_4/A, every other pin under | release-2.1a | missed |
| register clock pins at tt (sign-off's clock check) | 150 ps | 140.1 ps | release-2.1a | met |
| SRAM reads | at most 2 cells and 100 um | every read 1 cell and about 20 um, worst slack +3.576 ns | release-2.1a | met, estimate |
| hold buffers | under 8% of standard-cell area | 0.21% | release-2.1a | met |
| drop-in abstract | release 1.1's outline and pins | 142 signal pins and the outline equal to views/amux.lef | release-2.1a | met |
| hand-off views | committed views equal the rebuilt ones | 3 of 3 (views/core100_lp) | release-2.1a | met |
| scan shift, four-state runs, gated SRAM unit bench | pass | pass (10 chains; seeds 1 to 3; the bench's bad case fails as it must) | release-2.1a | met |
| utilization | 45% at the start | 52.4% of the core, macros included | release-2.1a | noted |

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
- The power recovery of release 2.1: the power analysis of release 2.0 by group, port duty and
  bank before any RTL change (runs/power.rst), the extraction study and its setting
  (runs/extraction.rst), the SRAM port gates and two bank gates, the gated wrapper's unit bench
  in CI, and power_mw 134.18 against the goal of 145 at sign-off (run release-2.1a). Findings 16
  and 17 each have a row in doc/design_review.rst.
- `make signoff` as a whole on a clean checkout: releases 1.1, 1.2.1 and 2.0 signed off again with
  every project check passing (run release-2.1a), and their final DEFs equal to their release
  runs' where make checks them (1.1 and 2.0).
- The landing test: `bash .ci/run` on a clean clone with an empty HOME (see below for the commit
  it last passed on).

Open:
- Release 2.1 misses two project checks on its layout, both on the SRAM clock feeds read with
  sign-off's extraction: u_pms.g_ram[0] clk0 at +0.211 ns from its plan (0.15 ns allowed) and the
  feed pin macro_clock_driver_4/A at 0.458 ns of slew at ss (0.45 ns allowed). The SRAM clock trim
  of the routed repair and the feed drivers must be judged on sign-off's extraction under
  `EXTRACTION_SETUP=correlated`; that change, a new build and a new release run are not done.
- The register bank gates of runs/power.rst other than the free-list links and the closed-queue
  descriptors (the free-page map, the bundle fields and the builder's sequence numbers, about
  8 mW more) are not in release 2.1: with them the layout missed setup (builds lp-b1 and lp-b2,
  runs/release-2.1.rst, grade/core100_lp/bank_gates.patch).
- The CU timer scan still reads the partial-cell store on every free cycle (0.93 mW of edge power
  at most); the choice is stated in runs/power.rst.
- `make signoff` exited with an error in run release-2.1a: release 2.1's two misses, and the dead
  chains' power step of release 1.2.1, which ran beside the run whose report it reads (it passed
  when run after it; the order is fixed in 46e2272 and was not run again in a whole `make signoff`).
- The grade's register clock pins reach 139.6 ps at tt (release 2.1: 140.1 ps) against the
  sign-off's 150 ps, so the trees have about 10 ps of margin there, close to release 1.1's 8 ps. The gate clones and
  leaves were built to release 1.1's plan and were not made smaller for the grade.
- The flow's extraction gave some nets of the grade about 25% less capacitance than the
  sign-off's (0.05 against 0.065 pF on a 370 um net at the east edge). The cause is the router's
  extractor, which reads a wire beside or over a wire of another layer too light
  (runs/extraction.rst). Release 2.0 keeps its slew ECO at three quarters of a limit; release 2.1
  extracts as sign-off does and sizes only drivers over a limit. The repair stages of both still
  work on the router's extraction.
- Release 2.0 draws 186.6 mW on the workload at tt, 13.5% more than release 1.1: 6.5 mW more in
  the clock network, 7.4 mW in the registers and 8.3 mW in the SRAMs, which switch 1.2 times as
  often, while the combinational power stays at 5.1 mW. Release 2.1 draws 134.2 mW.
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

The landing test (`bash .ci/run` on a clean clone with an empty HOME and CI=true) passed all 11 steps, among them the design and bench of release 2.1's copy at 10 ns and the gated SRAM unit bench with its bad case, at commit 816735d in 669 s. The later commits move one step of `make signoff`, add a table option to scripts/power_groups.py, and change documents and generated tables; none of them is in the landing test.

## Using the repository

Tools needed: the machine's `signoff` command (the project's sign-off), Verilator, OpenROAD and the
flow tools listed in tools/README.rst, with the sky130A PDK in `$PDK_ROOT` and OpenROAD-flow-scripts'
sky130hd platform in `$FLOW_HOME`. Every tool-specific command line lives in tools/.

| command | what it does |
|---|---|
| `make ci` | the landing test (`.ci/run` calls it): sign-off checks lock, design, bench, coverage and mutants, the design, bench and coverage of release 1.2.1's patched copy, the design and bench of the 100 MHz grade's copy at 10 ns, the flow through placement, the floorplan check and its bad case, equivalence, and `signoff run --early` on the placed DEF |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow stages to the final DEF and GDS in `build/amux/final`, each redone only when its inputs' content changes |
| `make signoff` | the layouts of releases 1.1, 2.0 and 2.1 side by side, the checks of 1.1's and 2.0's final DEFs against their release runs, then the sign-offs of releases 1.1, 1.2.1, 2.0 and 2.1 one at a time (each `--record`), each with the project's checks on its layout beside it, and release 2.1's `--release` run |
| `make checks`, `make xcheck`, `make xcheck-final` | the project's own checks of the targets that the sign-off command does not measure: insertion and skew, the skew schedule, hold buffers, clock slew, utilization, the SRAM reads, the scan shift through every chain, and the four-state reset simulation on the RTL and on the final netlist |
| `make core100`, `make signoff-core100` | release 2.0, the 100 MHz grade: its patched copy with the design file at 10 ns, its layout in `build/amux_core100` and hand-off in `build/amux_core100/handoff`, then its sign-off (`signoff/amux_core100.toml --record`) and the project's checks on its layout; `make signoff` runs it after release 1.2.1 |
| `make core100-analysis-routed`, `make core100-analysis-stage C100_STAGE=place` | the grade's analysis: the failing endpoints at 10 ns of release 1.2.1's layout, or of a stage of the grade's build, grouped by cause |
| `make core100-views`, `make core100-docs DOC_RUN=NAME`, `make core100-picture`, `make check-core100-pins` | the grade's committed views in views/core100/, its skew schedule and integration tables, its routed picture, and the comparison of its abstract with views/amux.lef |
| `make core100-lp`, `make signoff-core100-lp`, `make core100-lp-views`, `make core100-lp-docs`, `make core100-lp-picture` | release 2.1: its patched copy, its layout in `build/amux_core100_lp` and hand-off, its sign-off (`signoff/amux_core100_lp.toml --record`) with the project's checks, its committed views in views/core100_lp/, its tables and its picture |
| `make sram-gate-unit`, `make sram-gate-unit-bad` | the gated SRAM wrapper's unit bench, seeds 1 to 3, and its run on a wrapper with a late enable, which must fail |
| `make model` | the Murphi models (needs Debian's rumur) |
| `make length-field`, `make length-field-views` | release 1.2.1: the patched copy, its reference netlist, the ECO stages on release 1.1's final layout and the hand-off files in `build/length_field/handoff`, and the committed timing models in views/length_field/ |
| `make length-field-unit`, `make length-field-mutants`, `make length-field-dead-power` | the bundle unit bench on the patched copy, the bench's timers run on each mutant of the new logic, and the power of the dead chains from the change's sign-off report |
| `make handoff`, `make update-views` | the hand-off views in `build/amux/handoff` (GDS, LEF abstract, Liberty at ss and ff, netlists, SPEF, both modes' SDC), and the committed copies of the abstract and models in views/ |
| `make integration-doc DOC_RUN=NAME`, `make skew-schedule-doc DOC_RUN=NAME` | the generated tables of doc/integration.rst and doc/skew_schedule.rst, from a run's build and sign-off report |
| `make check-clock-tree CHECK_STAGE=cts` (or `route_global`), `make check-sram-reads CHECK_STAGE=route` (or `eco`) | insertion and skew, or the SRAM reads, of an earlier stage |
| `make seed-sweep SEEDS=20`, `make equiv-bad`, `make check-sram-antenna` | the bench's seed sweep, the equivalence check on a broken netlist, and the stricter reading of SRAM input wires, all outside CI |
| `make picture`, `make picture-final` | the pictures of the placed and the routed layout |

`build/` should be a link to a folder outside the checkout (for example under /var/cache).
