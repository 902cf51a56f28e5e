# Diopside-AMUX

Diopside-AMUX is the Iub AAL2-to-IP multiplexer block of a cell-site backhaul pseudowire chip. It
takes AAL2 minicells out of ATM cells from the ATM-layer neighbor, gathers them into UDP bundles
for the Ethernet MAC, and turns the bundles that come back into cells again. It is one flat level,
`amux`, in sky130hd: four asynchronous clocks (clk_core at 83.33 MHz, or 100 MHz in the grade of
release 2.0), nine 512x32 SRAM macros and about 42,000 standard cells after synthesis, placed in a
5:1 strip between its two neighbors.

![Routed layout of amux](doc/img/routed.png)

The picture is the routed layout of release 1.2.1 of the current RTL (run sg-a's final DEF, `make length-field-picture`).
The north row holds the page pool and the template store, the south row the partial-minicell and
partial-cell stores. The clk_core root is east of the south row, and the MAC pins and clk_pkt sit
over P0 and P1 on the north edge.

![Routed layout of the 100 MHz grade](doc/img/core100_routed.png)

The second picture is the routed layout of release 2.0, the 100 MHz grade, of the current RTL (run
ct-a, `make core100-picture`), with the same macros and pins.

## Releases

Five RTL mends are in rtl/ (runs/rtl_mends.rst, runs/cu_timer.rst, runs/egress_pending.rst): a
ring-local frame (0xF000 to 0xFFFF) is never refused busy and leaves the answer of a core frame
ahead of it alone, a CU_TIMEOUT write no longer moves the deadline of a running CU timer, full
cells wait in the partial-cell store so that the egress runs ahead of cell_tx, the store lists up
to eight of them, and an expired CU timer takes the free send engine while the reverse path is
overloaded, so that its padded cell leaves within the bound that the interface states. The egress
keeps one cell per 26 clk_cell cycles while the cells of different connections fill at different
times, but not when many connections' cells fill in step, and it can still idle for a few cycles
on rare draws of small minicells on random connections (below, "Open").

All four releases carry all five mends. Run sg-a is the whole `make signoff` on a clean clone of
commit e13431a with a new build folder: it built the three layouts side by side, checked release
1.1's and release 2.0's final DEFs against eco/length_field/start.sha256 and
grade/core100/final.sha256, and signed off releases 1.1, 1.2.1, 2.0 and 2.1 one at a time (each
`--record`), each with the project's checks beside it, then made release 2.1's `--release` run.
Its final DEFs of releases 1.1, 2.0 and 2.1 are those of run pd-a, equal by checksum.
Every sign-off passed, every project check beside them passed, and release 2.1's `--release` run
ended `SIGNOFF PASS amux_core100_lp: 31 passed`. The run took 3 h 44 min.

Release 2.0's current layout (final DEF b9217886...908f) is not run sg-a's: its single-load
clk_cell tap net of 1.24 mm has a repeater, which keeps the net under the grade's clock-path
limit of 0.45 ns on the sign-off's parasitics, where run sg-a's layout read 0.450 ns at ss
(runs/core100.rst, "Clock-net slew on the sign-off's extraction"). Run ct-a is `make
signoff-core100 SIGNOFF_JOBS=10` on commit 112661e in a new build folder, after `make
signoff-layouts` built the layouts of releases 1.1, 2.0 and 2.1 again: releases 1.1 and 2.1 kept
the final DEFs of run sg-a by checksum, and release 2.0 was signed off on its new layout with
every project check beside it passing. The clock-net slew check now also reads the
parasitics of each sign-off run (`make check-clock-slew-signoff`). No whole `make signoff` has
run since the change.

| release | what it is | layout of the current RTL | sign-off (run sg-a; release 2.0 run ct-a) |
|---|---|---|---|
| 1.1 | the 83.33 MHz block | final DEF c890fd75...482c, with the packet builder's header registers held together | `SIGNOFF PASS amux: 30 passed`, every project check passing |
| 1.2.1 | release 1.1 with the control word's length field, as an ECO on release 1.1's final layout | final DEF 95da8e55...d4c0, 23 cells added, none moved, 85 nets rerouted | `SIGNOFF PASS amux_length_field: 31 passed`, every project check passing |
| 2.0 | the 100 MHz grade | final DEF b9217886...908f, long nets of late paths on met3 and met4, two long clk_cell tap nets split | `SIGNOFF PASS amux_core100: 30 passed`, every project check passing |
| 2.1 | the 100 MHz grade with its power recovered | final DEF 3caf80a7...47c0, long nets of late paths routed again on met3 and met4 | `SIGNOFF PASS amux_core100_lp: 30 passed` (134.42 mW against 145), every project check passing |

All four layouts take every pin from release 1.1's abstract of run release-1.1d
(views/amux_pins.lef). Scripts that earlier layouts needed stay in the tree: MOVED_CELLS of
flow/final.tcl moved one cell of release 1.1 at commit 845068b, and the routing trials of release
1.2.1's ECO (tools/trials/length_field_route.patch) run at commit 541381d, and the clock trim
tried on release 2.1 (tools/trials/clock_trim.patch) applies at commit a1c68ca, and release
1.2.1's ECO mapping onto release 1.1's layout of run cu-b is eco/length_field/rewire.tcl at commit
4fe3949. None of them runs in the build or in CI.

**Release 1.1** is the block at 83.33 MHz. Its layout has the same pins and clock structure as
before, holds the packet builder's UDP length, control word and base_pipe registers together in
the north lane for release 1.2.1's ECO, and ends in a slew ECO on sign-off's extraction, as
release 2.1 does.

![Routed layout of release 1.1](doc/img/amux_routed.png)

The picture is release 1.1's layout of the current RTL (run pd-a, `make picture-final`).

**Release 1.2.1** puts the pseudowire length field into control word bits [21:16]
("Diopside-AMUX interface", "Bundle packets"). It is a functional ECO on release 1.1's final
layout: the RTL, model and bench changes are patches in eco/length_field/ that make applies to a
copy, and a stage keeps release 1.1's six multiplexers in front of control_high[5:0], joins the
two pins of each one's load product to the new gates, places them in fill with no cell moved or
taken out, and routes only the touched nets (runs/length_field.rst). On release 1.1's current
layout five of the multiplexers are a22o cells and one an a2bb2o, whose load product takes
inverted sources (eco/length_field/rewire.tcl). The stage repairs the touched nets to 75% of the
data-path transition limit, because its extraction reads long wires lighter than sign-off's. The
change adds 15 gates and 8 buffers and leaves 19 buffers and inverters of the old template-store
path without a load (runs/egress_pending.rst).

**Release 2.0** is a drop-in for the 83.33 MHz block with clk_core at 10.0 ns: the same outline,
pins, port budgets and neighbors' clocks, and release 1.2.1's function. Its RTL is release
1.2.1's patched copy with one more patch (grade/core100/rtl.patch): a register stage each way on
the configuration bus and a register slice between the extractor and the bundle multiplexer. A
ring access therefore takes two core cycles longer, and a minicell one more on its way to its
packet (runs/core100.rst). Nets of 300 um or more on paths within 0.3 ns of failing at placement
keep to met3 and met4 (flow/route.tcl). A clk_cell tap net of 1 mm or more gets a clkbuf_16
after the routed repair, at its loads or halfway to a single load, in place of the balance delay
cell ahead of its tap (flow/eco.tcl, "Long clock tap nets"; two nets in its current layout).

**Release 2.1** is release 2.0 with a clock gate on each of the 18 SRAM clock pins, enabled by
the port select, and gates on the bundle multiplexer's 128 free-list links and 32 closed-queue
descriptors (grade/core100_lp/rtl.patch, doc/specification.rst, "SRAM port clock gates"). Its
power goal is at most 145 mW on the workload at tt. Nets of 300 um or more on paths within
0.5 ns of failing on the routed wires are routed again on met3 and met4 before the routed repair
(flow/eco.tcl), and its slew ECO copies a clock gate whose register clock pins exceed 145 ps at
tt (flow/slew_eco.tcl; none in its current layout) and also lists the scan_en and scan_mode trees
with their case analysis lifted (scripts/slew_violators.tcl; one scan_en buffer sized up).

**Release 1.2 (commit aabc007) is not signed off.** It made the length field change by taking the
31 gates in front of control_high out, and its release run ended `SIGNOFF OPEN amux_length_field`
on nets_rerouted (126 against 118). Release 1.2.1 replaces it. Release 1.0 (commit 3baa7ec) ended
`SIGNOFF OPEN` on electrical, and release 1.1 replaced it (runs/release-1.1.rst).

![Routed layout of release 2.1](doc/img/core100_lp_routed.png)

The third picture is release 2.1's layout of the current RTL (run pd-a, `make core100-lp-picture`).

## Targets and results

Figures of release 1.1 come from run sg-a (the sign-off command and the project's checks in the
whole `make signoff`, final DEF c890fd75...482c), except where the run column names another run.
Run pd-b gave the same figures on the same final DEF.
"Run" names the record in `runs/`. Timing is at every corner of both modes with extracted
parasitics, 5% OCV and the locked uncertainty; latencies are at ss_100C_1v60.

Rows whose state reads "estimate" rest on the SRAM macro's timing view, which is typical only
(TT, 1.8 V, 25 C). The flow and sign-off read it at every corner with the constraints' derate of
10% on the macro cells (late 1.10, early 0.90), so those figures are estimates.

| target | limit | measured | run | state |
|---|---|---|---|---|
| bench, 12 runs on the RTL | all pass | 18 of 18 sign-off items, and 24 of 24 on the synthesized and final netlists | sg-a | met |
| rules bench (ring-local frames, CU_TIMEOUT writes, egress rate with random and four-port traffic, cells that fill in step, padded cell order, CU timer under overload) | all pass | on rtl/ 71 of 72 runs pass and egress_rate seed 16 misses (listed in tb/pending); on the copies of releases 2.0 and 2.1 at 10 ns every run passes; all three in CI | pd-a | missed, listed |
| ingress and egress cells | at most 26 clk_cell cycles per cell | 26 and 26 on the bench's workload. With 4-byte minicells over 64 connections: on random connections 26.000 or less on 15 of 16 draws of 3 ms, seed 16 idles 6 cycles (26.001); to connections in turn 36.87 to 37.00 | sg-a, pd-a | missed for such traffic |
| line and branch coverage | 90% | 98.8% and 97.9% | sg-a | met |
| mutants caught | 85% of 30, 70% of 20 in control | 90% of 30, 95% of 20; of 14 hand mutants of the first three mends' lines 13 caught and 1 equivalent (runs/rtl_mends.rst); of 9 of the CU timer mend's lines 7 caught by the benches and 2 more by the reverse unit bench's new step (runs/cu_timer.rst) | sg-a, mu-c | met |
| cells after synthesis | about 42,000 planned (first estimate 38,000, corrected in the specification's sizing section) | 42,191 at BUNDLES 16 | sg-a | planned size corrected |
| setup, every mode and corner | slack not negative | +0.080 ns | sg-a | met, estimate |
| hold, every mode and corner | slack not negative | +0.070 ns | sg-a | met, estimate |
| slew, capacitance and fanout | Liberty's and the constraints' | clean, 19 of 19 items | sg-a | met |
| insertion delay at ss | 3.5 ns clk_core, 3.0 ns others, within 0.15 ns | 3.426 (clk_core), 3.033 (clk_cell), 2.989 (clk_pkt), 2.993 (clk_ring) | sg-a | met |
| skew within a domain, every corner | 0.6 ns | 0.506 ns clk_core at ss; 0.346 ns or less elsewhere | sg-a | met |
| SRAM clock offsets at ss | -0.5 ns, each within 0.15 ns | 18 of 18 within 0.15 ns (-0.024 to +0.103 from plan) | sg-a | met, estimate |
| SRAM reads | at most 2 cells and 100 um from dout pin to register | every read 1 cell and about 20 um, worst slack +4.295 ns | sg-a | met, estimate |
| clock structure checks of the sign-off | pass | 28 of 28; worst register clock pin 143.05 ps at tt (150 allowed) | sg-a | met |
| hold buffers | under 8% of standard-cell area | 0.42% | sg-a | met |
| static IR drop | 3% per rail | 1.14% (20.5 mV) | sg-a | met |
| DRC (kit deck) and LVS | clean | clean | sg-a | met |
| antenna | clean | clean | sg-a | met |
| routing | no open, short or rule violation | clean, 5.91 m of wire, no cell moved in the final stage | sg-a | met |
| drop-in abstract | release 1.1's outline and pins (views/amux_pins.lef) | 142 signal pins and the outline equal (`make check-pins`) | sg-a | met |
| hand-off views | committed views equal the rebuilt ones | 3 of 3 | sg-a | met |
| crossings, equivalence, structure, gate-level runs | pass | pass (equivalence with the cloned gates) | sg-a | met |
| scan shift through every chain, four-state reset runs on the RTL and the final netlist | pass | pass (10 chains; seeds 1 to 3 on the RTL and on the final netlist) | sg-a | met |
| power (workload at tt) | reported | 165.8 mW, of it 35.7 mW clock network and 95.6 mW in the nine SRAMs | sg-a | noted |
| utilization | 45% at the start | 52.20% of the core, macros included | sg-a | noted |

The change of release 1.2.1 has its own sign-off (signoff/amux_length_field.toml) on the ECO's
final layout, with the same limits. In run sg-a it gave `SIGNOFF PASS amux_length_field: 31
passed`: setup +0.080 ns and hold +0.070 ns as release 1.1, 23 cells added against at most 38,
none moved, 85 nets rerouted against at most 118, slew clean on 19 of 19 items, 165.75 mW, and
every project check passing on its final netlist, the scan shift through all ten chains among
them. In run pd-b the same ECO with the stage's repair held to the full limit had failed
electrical (5 pins at 0.516 ns on u_builder.udp_length[1], a register Q joined straight to bit 1's
multiplexer), which the 75% limit mends with a buffer there. Its scan shift check had failed
too, with the seven clk_core chains 4 or 5 registers short. That was a race of the simulation, not
of the netlist: with no delay on the kit's register models a register whose clock comes through
more buffers of the skewed tree can take its neighbor's new value in the same time step. The check
now gives each register 1 ns from clock to Q, and both netlists shift 1,794 registers on every
clk_core chain (runs/egress_pending.rst).

The 100 MHz grade has its own sign-off (signoff/amux_core100.toml, with the locked
signoff/amux_core100.limits.toml) and its own layout. Figures come from run ct-a (`make
signoff-core100` at commit 112661e: the sign-off run and the project checks beside it, final DEF
b9217886...908f), except where the run column names another run, timed at every corner of both
modes with extracted parasitics, 5% OCV and the grade's uncertainty; latencies are at
ss_100C_1v60.

| target | limit | measured | run | state |
|---|---|---|---|---|
| clk_core period | 10.0 ns, setup uncertainty 0.30 ns | 10.0 ns in func; the other clocks, scan shift and port budgets as release 1.1 | ct-a | met |
| setup, every mode and corner | slack not negative | +0.105 ns | ct-a | met, estimate |
| hold, every mode and corner | slack not negative | +0.082 ns | ct-a | met, estimate |
| slew, capacitance and fanout | Liberty's and the constraints' | clean, 19 of 19 items | ct-a | met |
| bench at 10 ns (12 runs, locked bench with the length field's bench patch) | all pass | 18 of 18 sign-off items, 24 of 24 on both netlists | ct-a | met |
| rules bench on the grade's copy at 10 ns | all pass | every run of the seven (egress runs on seeds 1 to 16, the others on 1 to 8), in CI | pd-a | met |
| ingress and egress cells | at most 26 clk_cell cycles per cell | 26 and 26 on the bench's workload; as release 1.1 for the rules bench's egress traffic (36.73 to 36.88 for cells that fill in step) | sg-a | missed for such traffic |
| coverage and mutants of the grade's RTL | 90%; 85% of 30 and 70% of 20 in control | 99.0% lines, 98.1% branches; 90% and 95% | ct-a | met |
| equivalence, rtl, structure, crossings | pass | pass | ct-a | met |
| insertion delay at ss | 3.5 ns clk_core, 3.0 ns others, within 0.15 ns | 3.525 (clk_core), 3.068 (clk_cell), 3.150 (clk_pkt), 2.979 (clk_ring) | ct-a | met (clk_pkt at the edge) |
| skew within a domain, every corner | 0.6 ns | 0.524 ns clk_core and 0.441 ns clk_cell at ss; 0.348 ns or less elsewhere | ct-a | met |
| SRAM clock offsets at ss | -0.5 ns, each within 0.15 ns | 18 of 18 within 0.1 ns (-0.051 to +0.079 from plan) | ct-a | met, estimate |
| SRAM reads | at most 2 cells and 100 um; slack | every read 1 cell and about 20 um, worst slack +3.345 ns | ct-a | met, estimate |
| clock-net slew (set_max_transition -clock_path in both modes) | 0.45 ns | worst at ss on the sign-off's parasitics 0.442 ns (macro_clock_pad_467980/A of clk_core), clk_cell 0.390 ns; on the flow's SPEF 0.403 ns | ct-a | met, 8 ps under the limit |
| register clock pins at tt (sign-off's clock check) | 150 ps | 136.06 ps | ct-a | met |
| hold buffers | under 8% of standard-cell area | 0.15% | ct-a | met |
| static IR drop | 3% per rail | 1.27% (22.8 mV) | ct-a | met |
| DRC (kit deck), LVS, antenna, routing | clean | clean | ct-a | met |
| drop-in abstract | release 1.1's outline and pins | 142 signal pins and the outline equal to views/amux_pins.lef (`make check-core100-pins`) | ct-a | met |
| hand-off views | committed views equal the rebuilt ones | 3 of 3 (views/core100) | ct-a | met |
| scan shift, four-state runs on the grade's RTL and final netlist | pass | pass (10 chains; seeds 1 to 3) | ct-a | met |
| power (workload at tt) | reported | 189.2 mW, of it 43.2 mW clock network and 103.9 mW in the nine SRAMs | ct-a | noted |
| utilization | 45% at the start | 52.59% of the core, macros included | ct-a | noted |

Release 2.1 has its own sign-off (signoff/amux_core100_lp.toml, with the locked
signoff/amux_core100_lp.limits.toml) and its own layout in build/amux_core100_lp. Figures come
from run sg-a (the sign-off run and the project checks in the whole `make signoff`, final DEF
3caf80a7...47c0), at every corner of both modes with extracted parasitics, 5% OCV and the grade's
uncertainty; latencies are at ss_100C_1v60. The project checks read the final SPEF files, which
release 2.1 extracts as sign-off does. Run pd-b gave the same figures on the same final DEF.

| target | limit | measured | run | state |
|---|---|---|---|---|
| power on the workload at tt (the goal of release 2.1) | at most 145 mW | 134.42 mW: SRAMs 56.58, clock network 41.89, registers 30.88, combinational 5.08 | sg-a | met |
| setup, every mode and corner | slack not negative | +0.240 ns | sg-a | met, estimate |
| hold, every mode and corner | slack not negative | +0.076 ns | sg-a | met, estimate |
| slew, capacitance and fanout | Liberty's and the constraints' | clean, 19 of 19 items (run pd-a's first sign-off: 10 SCE pins at 1.53 ns) | sg-a | met |
| bench at 10 ns, coverage, mutants, gate-level runs | as release 2.0 | 18 of 18; 99.0% lines and 98.0% branches; 90% and 95%; 24 of 24 | sg-a | met |
| rules bench on the grade's copy at 10 ns | all pass | every run of the seven (egress runs on seeds 1 to 16, the others on 1 to 8), in CI | pd-a | met |
| equivalence, rtl, structure, crossings, DRC, LVS, antenna, routing, IR drop | pass, clean, 3% | pass; IR drop 0.91% | sg-a | met |
| insertion delay at ss | 3.5 ns clk_core, 3.0 ns others, within 0.15 ns | 3.454 (clk_core), 3.118 (clk_cell), 3.014 (clk_pkt), 3.039 (clk_ring) | sg-a | met |
| skew within a domain, every corner | 0.6 ns | 0.496 ns clk_core at ss; 0.352 ns or less elsewhere | sg-a | met |
| SRAM clock offsets at ss | -0.5 ns, each within 0.15 ns | 18 of 18 within 0.15 ns (-0.025 to +0.111 from plan) | sg-a | met, estimate |
| port clock gates | every SRAM clock pin behind its gate, enables met | 18 of 18; worst enable setup +1.346 ns at ss, hold +0.459 ns at ff | sg-a | met, estimate |
| clock-net slew (set_max_transition -clock_path) | 0.45 ns | 0.442 ns at ss on macro_clock_driver_4/A | sg-a | met |
| register clock pins at tt (sign-off's clock check) | 150 ps | 143.52 ps, with no clock gate copied | sg-a | met |
| SRAM reads | at most 2 cells and 100 um | every read 1 cell and about 20 um, worst slack +3.523 ns | sg-a | met, estimate |
| hold buffers | under 8% of standard-cell area | 0.13% | sg-a | met |
| drop-in abstract | release 1.1's outline and pins | 142 signal pins and the outline equal to views/amux_pins.lef | sg-a | met |
| hand-off views | committed views equal the rebuilt ones | 3 of 3 (views/core100_lp) | sg-a | met |
| scan shift, four-state runs, gated SRAM unit bench | pass | pass (10 chains; seeds 1 to 3; the bench's bad case fails as it must) | sg-a | met |
| utilization | 45% at the start | 52.47% of the core, macros included | sg-a | noted |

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
  reference model. All twelve runs pass on the current RTL and on both netlists (run sg-a).
- The five RTL mends (runs/rtl_mends.rst, runs/cu_timer.rst, runs/egress_pending.rst):
  ring-local frames answered by the node and never refused busy, CU timers that keep the timeout
  in force at their start, full cells that wait in the store, a pending list of eight of them,
  and an expired CU timer that takes the free send engine under reverse-path overload, within the
  bound that the interface's CU timer bullet states (with the design's own path figure from the
  send engine to cell_out). The rules bench (tb/rules_tb.sv) fails on the RTL before each and
  passes after, on rtl/ and on the grades' copies, in CI, but for the one listed egress miss
  (below); the hand mutants of the first three mends' lines are caught or equivalent, and the
  nine of the CU timer mend's are caught (runs/cu_timer.rst).
- The flow from synthesis to GDS: scan insertion and stitching, placement with the reset trees
  and the SRAM read capture cells beside their pins, the designed clock structure with cloned
  gates and spans ended by load, buffers at the SRAM inputs, global and detailed routing, repair
  on extracted wires with a second clock trim, fill, and the final DEF, netlists, LEF abstract,
  per-corner SPEF and Liberty views, and the GDS streamed by KLayout.
- The whole `make signoff` on a clean clone of commit e13431a (run sg-a): `SIGNOFF PASS` of all
  four releases on their layouts of the current RTL, each with every project check beside it
  passing, release 1.1 (`amux: 30 passed`), release 1.2.1 (`amux_length_field: 31 passed`),
  release 2.0 (`amux_core100: 30 passed`) and release 2.1 (`amux_core100_lp: 30 passed`,
  134.42 mW against the goal of 145), and release 2.1's `--release` run (`SIGNOFF PASS
  amux_core100_lp: 31 passed`).
- Release 2.0's layout with a repeater on its long single-load clk_cell tap net, signed off alone
  (run ct-a, `make signoff-core100` at commit 112661e: `SIGNOFF PASS amux_core100: 30 passed`,
  every project check beside it passing). Every clock net is under the grade's 0.45 ns on the
  sign-off's own parasitics (worst 0.442 ns), which the project's clock-net slew check now reads
  after each sign-off run; that check failed on the layout before the repeater.
- The hand-off views of all four releases are committed in views/, views/length_field/,
  views/core100/ and views/core100_lp/, and the rebuilt check passed on every release.
- Release 1.2.1's change (runs/length_field.rst): the patches, the review (doc/design_review.rst,
  "Control word length field review"), and the ECO stage on release 1.1's final layout with no
  cell moved or taken out, its touched nets repaired to 75% of the transition limit. Its checks
  of the multiplexers were seen to fail on the mapping of an earlier layout
  (runs/egress_pending.rst).
- Release 2.0, the 100 MHz grade (runs/core100.rst): the analysis at 10 ns, the grade's RTL patch,
  its constraints with every figure that follows the core period derived from it and a 0.45 ns
  limit on every clock net, and its layout with release 1.1's pins. The review findings 11 to 15
  each have a row in doc/design_review.rst.
- The power recovery of release 2.1: the power analysis by group, port duty and bank
  (runs/power.rst), the extraction study and its setting (runs/extraction.rst), the SRAM port
  gates and two bank gates, the gated wrapper's unit bench in CI, and power_mw 134.42 against the
  goal of 145 at sign-off of the current RTL (run sg-a; 134.18 in run release-2.1a). Findings 16
  and 17 each have a row in doc/design_review.rst.
- The SRAM reads: every read is pin, enable mux and register, about 20 um, with 4.3 ns or more
  of setup slack at 12 ns (runs/sram_reads.rst, `make check-sram-reads`).
- The reset distribution as designed buffer trees (runs/reset_tree.rst), equivalence of the placed
  netlist (runs/equivalence.rst, `make equiv-bad`), and mutants answered with better tests
  (runs/mutants.rst; survivors 11, 17 and 25 are equivalent by reasoning).
- The landing test: `bash .ci/run` on a clean clone with an empty HOME (see below for the commit
  it last passed on).

Open:
- The egress can still idle on rare draws of 4-byte minicells on random connections:
  egress_rate seed 16 on rtl/ idles 6 clk_cell cycles at 2314.9 us (26.001 clk_cell cycles per
  cell over 3 ms), and egress_rate_mixed seeds 17 and 22, outside the CI list, idle 3 and 16
  cycles. The data path waits on a connection whose earlier full cell is listed or being sent,
  and the send engine is busy with a cell whose reads the egress paces, so the list runs empty.
  Not mended in rtl/. The seed-16 run is listed in tb/pending and printed by the rules bench as a
  miss (runs/egress_pending.rst). A trial on a scratch copy (run eg-t, runs/egress_copy_buffer.patch)
  copies the waited-on cell's words into a ten-word buffer and removes every idle cycle seen, but
  it delays the CU timer scan under overload and slows the reverse unit bench's short cells, and
  it was neither synthesized nor laid out, so it is not in the RTL.
- When the cells of many connections fill in step (4-byte minicells to connections 0 to 63 in
  turn) the egress runs at 36.7 to 37.0 clk_cell cycles per cell, a miss of the requirement's 26
  for such traffic that the specification now states ("Data flow").
- The rules bench's path allowance for the padded cell (18 core and 6 clk_cell cycles) is not
  seen to matter: the smallest margin of every run is larger than the whole path, so a run with
  3 clk_cell cycles passes too.
- The rules bench's cu_overload run measures from the latest allowed expiry, so a padded cell
  that waited up to a tick period and 128 core cycles too long would still pass. The take order
  of an expired connection's listed cell is checked only by the reverse unit bench's assertion
  (runs/cu_timer.rst), not at the block's ports.
- Release 2.0's clk_pkt insertion is 3.150 ns at ss, at the edge of its 0.15 ns tolerance, in
  every layout tried for it.
- Release 2.0's worst clock net on the sign-off's parasitics, macro_clock_pad_467980/A of
  clk_core, is 0.442 ns at ss, 8 ps under the grade's 0.45 ns (run ct-a; the same in run sg-a).
  Release 2.1's worst is also 0.442 ns (macro_clock_driver_4/A). Neither was given more margin.
- No whole `make signoff` has run since release 2.0's layout changed. Run ct-a signed off release
  2.0 alone; releases 1.1 and 2.1 were built again beside it with run sg-a's final DEFs, so their
  sign-offs of run sg-a stand, and release 1.2.1's change starts from release 1.1's unchanged
  layout. Release 2.1's clock-net slew on sign-off parasitics was read from a `--only electrical`
  run, not from a whole sign-off run.
- The seed sweep ran 120 of 120 runs (seeds 1 to 10 of the twelve runs) on the current RTL
  (`make seed-sweep SEEDS=10` at commit 9271104), not the 20 seeds of sweep2.
- The register bank gates of runs/power.rst other than the free-list links and the closed-queue
  descriptors (the free-page map, the bundle fields and the builder's sequence numbers, about
  8 mW more) are not in release 2.1: with them the layout missed setup (runs/release-2.1.rst,
  grade/core100_lp/bank_gates.patch). The CU timer scan still reads the partial-cell store on
  every free cycle (0.93 mW of edge power at most; runs/power.rst).
- Register clock pins reach 143.05 ps at tt in release 1.1, 136.06 ps in release 2.0 and
  143.52 ps in release 2.1 against the sign-off's 150 ps (run sg-a). The gate clones and
  leaves were built to release 1.1's plan and not made smaller.
- The repair stages of every release work on the router's extraction, which reads some wires
  about 25% lighter than sign-off (runs/extraction.rst). Releases 1.1 and 2.1 end in a slew ECO
  on sign-off's extraction, and release 2.0's slew ECO and release 1.2.1's change stage hold their
  nets to three quarters of a limit.
- The grade's RTL keeps release 1.1's reset value of TICK_DIV (83), which gives a 0.84 us tick at
  100 MHz. The chip's software must write the grade's settings from the integration notes.
- Release 1.2 (aabc007) stays `SIGNOFF OPEN` on nets_rerouted (126 against 118); release 1.2.1
  replaces it. Release 1.2.1 leaves 19 buffers and inverters of the old template-store path
  without a load (168.91 um2, 0.064 uW dynamic and 0.107 nW leakage at tt in run sg-a).
- Sign-off's draw of mutants may miss the new lines of a change. The four mutants of
  `make length-field-mutants` cover release 1.2.1's on the RTL, and the hand mutants of
  runs/rtl_mends.rst the lines of the first three mends (run by hand, not in CI).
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
steps, among them the rules bench's seven runs on rtl/ (with the listed egress miss) and on the
copies of releases 2.0 and 2.1 and the reverse unit bench, at commit 112661e in about 1880 s (at
low priority, beside the project checks of run ct-a), and before that at commit 0e0cdae in
1358 s and at commit e13431a in 2005 s. The commits after 112661e change only the README, the
documents, the generated tables of release 2.0, its picture, the run records and
runs/signoff.csv.

Run sg-a ran at commit e13431a, and run ct-a at commit 112661e. The commits between them add the
reverse unit bench's take-order step (tests/unit/reverse/tb_reverse.sv), the CU timer mutants
(tests/mutants/cu_timer, run by hand), runs/egress_copy_buffer.patch (which no build applies),
the repeater on release 2.0's single-load long clock tap net (flow/eco.tcl, which only release
2.0 enables), the clock-net slew check on sign-off parasitics (scripts/checks.mk), release 2.0's
views and final DEF sum, the documents, the run records and the pictures. Run ct-a built the
layouts of releases 1.1 and 2.1 at 112661e with the final DEFs of run sg-a. No layout stage and
no sign-off check reads the reverse unit bench, but `make signoff` copies it into release
1.2.1's patched copy and so synthesizes the change's reference netlist again. On run sg-a's
build at commit 0e0cdae, `make signoff-layouts`, `length-field-start`, `check-core100-def` and
`length-field` ran no layout stage again and left all four final DEFs with their sums. Release
1.2.1's change was not run again at 112661e; it starts from release 1.1's final DEF, which is
unchanged.

## Using the repository

Tools needed: the machine's `signoff` command (the project's sign-off), Verilator, OpenROAD and the
flow tools listed in tools/README.rst, with the sky130A PDK in `$PDK_ROOT` and OpenROAD-flow-scripts'
sky130hd platform in `$FLOW_HOME`. Every tool-specific command line lives in tools/.

| command | what it does |
|---|---|
| `make ci` | the landing test (`.ci/run` calls it): sign-off checks lock, design, bench, coverage and mutants, the design, bench and coverage of release 1.2.1's patched copy, the design and bench of the grades' copies at 10 ns, the rules bench on rtl/ and on both grades' copies, the reverse and gated SRAM unit benches, the flow through placement, the floorplan check and its bad case, equivalence, and `signoff run --early` on the placed DEF |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow stages to the final DEF and GDS in `build/amux/final`, each redone only when its inputs' content changes |
| `make signoff` | the layouts of releases 1.1, 2.0 and 2.1 side by side, the checks of 1.1's and 2.0's final DEFs against their release runs, then the sign-offs of releases 1.1, 1.2.1, 2.0 and 2.1 one at a time (each `--record`), each with the project's checks on its layout beside it and the clock-net slew check on the run's own parasitics after it, and release 2.1's `--release` run |
| `make checks`, `make xcheck`, `make xcheck-final` | the project's own checks of the targets that the sign-off command does not measure: insertion and skew, the skew schedule, hold buffers, clock slew, utilization, the SRAM reads, the scan shift through every chain, and the four-state reset simulation on the RTL and on the final netlist |
| `make check-clock-slew-signoff SIGNOFF_OUT=DIR` | the clock-net slew check on the SPEF files that a sign-off run wrote in DIR/parasitics (with the release's check variables, as `make signoff` passes them) |
| `make core100`, `make signoff-core100` | release 2.0, the 100 MHz grade: its patched copy with the design file at 10 ns, its layout in `build/amux_core100` and hand-off in `build/amux_core100/handoff`, then its sign-off (`signoff/amux_core100.toml --record`) and the project's checks on its layout; `make signoff` runs it after release 1.2.1 |
| `make core100-analysis-routed`, `make core100-analysis-stage C100_STAGE=place` | the grade's analysis: the failing endpoints at 10 ns of release 1.2.1's layout, or of a stage of the grade's build, grouped by cause |
| `make core100-views`, `make core100-docs DOC_RUN=NAME`, `make core100-picture`, `make check-core100-pins` | the grade's committed views in views/core100/, its skew schedule and integration tables, its routed picture, and the comparison of its abstract with views/amux.lef |
| `make core100-lp`, `make signoff-core100-lp`, `make core100-lp-views`, `make core100-lp-docs`, `make core100-lp-picture` | release 2.1: its patched copy, its layout in `build/amux_core100_lp` and hand-off, its sign-off (`signoff/amux_core100_lp.toml --record`) with the project's checks, its committed views in views/core100_lp/, its tables and its picture |
| `make rules-bench`, `make rules-bench-core100`, `make rules-bench-core100-lp` | the rules bench's seven runs (tb/rules_tb.sv) on rtl/ and on the patched copies of releases 2.0 and 2.1, the egress runs over seeds 1 to 16 and the others over 1 to 8, with the misses that tb/pending lists printed and not failed |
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
