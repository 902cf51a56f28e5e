# Diopside-AMUX

Diopside-AMUX is the Iub AAL2-to-IP multiplexer block of a cell-site backhaul pseudowire chip. It
takes AAL2 minicells out of ATM cells from the ATM-layer neighbor, gathers them into UDP bundles
for the Ethernet MAC, and turns the bundles that come back into cells again. It is one flat level,
`amux`, in sky130hd: four asynchronous clocks (clk_core at 83.33 MHz, or 100 MHz in the grade of
release 2.0), nine 512x32 SRAM macros and about 42,000 standard cells after synthesis, placed in a
5:1 strip between its two neighbors.

![Routed layout of amux](doc/img/routed.png)

The picture is the routed layout of release 1.2.1 of the mended RTL (run mends-d, `make length-field-picture`).
The north row holds the page pool and the template store, the south row the partial-minicell and
partial-cell stores. The clk_core root is east of the south row, and the MAC pins and clk_pkt sit
over P0 and P1 on the north edge.

![Routed layout of the 100 MHz grade](doc/img/core100_routed.png)

The second picture is the routed layout of release 2.0, the 100 MHz grade, of the mended RTL (run
mends-d, `make core100-picture`), with the same macros and pins.

## Releases

Three RTL mends are in rtl/ from commits a0d9b08 and e604025 (runs/rtl_mends.rst): a ring-local
frame (0xF000 to 0xFFFF) is never refused busy and leaves the answer of a core frame ahead of it
alone, a CU_TIMEOUT write no longer moves the deadline of a running CU timer, and the cell egress
holds one cell per 26 clk_cell cycles with 4-byte minicells over 64 connections. All four
releases carry them in their layouts of run mends-d, built from commit 1ab3e45; the table gives
each release's sign-off of that layout. The routing trials of release 1.2.1's ECO on run mends-c's
layout of release 1.1 (tools/trials/length_field_route.patch) stay in the tree outside the build
and CI; they run at commit 541381d, whose flow builds that layout.

| release | what it is | mends | layout of the mended RTL | sign-off (run mends-d) |
|---|---|---|---|---|
| 1.1 | the 83.33 MHz block | carried | final DEF 360cb1cf...89ac, with the packet builder's header registers held together | `SIGNOFF PASS amux: 30 passed`, every project check passing |
| 1.2.1 | release 1.1 with the control word's length field, as an ECO on release 1.1's final layout | carried | 16 cells added, none moved, 52 nets rerouted (goals: at most 38 and 118) | `SIGNOFF PASS amux_length_field: 31 passed`, every project check passing |
| 2.0 | the 100 MHz grade | carried | final DEF fa2db3f9...4b4f, long nets of late paths on met3 and met4 | `SIGNOFF PASS amux_core100: 30 passed`, every project check passing |
| 2.1 | the 100 MHz grade with its power recovered | carried | final DEF 10d8e553...d882, long nets of late paths routed again on met3 and met4, one clock gate copied | `SIGNOFF PASS amux_core100_lp: 30 passed`; two project checks missed (clk_pkt insertion, three SRAM clock offsets) |

All four layouts take every pin from release 1.1's abstract of run release-1.1d
(views/amux_pins.lef). Each sign-off of run mends-d ran alone on this checkout's build, with the
project checks that `make signoff` runs beside it; no whole `make signoff` on a clean clone and no
`--release` run were made for the mended RTL.

**Release 1.1** is the block at 83.33 MHz. Its layout of the mended RTL has the same pins and
clock structure as before, holds the packet builder's UDP length, control word and base_pipe
registers together in the north lane for release 1.2.1's ECO, moves one cell by a site in its
final stage where the sign-off's routing check flagged its pin access, and ends in a slew ECO on
sign-off's extraction, as release 2.1 does.

![Routed layout of release 1.1 with the mends](doc/img/amux_routed.png)

The picture is release 1.1's layout of the mended RTL (run mends-d, `make picture-final`).

**Release 1.2.1** puts the pseudowire length field into control word bits [21:16]
("Diopside-AMUX interface", "Bundle packets"). It is a functional ECO on release 1.1's final
layout: the RTL, model and bench changes are patches in eco/length_field/ that make applies to a
copy, and a stage keeps release 1.1's six multiplexers in front of control_high[5:0], joins the
two pins of each one's load product to the new gates, places them in fill with no cell moved or
taken out, and routes only the touched nets (runs/length_field.rst). On release 1.1's layout of
run mends-d it adds 14 gates and 2 buffers, leaves 20 buffers and inverters of the old
template-store path without a load, and reroutes 52 nets.

**Release 2.0** is a drop-in for the 83.33 MHz block with clk_core at 10.0 ns: the same outline,
pins, port budgets and neighbors' clocks, and release 1.2.1's function. Its RTL is release
1.2.1's patched copy with one more patch (grade/core100/rtl.patch): a register stage each way on
the configuration bus and a register slice between the extractor and the bundle multiplexer. A
ring access therefore takes two core cycles longer, and a minicell one more on its way to its
packet (runs/core100.rst). Nets of 300 um or more on paths within 0.3 ns of failing at placement
keep to met3 and met4 (flow/route.tcl).

**Release 2.1** is release 2.0 with a clock gate on each of the 18 SRAM clock pins, enabled by
the port select, and gates on the bundle multiplexer's 128 free-list links and 32 closed-queue
descriptors (grade/core100_lp/rtl.patch, doc/specification.rst, "SRAM port clock gates"). Its
power goal is at most 145 mW on the workload at tt. Nets of 300 um or more on paths within
0.1 ns of failing on the routed wires are routed again on met3 and met4 before the routed repair
(flow/eco.tcl), and its slew ECO copies a clock gate whose register clock pins exceed 145 ps at
tt (flow/slew_eco.tcl).

**Release 1.2 (commit aabc007) is not signed off.** It made the length field change by taking the
31 gates in front of control_high out, and its release run ended `SIGNOFF OPEN amux_length_field`
on nets_rerouted (126 against 118). Release 1.2.1 replaces it. Release 1.0 (commit 3baa7ec) ended
`SIGNOFF OPEN` on electrical, and release 1.1 replaced it (runs/release-1.1.rst).

![Routed layout of release 2.1](doc/img/core100_lp_routed.png)

The third picture is release 2.1's layout of the mended RTL (run mends-d, `make core100-lp-picture`).

## Targets and results

Figures of release 1.1 come from run mends-d (the sign-off command and the project's checks on
this checkout's build of the final layout, DEF 360cb1cf...89ac), except where the run column names
another run.
"Run" names the record in `runs/`. Timing is at every corner of both modes with extracted
parasitics, 5% OCV and the locked uncertainty; latencies are at ss_100C_1v60.

Rows whose state reads "estimate" rest on the SRAM macro's timing view, which is typical only
(TT, 1.8 V, 25 C). The flow and sign-off read it at every corner with the constraints' derate of
10% on the macro cells (late 1.10, early 0.90), so those figures are estimates.

| target | limit | measured | run | state |
|---|---|---|---|---|
| bench, 12 runs on the RTL | all pass | 18 of 18 sign-off items, and 24 of 24 on the synthesized and final netlists | mends-d | met |
| rules bench (ring-local frames, CU_TIMEOUT writes, egress rate, padded cell order) | all pass | 32 of 32 on rtl/ (four runs, seeds 1 to 8), and on the copies of releases 2.0 and 2.1 at 10 ns in CI | mends-d | met |
| ingress and egress cells | at most 26 clk_cell cycles per cell | 26 and 26 on the bench's workload; egress 26.000 with 4-byte minicells over 64 connections (rules bench, seeds 1 to 8) | mends-d | met |
| line and branch coverage | 90% | 98.8% and 97.9% | mends-d | met |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 19 of 20 (95%); of 14 hand mutants of the mended lines 13 caught and 1 equivalent (runs/rtl_mends.rst) | mends-d | met |
| cells after synthesis | about 42,000 planned (first estimate 38,000, corrected in the specification's sizing section) | 41,890 at BUNDLES 16 | mends-d | planned size corrected |
| setup, every mode and corner | slack not negative | +0.179 ns (run mends-c, without the header registers held: +1.267 ns) | mends-d | met, estimate |
| hold, every mode and corner | slack not negative | +0.114 ns | mends-d | met, estimate |
| slew, capacitance and fanout | Liberty's and the constraints' | clean, 19 of 19 items | mends-d | met |
| insertion delay at ss | 3.5 ns clk_core, 3.0 ns others, within 0.15 ns | 3.423 (clk_core), 2.898 (clk_cell), 3.062 (clk_pkt), 2.896 (clk_ring) | mends-d | met |
| skew within a domain, every corner | 0.6 ns | 0.533 ns clk_core at ss; 0.375 ns or less elsewhere | mends-d | met |
| SRAM clock offsets at ss | -0.5 ns, each within 0.15 ns | 18 of 18 within 0.15 ns (-0.032 to +0.135) | mends-d | met, estimate |
| SRAM reads | at most 2 cells and 100 um from dout pin to register | every read 1 cell and about 20 um, worst slack +4.341 ns | mends-d | met, estimate |
| clock structure checks of the sign-off | pass | 28 of 28; worst register clock pin 133.9 ps at tt (150 allowed) | mends-d | met |
| hold buffers | under 8% of standard-cell area | 0.25% | mends-d | met |
| static IR drop | 3% per rail | 1.14% (20.4 mV) | mends-d | met |
| DRC (kit deck) and LVS | clean | clean | mends-d | met |
| antenna | clean | clean | mends-d | met |
| routing | no open, short or rule violation | clean, 5.73 m of wire, after the final stage moved one cell (run mends-d's first sign-off of this layout failed routing) | mends-d | met |
| drop-in abstract | release 1.1's outline and pins (views/amux_pins.lef) | 142 signal pins and the outline equal (`make check-pins`) | mends-d | met |
| hand-off views | committed views equal the rebuilt ones | 3 of 3 | mends-d | met |
| crossings, equivalence, structure, gate-level runs | pass | pass (equivalence with the cloned gates) | mends-d | met |
| scan shift through every chain, four-state reset runs on the RTL and the final netlist | pass | pass (10 chains; seeds 1 to 3 on the RTL and on the final netlist) | mends-d | met |
| power (workload at tt) | reported | 164.9 mW, of it 35.3 mW clock network and 95.6 mW SRAMs | mends-d | noted |
| utilization | 45% at the start | 51.9% of the core, macros included | mends-d | noted |

The change of release 1.2.1 has its own sign-off (signoff/amux_length_field.toml) on the ECO's
final layout, with the same limits. Figures come from run mends-d (the sign-off run and the
project checks on this checkout's build of the ECO on release 1.1's final DEF 360cb1cf...89ac).
Every target of the table above was judged again on that layout; this table gives what moved and
the change's own targets.

| target | limit | measured | state |
|---|---|---|---|
| change made by | an ECO on release 1.1's final layout | 14 gates and 2 buffers added, six multiplexers rewired, no cell taken out, moved or resized; 20 dead buffers and inverters left in place | met |
| cells_moved (the change's goal) | 0 | 0 | met |
| cells_added (the change's goal) | at most 38, twice the 19 gates of the reference netlist's difference | 16 | met |
| nets_rerouted (the change's goal) | at most 118, twice the reference difference's 59 nets | 52 (on run mends-c's layout of release 1.1: 222) | met |
| frozen ports, pins, pin order, outline, clock tree, placement | unchanged, no cell excepted | 6 of 6 items | met |
| LEF abstract | pins and outline unchanged | the same file as release 1.1's abstract (views/amux.lef), with the outline and pins of views/amux_pins.lef | met |
| equivalence with the patched RTL's netlist, rtl check with the patched RTL | pass | pass (6 of 6 and 6 of 6) | met |
| bench, 12 runs on the patched copy | all pass | 18 of 18 sign-off items, 24 of 24 on both netlists | met |
| mutants | as release 1.1 | 90% of 30, 95% of 20 in control, and 4 of 4 in the new logic (`make length-field-mutants`) | met |
| setup and hold, every mode and corner | not negative | +0.175 ns and +0.114 ns (release 1.1: +0.179 and +0.114) | met, estimate |
| slew, capacitance and fanout | Liberty's and the constraints' | clean, 19 of 19 items | met |
| insertion and skew at ss | as release 1.1 | as release 1.1 at sign-off (clk_core 3.423 ns, skew 0.533 ns); the project check reads 3.474 ns and 0.523 ns on the router's extraction | met |
| SRAM clock offsets, SRAM reads, hold buffers, scan shift, four-state runs on the patched RTL and the final netlist | as release 1.1 | pass: 18 of 18 pins within 0.1 ns, worst read +4.346 ns, 0.25%, 10 chains, seeds 1 to 3 on the patched RTL and on the final netlist | met, estimate |
| DRC, LVS, antenna, routing, IR drop | clean, 3% | clean, 1.14% | met |
| power (workload at tt) | reported | 164.9 mW | noted |
| the dead chains (workload at tt) | reported | 20 cells, 0.074 uW dynamic and 0.116 nW leakage, 166.4 um2 (`make length-field-dead-power`) | noted |

The 100 MHz grade has its own sign-off (signoff/amux_core100.toml, with the locked
signoff/amux_core100.limits.toml) and its own layout. Figures come from run mends-d (the sign-off
run and the project checks on this checkout's build of the mended RTL), timed at every corner of
both modes with extracted parasitics, 5% OCV and the grade's uncertainty; latencies are at
ss_100C_1v60.

| target | limit | measured | run | state |
|---|---|---|---|---|
| clk_core period | 10.0 ns, setup uncertainty 0.30 ns | 10.0 ns in func; the other clocks, scan shift and port budgets as release 1.1 | mends-d | met |
| setup, every mode and corner | slack not negative | +0.288 ns (release-2.0a, before the mends: +1.051) | mends-d | met, estimate |
| hold, every mode and corner | slack not negative | +0.073 ns | mends-d | met, estimate |
| slew, capacitance and fanout | Liberty's and the constraints' | clean, 19 of 19 items | mends-d | met |
| bench at 10 ns (12 runs, locked bench with the length field's bench patch) | all pass | 18 of 18 sign-off items, 24 of 24 on both netlists | mends-d | met |
| rules bench on the grade's copy at 10 ns | all pass | 32 of 32 (CI) | mends-d | met |
| ingress and egress cells | at most 26 clk_cell cycles per cell | 26 and 26 | mends-d | met |
| coverage and mutants of the grade's RTL | 90%; 85% of 30 and 70% of 20 in control | 99.0% lines, 98.1% branches; 90% and 95% | mends-d | met |
| equivalence, rtl, structure, crossings | pass | pass | mends-d | met |
| insertion delay at ss | 3.5 ns clk_core, 3.0 ns others, within 0.15 ns | 3.476 (clk_core), 3.029 (clk_cell), 3.104 (clk_pkt), 2.946 (clk_ring) | mends-d | met |
| skew within a domain, every corner | 0.6 ns | 0.522 ns clk_core at ss; 0.345 ns or less elsewhere | mends-d | met |
| SRAM clock offsets at ss | -0.5 ns, each within 0.15 ns | 18 of 18 within 0.1 ns (-0.044 to +0.098 from plan) | mends-d | met, estimate |
| SRAM reads | at most 2 cells and 100 um; slack | every read 1 cell and about 20 um, worst slack +3.455 ns | mends-d | met, estimate |
| clock-net slew (set_max_transition -clock_path in both modes) | 0.45 ns | worst 0.406 ns at ss (macro_clock_tap_17/A) | mends-d | met |
| register clock pins at tt (sign-off's clock check) | 150 ps | 147.9 ps (release-2.0a: 139.6 ps) | mends-d | met |
| hold buffers | under 8% of standard-cell area | 0.20% | mends-d | met |
| static IR drop | 3% per rail | 1.28% (23.1 mV) | mends-d | met |
| DRC (kit deck), LVS, antenna, routing | clean | clean | mends-d | met |
| drop-in abstract | release 1.1's outline and pins | 142 signal pins and the outline equal to views/amux_pins.lef (`make check-core100-pins`) | mends-d | met |
| hand-off views | committed views equal the rebuilt ones | 3 of 3 (views/core100) | mends-d | met |
| scan shift, four-state runs on the grade's RTL and final netlist | pass | pass (10 chains; seeds 1 to 3) | mends-d | met |
| power (workload at tt) | reported | 189.1 mW, of it 42.9 mW clock network and 103.9 mW in the nine SRAMs | mends-d | noted |
| utilization | 45% at the start | 52.3% of the core, macros included | mends-d | noted |

Release 2.1 has its own sign-off (signoff/amux_core100_lp.toml, with the locked
signoff/amux_core100_lp.limits.toml) and its own layout in build/amux_core100_lp. Figures come
from run mends-d (the sign-off run and the project checks on this checkout's build of the mended
RTL), at every corner of both modes with extracted parasitics, 5% OCV and the grade's
uncertainty; latencies are at ss_100C_1v60. The project checks read the final SPEF files, which
release 2.1 extracts as sign-off does.

| target | limit | measured | run | state |
|---|---|---|---|---|
| power on the workload at tt (the goal of release 2.1) | at most 145 mW | 135.43 mW: SRAMs 56.58, clock network 42.60, registers 30.74, combinational 5.51 | mends-d | met |
| setup and hold, every mode and corner | not negative | +0.059 ns and +0.071 ns | mends-d | met, estimate |
| slew, capacitance and fanout | Liberty's and the constraints' | clean, 19 of 19 items | mends-d | met |
| bench at 10 ns, coverage, mutants, gate-level runs | as release 2.0 | 18 of 18; 99.0% lines and 98.0% branches; 90% and 95%; 24 of 24 | mends-d | met |
| rules bench on the grade's copy at 10 ns | all pass | 32 of 32 (CI) | mends-d | met |
| equivalence, rtl, structure, crossings, DRC, LVS, antenna, routing, IR drop | pass, clean, 3% | pass; IR drop 0.91% | mends-d | met |
| insertion delay at ss | 3.5 ns clk_core, 3.0 ns others, within 0.15 ns | 3.479 (clk_core), 2.893 (clk_cell), 3.158 (clk_pkt), 3.014 (clk_ring) | mends-d | missed on clk_pkt by 8 ps |
| skew within a domain, every corner | 0.6 ns | 0.526 ns clk_core at ss; 0.416 ns or less elsewhere | mends-d | met |
| SRAM clock offsets at ss | -0.5 ns, each within 0.15 ns | 15 of 18 within 0.15 ns; u_pool.g_ram[3] clk0 -0.171 and clk1 +0.165, u_tpl.g_ram[0] clk1 +0.245 | mends-d | missed, estimate |
| port clock gates | every SRAM clock pin behind its gate, enables met | 18 of 18; worst enable setup +1.441 ns at ss, hold +0.638 ns at ff | mends-d | met, estimate |
| clock-net slew (set_max_transition -clock_path) | 0.45 ns | 0.442 ns at ss on macro_clock_driver_4/A | mends-d | met |
| register clock pins at tt (sign-off's clock check) | 150 ps | 135.3 ps, after the slew ECO copied one clock gate (159.6 ps before) | mends-d | met |
| SRAM reads | at most 2 cells and 100 um | every read 1 cell and about 20 um, worst slack +3.452 ns | mends-d | met, estimate |
| hold buffers | under 8% of standard-cell area | 0.15% | mends-d | met |
| drop-in abstract | release 1.1's outline and pins | 142 signal pins and the outline equal to views/amux_pins.lef | mends-d | met |
| hand-off views | committed views equal the rebuilt ones | 3 of 3 (views/core100_lp) | mends-d | met |
| scan shift, four-state runs, gated SRAM unit bench | pass | pass (10 chains; seeds 1 to 3; the bench's bad case fails as it must) | mends-d | met |
| utilization | 45% at the start | 52.5% of the core, macros included | mends-d | noted |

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
  reference model. All twelve runs pass on the mended RTL and on both netlists (run mends-d).
- The three RTL mends (runs/rtl_mends.rst): ring-local frames answered by the node and never
  refused busy, CU timers that keep the timeout in force at their start, and full cells that wait
  in the store so that the egress keeps one cell per 26 clk_cell cycles. The rules bench
  (tb/rules_tb.sv) fails on the RTL before them and passes after, on rtl/ and on the grades'
  copies, in CI; the mutants of the mended lines are caught or equivalent.
- The flow from synthesis to GDS: scan insertion and stitching, placement with the reset trees
  and the SRAM read capture cells beside their pins, the designed clock structure with cloned
  gates and spans ended by load, buffers at the SRAM inputs, global and detailed routing, repair
  on extracted wires with a second clock trim, fill, and the final DEF, netlists, LEF abstract,
  per-corner SPEF and Liberty views, and the GDS streamed by KLayout.
- `SIGNOFF PASS` of all four releases on their layouts of the mended RTL (run mends-d), each run
  alone on this checkout's build with the project checks of `make signoff` beside it: release 1.1
  (`amux: 30 passed`), release 1.2.1 (`amux_length_field: 31 passed`, with the change's goals met:
  16 cells added, none moved, 52 nets rerouted), release 2.0 (`amux_core100: 30 passed`) and
  release 2.1 (`amux_core100_lp: 30 passed`, 135.43 mW against 145; two of its project checks
  missed, below). Their hand-off views are committed in views/, views/length_field/,
  views/core100/ and views/core100_lp/.
- Release 1.2.1's change (runs/length_field.rst): the patches, the review (doc/design_review.rst,
  "Control word length field review"), and the ECO stage on release 1.1's final layout with no
  cell moved or taken out.
- Release 2.0, the 100 MHz grade (runs/core100.rst): the analysis at 10 ns, the grade's RTL patch,
  its constraints with every figure that follows the core period derived from it and a 0.45 ns
  limit on every clock net, and its layout with release 1.1's pins. The review findings 11 to 15
  each have a row in doc/design_review.rst.
- The power recovery of release 2.1: the power analysis by group, port duty and bank
  (runs/power.rst), the extraction study and its setting (runs/extraction.rst), the SRAM port
  gates and two bank gates, the gated wrapper's unit bench in CI, and power_mw 135.43 against the
  goal of 145 at sign-off of the mended RTL (run mends-d; 134.18 in run release-2.1a). Findings 16
  and 17 each have a row in doc/design_review.rst.
- The SRAM reads: every read is pin, enable mux and register, about 20 um, with 4.3 ns or more
  of setup slack at 12 ns (runs/sram_reads.rst, `make check-sram-reads`).
- The reset distribution as designed buffer trees (runs/reset_tree.rst), equivalence of the placed
  netlist (runs/equivalence.rst, `make equiv-bad`), and mutants answered with better tests
  (runs/mutants.rst; survivors 11, 17 and 25 are equivalent by reasoning).
- The landing test: `bash .ci/run` on a clean clone with an empty HOME (see below for the commit
  it last passed on).

Open:
- No whole `make signoff` on a clean clone and no `--release` run were made for the mended RTL:
  each sign-off of run mends-d ran alone on this checkout's build, with the project checks of
  `make signoff` beside it.
- Release 2.1's layout of the mended RTL misses two project checks on its clocks, as release
  2.1's earlier layout did: clk_pkt's insertion at ss reads 3.158 ns (3.0 within 0.15), and three
  SRAM clock pins sit off their planned offset by more than 0.15 ns (u_pool.g_ram[3] clk0 -0.171
  and clk1 +0.165, u_tpl.g_ram[0] clk1 +0.245). The clock trims work on the router's extraction,
  which reads some wires lighter than the final SPEF.
- Release 1.1's setup slack fell from +1.267 ns (run mends-c) to +0.179 ns with the header
  registers held, its worst path now in the closed queue.
- Release 1.1's final stage moves one named cell (_33801_) by a site because the sign-off's
  routing check flagged its pin access where the router's check passed; another layout may need
  another name.
- An expired CU timer can wait for the send engine while the packer is busy (up to 809 core cycles
  in the pad_order run). No bench checks the timer window under load.
- The seed sweep (`make seed-sweep`, 240 of 240 runs in sweep2) was not run again on the mended
  RTL.
- The register bank gates of runs/power.rst other than the free-list links and the closed-queue
  descriptors (the free-page map, the bundle fields and the builder's sequence numbers, about
  8 mW more) are not in release 2.1: with them the layout missed setup (runs/release-2.1.rst,
  grade/core100_lp/bank_gates.patch). The CU timer scan still reads the partial-cell store on
  every free cycle (0.93 mW of edge power at most; runs/power.rst).
- Register clock pins reach 133.9 ps at tt in release 1.1, 147.9 ps in release 2.0 and 135.3 ps
  in release 2.1 (after its slew ECO copied one clock gate) against the sign-off's 150 ps. The
  gate clones and leaves were built to release 1.1's plan and not made smaller.
- The repair stages of every release work on the router's extraction, which reads some wires
  about 25% lighter than sign-off (runs/extraction.rst). Releases 1.1 and 2.1 end in a slew ECO
  on sign-off's extraction; release 2.0 keeps its slew ECO at three quarters of a limit.
- The grade's RTL keeps release 1.1's reset value of TICK_DIV (83), which gives a 0.84 us tick at
  100 MHz. The chip's software must write the grade's settings from the integration notes.
- Release 1.2 (aabc007) stays `SIGNOFF OPEN` on nets_rerouted (126 against 118); release 1.2.1
  replaces it. Release 1.2.1 leaves 20 buffers and inverters of the old template-store path
  without a load (0.074 uW dynamic and 0.116 nW leakage at tt).
- Sign-off's draw of mutants may miss the new lines of a change. The four mutants of
  `make length-field-mutants` cover release 1.2.1's on the RTL, and the hand mutants of
  runs/rtl_mends.rst the mended lines (run by hand, not in CI).
- The clock budget review of the cloned structure (doc/design_review.rst, "Clock budget review")
  left four findings open: trunk nets up to 0.43 ns of slew where their routes detour, no
  clock-path slew limit for the project's clock slew check to judge at 83.33 MHz, feed wires
  outside the span rule, and clk_core's mean following its latest branch with no root cell in
  reserve.
- Every floorplan change moved the worst setup path between attempts (runs/clock_structure_3.rst,
  runs/rtl_mends.rst). The configuration bus, in release 1.1 the packet builder's header registers
  and in release 2.1 the bundle multiplexer's input buffer are held in place for that reason.
- The repair stages warn of crosstalk on up to 13 reset trunk and port nets, which no limit asks
  for and which the trees' dont_touch keeps from being buffered. A routing detour of a reset or
  clock tree net is routed again by the routed repair; other than that such nets are not repaired.
- Mutant 102 survives; the equivalence checker takes an RTL X as either value and does not pair
  registers one to one (runs/equivalence.rst).
- The top-level bench runs at BUNDLES 16 only; the unit benches run at 16, 32 and 48.
- The stricter reading of SRAM input wires (`make check-sram-antenna`) is outside `make checks`.
- The RING_STATUS row of the register table gives reset 0 while bit 0 reads 1 after rst_ring_n
  (the sentence under the table says so); the table was left as it is.

The landing test (`bash .ci/run` on a clean clone with an empty HOME and CI=true) passed all 15
steps, among them the rules bench on rtl/ and on the copies of releases 2.0 and 2.1 and the
reverse unit bench, at commit 1ab3e45 in 870 s. The commits after it change only the README, the
documents, the run records and the pictures.

## Using the repository

Tools needed: the machine's `signoff` command (the project's sign-off), Verilator, OpenROAD and the
flow tools listed in tools/README.rst, with the sky130A PDK in `$PDK_ROOT` and OpenROAD-flow-scripts'
sky130hd platform in `$FLOW_HOME`. Every tool-specific command line lives in tools/.

| command | what it does |
|---|---|
| `make ci` | the landing test (`.ci/run` calls it): sign-off checks lock, design, bench, coverage and mutants, the design, bench and coverage of release 1.2.1's patched copy, the design and bench of the grades' copies at 10 ns, the rules bench on rtl/ and on both grades' copies, the reverse and gated SRAM unit benches, the flow through placement, the floorplan check and its bad case, equivalence, and `signoff run --early` on the placed DEF |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow stages to the final DEF and GDS in `build/amux/final`, each redone only when its inputs' content changes |
| `make signoff` | the layouts of releases 1.1, 2.0 and 2.1 side by side, the checks of 1.1's and 2.0's final DEFs against their release runs, then the sign-offs of releases 1.1, 1.2.1, 2.0 and 2.1 one at a time (each `--record`), each with the project's checks on its layout beside it, and release 2.1's `--release` run |
| `make checks`, `make xcheck`, `make xcheck-final` | the project's own checks of the targets that the sign-off command does not measure: insertion and skew, the skew schedule, hold buffers, clock slew, utilization, the SRAM reads, the scan shift through every chain, and the four-state reset simulation on the RTL and on the final netlist |
| `make core100`, `make signoff-core100` | release 2.0, the 100 MHz grade: its patched copy with the design file at 10 ns, its layout in `build/amux_core100` and hand-off in `build/amux_core100/handoff`, then its sign-off (`signoff/amux_core100.toml --record`) and the project's checks on its layout; `make signoff` runs it after release 1.2.1 |
| `make core100-analysis-routed`, `make core100-analysis-stage C100_STAGE=place` | the grade's analysis: the failing endpoints at 10 ns of release 1.2.1's layout, or of a stage of the grade's build, grouped by cause |
| `make core100-views`, `make core100-docs DOC_RUN=NAME`, `make core100-picture`, `make check-core100-pins` | the grade's committed views in views/core100/, its skew schedule and integration tables, its routed picture, and the comparison of its abstract with views/amux.lef |
| `make core100-lp`, `make signoff-core100-lp`, `make core100-lp-views`, `make core100-lp-docs`, `make core100-lp-picture` | release 2.1: its patched copy, its layout in `build/amux_core100_lp` and hand-off, its sign-off (`signoff/amux_core100_lp.toml --record`) with the project's checks, its committed views in views/core100_lp/, its tables and its picture |
| `make rules-bench`, `make rules-bench-core100`, `make rules-bench-core100-lp` | the rules bench's four runs (tb/rules_tb.sv) over seeds 1 to 8 on rtl/ and on the patched copies of releases 2.0 and 2.1 |
| `make sram-gate-unit`, `make sram-gate-unit-bad` | the gated SRAM wrapper's unit bench, seeds 1 to 3, and its run on a wrapper with a late enable, which must fail |
| `make model` | the Murphi models (needs Debian's rumur) |
| `make length-field`, `make length-field-views` | release 1.2.1: the patched copy, its reference netlist, the ECO stages on release 1.1's final layout and the hand-off files in `build/length_field/handoff`, and the committed timing models in views/length_field/ |
| `make length-field-unit`, `make length-field-mutants`, `make length-field-dead-power` | the bundle unit bench on the patched copy, the bench's timers run on each mutant of the new logic, and the power of the dead chains from the change's sign-off report |
| `make handoff`, `make update-views` | the hand-off views in `build/amux/handoff` (GDS, LEF abstract, Liberty at ss and ff, netlists, SPEF, both modes' SDC), and the committed copies of the abstract and models in views/ |
| `make integration-doc DOC_RUN=NAME`, `make skew-schedule-doc DOC_RUN=NAME` | the generated tables of doc/integration.rst and doc/skew_schedule.rst, from a run's build and sign-off report |
| `make check-clock-tree CHECK_STAGE=cts` (or `route_global`), `make check-sram-reads CHECK_STAGE=route` (or `eco`) | insertion and skew, or the SRAM reads, of an earlier stage |
| `make seed-sweep SEEDS=20`, `make equiv-bad`, `make check-sram-antenna` | the bench's seed sweep, the equivalence check on a broken netlist, and the stricter reading of SRAM input wires, all outside CI |
| `make picture`, `make picture-final` | the pictures of release 1.1's placed and routed layout |

`build/` should be a link to a folder outside the checkout (for example under /var/cache).
