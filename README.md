# Diopside-AMUX

Diopside-AMUX is the Iub AAL2-to-IP multiplexer block of a cell-site backhaul pseudowire chip. It
takes AAL2 minicells out of ATM cells from the ATM-layer neighbor, gathers them into UDP bundles
for the Ethernet MAC, and turns the bundles that come back into cells again. It is one flat level,
`amux`, in sky130hd: four asynchronous clocks (clk_core at 83.33 MHz, or 100 MHz in the grade of
release 2.0), nine 512x32 SRAM macros and about 46,000 standard cells after synthesis, placed in a
5:1 strip between its two neighbors.

![Routed layout of amux](doc/img/routed.png)

The picture is the routed layout of release 1.2.1 (the change on release 1.1's layout of commit 7b9ee82, `make
length-field-picture`).
The north row holds the page pool and the template store, the south row the partial-minicell and
partial-cell stores. The clk_core root is east of the south row, and the MAC pins and clk_pkt sit
over P0 and P1 on the north edge.

![Routed layout of the 100 MHz grade](doc/img/core100_routed.png)

The second picture is the routed layout of release 2.0, the 100 MHz grade (final DEF 3b2c9f67...bc14,
`make core100-picture`), with the same macros and pins.

## Releases

The RTL mends of runs/rtl_mends.rst, runs/cu_timer.rst, runs/egress_pending.rst and
runs/packer_order.rst are in rtl/. A ring-local frame (0xF000 to 0xFFFF) is never refused busy
and leaves the answer of a core frame ahead of it alone, and a CU_TIMEOUT write no longer moves
the deadline of a running CU timer. Full cells wait in the partial-cell store, which lists up to
eight of them, so that the egress runs ahead of cell_tx. When the data path waits on a listed
cell, two copy buffers take that cell's words so that the data path goes on. Expired CU timers
queue in the order found and take the free send engine even while the reverse path is
overloaded, so that each padded cell leaves within the bound that the interface states, and
never ahead of its connection's own listed full cell. The egress keeps one cell per 26 clk_cell
cycles while the cells of different connections fill at different times, but not when many
connections' cells fill in step (below, "Open").

Every release is laid out from rtl/ by the flow of commit 7b9ee82, and its views in views/ are
copied from those layouts. The design files of later commits are documents only. No whole
`make signoff` was run on commit 7b9ee82. Run sg-c, the whole `make signoff SIGNOFF_JOBS=10` on
a clean clone of commit 2a95f6f with a new build folder, rebuilt the three layouts with the
expected final DEFs and failed release 1.1 on a copied clock repeater that shared its net's name,
which stopped the sign-off's reading of the netlist and of that net's parasitics; it was stopped
during release 1.2.1. Commit 7b9ee82 renames the copy, which changes releases 1.1's and 2.1's
final DEFs and nothing else. Run sg-d signed off releases 1.1, 2.0 and 2.1 on the layouts of
commit 7b9ee82 in this checkout's build, each `signoff run ... --record`, with the project's
checks run after them (runs/packer_order.rst, "Sign-off (run sg-d)"). Release 1.2.1 has no
sign-off on these layouts, and no `--release` run was made.
At the session's end release 2.1's run had ended `SIGNOFF PASS`; releases 1.1's and 2.0's runs had not ended, and their finished checks had all passed.

| release | what it is | layout | sign-off (run sg-d) |
|---|---|---|---|
| 1.1 | the 83.33 MHz block | final DEF 1e150a01...a340, with the packet builder's header registers held together | not ended: 22 checks passed (electrical, parasitics, slack, clocks, power among them); rtl, routing, mutants, gatesim, LVS, DRC and IR drop had not reported |
| 1.2.1 | release 1.1 with the control word's length field, as an ECO on release 1.1's final layout | ECO on that layout, 20 cells added, none moved, 63 nets rerouted | not run on this layout; the last is run sg-a's, of the RTL before the packer's mends |
| 2.0 | the 100 MHz grade | final DEF 3b2c9f67...bc14, long nets of late paths on met3 and met4, long clock tap nets and SRAM feeds cut by repeaters | not ended: 15 checks passed (bench, coverage, equivalence, crossings, LVS, power among them); electrical, slack, parasitics, clocks, routing, DRC and IR drop had not reported; run sg-c did not reach it |
| 2.1 | the 100 MHz grade with its power recovered | final DEF dcc8f6bf...e170, long nets of late paths routed again on met3 and met4, long clock tap nets cut by repeaters, long SRAM feeds driven from their middle | `SIGNOFF PASS amux_core100_lp: 30 passed`, 142.37 mW |

All four layouts take every pin from release 1.1's abstract of run release-1.1d
(views/amux_pins.lef). Scripts that earlier layouts needed stay in the tree and run in neither
the build nor CI: MOVED_CELLS of flow/final.tcl moved one cell of release 1.1 at commit 845068b,
the routing trials of release 1.2.1's ECO (tools/trials/length_field_route.patch) run at commit
541381d, the clock trim tried on release 2.1 (tools/trials/clock_trim.patch) applies at commit
a1c68ca, and release 1.2.1's ECO mappings onto earlier layouts of release 1.1 are
eco/length_field/rewire.tcl at commit 4fe3949, at commit e13431a (run sg-a's layout) and at
commit 58e60b7 (final DEF b2778392...). The mapping at commit f8f3531 fits the layout of run
ow-a (final DEF a731ecef...4ebe), which run ow-b's wide trunk split changed; it fits the
delivered layout too, whose multiplexers are the same cells. The copy-buffer trial
runs/egress_copy_buffer.patch applies at commit e4a5421.

**Release 1.1** is the block at 83.33 MHz. Its layout has the same pins and clock structure as
before, holds the packet builder's UDP length, control word and base_pipe registers together in
the north lane for release 1.2.1's ECO, keeps long nets of late paths on met3 and met4, routes
every round of its routed repair that gains (runs/packer_order.rst, "Layouts"), gives a clock
trunk net with more than 20 loads a second repeater (flow/eco.tcl, "Wide trunk nets"), and ends
in a slew ECO on sign-off's extraction, as release 2.1 does.

![Routed layout of release 1.1](doc/img/amux_routed.png)

The picture is release 1.1's layout of commit 7b9ee82 (`make picture-final`).

**Release 1.2.1** puts the pseudowire length field into control word bits [21:16]
("Diopside-AMUX interface", "Bundle packets"). It is a functional ECO on release 1.1's final
layout: the RTL, model and bench changes are patches in eco/length_field/ that make applies to a
copy, and a stage keeps release 1.1's six multiplexers in front of control_high[5:0], joins the
two pins of each one's load product to the new gates, places them in fill with no cell moved or
taken out, and routes only the touched nets (runs/length_field.rst). On release 1.1's layout the
six multiplexers are five a22o_1 cells and an a22o_2 (eco/length_field/rewire.tcl).
The stage repairs the touched nets to 75% of the data-path transition limit, because its
extraction reads long wires lighter than sign-off's. The change adds 14 gates and 6 buffers and
leaves 14 buffers and inverters of the old template-store path without a load.

**Release 2.0** is a drop-in for the 83.33 MHz block with clk_core at 10.0 ns: the same outline,
pins, port budgets and neighbors' clocks, and release 1.2.1's function. Its RTL is release
1.2.1's patched copy with one more patch (grade/core100/rtl.patch): a register stage each way on
the configuration bus and a register slice between the extractor and the bundle multiplexer. A
ring access therefore takes two core cycles longer, and a minicell one more on its way to its
packet (runs/core100.rst). Nets of 300 um or more on paths within 0.3 ns of failing at placement
keep to met3 and met4 (flow/route.tcl), and those within 0.5 ns of failing on the routed wires
are routed again on met3 and met4 before the routed repair (flow/eco.tcl). Clock tap nets and
SRAM feeds of 1 mm or more are cut by clkbuf_16 repeaters at most 650 um apart after the routed
repair (flow/eco.tcl, "Long clock tap nets" and "Long SRAM feed nets"), which holds them to the
grade's clock-path limit of 0.45 ns.

**Release 2.1** is release 2.0 with a clock gate on each of the 18 SRAM clock pins, enabled by
the port select, and gates on the bundle multiplexer's 128 free-list links and 32 closed-queue
descriptors (grade/core100_lp/rtl.patch, doc/specification.rst, "SRAM port clock gates"). Its
power goal is at most 145 mW on the workload at tt. Nets of 300 um or more on paths within
0.5 ns of failing on the routed wires are routed again on met3 and met4 before the routed repair
(flow/eco.tcl), long clock tap nets are cut by repeaters as in release 2.0, and the driver and
delay cells of an SRAM feed of 1 mm or more stand in the feed's middle, ahead of the port clock
gate at the pin. Its slew ECO copies a clock gate whose register clock pins exceed 145 ps at tt
(flow/slew_eco.tcl) and also lists the scan_en and scan_mode trees with their case analysis
lifted (scripts/slew_violators.tcl).

**Release 1.2 (commit aabc007) is not signed off.** It made the length field change by taking the
31 gates in front of control_high out, and its release run ended `SIGNOFF OPEN amux_length_field`
on nets_rerouted (126 against 118). Release 1.2.1 replaces it. Release 1.0 (commit 3baa7ec) ended
`SIGNOFF OPEN` on electrical, and release 1.1 replaced it (runs/release-1.1.rst).

![Routed layout of release 2.1](doc/img/core100_lp_routed.png)

The third picture is release 2.1's layout of commit 7b9ee82 (`make core100-lp-picture`).

## Targets and results

Figures come from run sg-d, the sign-off runs made in this checkout's build on the layouts of
commit 7b9ee82 (releases 1.1, 2.0 and 2.1, each `signoff run ... --record`, side by side at 6, 4
and 4 jobs), and from the project's checks on the same layouts (`make checks` with each
release's variables, run after them), except where the run column names another run. Release
1.2.1 was not signed off on these layouts. Release 2.0's layout is the same as in run sg-c, the
whole `make signoff` of commit 2a95f6f, which was stopped after release 1.1
(runs/packer_order.rst). "Run" names the record in `runs/`. Timing is at every corner of both
modes with extracted parasitics, 5% OCV and the locked uncertainty; latencies are at
ss_100C_1v60.

Rows whose state reads "estimate" rest on the SRAM macro's timing view, which is typical only
(TT, 1.8 V, 25 C). The flow and sign-off read it at every corner with the constraints' derate of
10% on the macro cells (late 1.10, early 0.90), so those figures are estimates.

### Release 1.1 (final DEF 1e150a01...a340)

| target | limit | measured | run | state |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | not ended; 22 checks passed, 7 had not reported | sg-d | open |
| bench, 12 runs on the RTL | all pass | 18 of 18 sign-off items | sg-d | met |
| rules bench (ten runs, tb/rules_tb.sv and tb/rules_own_order.sv) | all pass | every run on rtl/ and on the copies of releases 2.0 and 2.1, in CI (commit 2a95f6f) | sg-c | met |
| ingress and egress cells | at most 26 clk_cell cycles per cell | 26 and 26 on the bench's workload; 26.000 or less on every draw of egress_random and egress_rate; 36.82 to 36.94 for cells that fill in step | sg-d, pd-a | missed for cells that fill in step |
| line and branch coverage, mutants | 90%; 85% of 30, 70% of 20 in control | coverage and mutants passed in sign-off (coverage reported; mutants had not) | sg-d | coverage met, mutants not reported |
| setup, every mode and corner | slack not negative | +0.018 ns (sign-off's timing sessions; slack check passed) | sg-d | met, estimate, thin |
| hold, every mode and corner | slack not negative | +0.069 ns | sg-d | met, estimate |
| slew, capacitance and fanout | Liberty's and the constraints' | 19 of 19 items, clk_pkt_trunk_2 and its copy within the fanout of 20 | sg-d | met |
| insertion delay at ss | 3.5 ns clk_core, 3.0 ns others, within 0.15 ns | 3.426 (clk_core), 2.887 (clk_cell), 3.111 (clk_pkt), 3.051 (clk_ring) | sg-d | met |
| skew within a domain, every corner | 0.6 ns | 0.520 ns clk_core at ss; 0.429 ns or less elsewhere | sg-d | met |
| SRAM clock offsets at ss | -0.5 ns, each within 0.15 ns | every pin within 0.15 ns (`make check-skew-schedule` passes) | sg-d | met, estimate |
| SRAM reads | at most 2 cells and 100 um from dout pin to register | every read 1 cell (`make check-sram-reads` passes) | sg-d | met, estimate |
| hold buffers | under 8% of standard-cell area | 0.14% | sg-d | met |
| DRC, LVS, antenna, routing, IR drop, power | clean, 3% per rail | antenna, parasitics and power passed; LVS, DRC, routing and IR drop had not reported (run sg-c, same layout but for one name: LVS and DRC clean, routing clean) | sg-d | partly open |
| utilization | 45% at the start | 53.30% of the core, macros included | sg-d | noted |

Release 1.2.1's change has its own sign-off (signoff/amux_length_field.toml), which was not run
on these layouts: run sg-c was stopped during it, and its layout of commit 2a95f6f would have
failed as release 1.1's did. On the layout of commit 7b9ee82 the ECO stage adds 20 cells (goal
38), moves none and reroutes 63 nets (goal 118), with 132 endpoints behind the change at worst
setup +0.898 ns and hold +0.264 ns in the stage's own timing. The last sign-off of release 1.2.1
is run sg-a's, of the RTL before the packer's mends.

### Release 2.0 (final DEF 3b2c9f67...bc14)

| target | limit | measured | run | state |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | not ended; 15 checks passed | sg-d | open |
| clk_core period | 10.0 ns, setup uncertainty 0.30 ns | 10.0 ns in func; the other clocks, scan shift and port budgets as release 1.1 | sg-d | met |
| setup, every mode and corner | slack not negative | not reported | sg-d | open |
| hold, every mode and corner | slack not negative | not reported | sg-d | open |
| slew, capacitance and fanout | Liberty's and the constraints' | not reported | sg-d | open |
| clock-net slew (set_max_transition -clock_path, both modes) | 0.45 ns | on the flow's extraction 0.457 ns at ss on clk_core_trunk_net_32 (macro_clock_tap_17/A, 5 pins over); on the sign-off's extraction not measured on this layout (0.447 ns on the layout before the tap repeaters changed, run ow-b) | sg-d | missed on the flow's extraction |
| insertion delay at ss | 3.5 ns clk_core, 3.0 ns others, within 0.15 ns | 3.636 (clk_core), 3.115 (clk_cell), 3.157 (clk_pkt), 3.020 (clk_ring) | sg-d | missed: clk_pkt +0.157 ns |
| skew within a domain, every corner | 0.6 ns | 0.554 ns clk_core and 0.463 ns clk_cell at ss | sg-d | met |
| SRAM clock offsets at ss | -0.5 ns from the clk_core mean, each within 0.15 ns | 18 of 18 within (`make check-skew-schedule` passes) | sg-d | met, estimate |
| hold buffers | under 8% of standard-cell area | 0.20% | sg-d | met |
| bench at 10 ns, coverage, DRC, LVS, antenna, IR drop, power | pass, clean, 3% | bench 18 of 18, coverage, LVS and power passed; DRC and IR drop had not reported | sg-d | partly open |
| utilization | 45% at the start | 53.44% of the core, macros included | sg-d | noted |

### Release 2.1 (final DEF dcc8f6bf...e170)

| target | limit | measured | run | state |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | `SIGNOFF PASS amux_core100_lp: 30 passed` | sg-d | met |
| power on the workload at tt (the goal of release 2.1) | at most 145 mW | 142.37 mW | sg-d | met |
| setup, every mode and corner | slack not negative | +0.082 ns | sg-d | met, estimate |
| hold, every mode and corner | slack not negative | +0.053 ns | sg-d | met, estimate |
| slew, capacitance and fanout | Liberty's and the constraints' | 19 of 19 items passed | sg-d | met |
| clock-net slew (set_max_transition -clock_path) | 0.45 ns | 0.422 ns at ss on the flow's extraction (a clk_pkt gate clock pin of the packet input FIFO); the check on the sign-off's parasitics was not run on this layout (0.421 ns on an earlier candidate, run ow-b) | sg-d | met on the flow's extraction |
| insertion delay at ss | 3.5 ns clk_core, 3.0 ns others, within 0.15 ns | 3.697 (clk_core), 3.090 (clk_cell), 2.940 (clk_pkt), 2.979 (clk_ring) | sg-d | missed: clk_core +0.197 ns |
| skew within a domain, every corner | 0.6 ns | 0.530 ns clk_core at ss | sg-d | met |
| SRAM clock offsets at ss | -0.5 ns from the clk_core mean, each within 0.15 ns | 16 of 18 within; u_pms.g_ram[1] clk0 +0.162 ns and u_tpl.g_ram[0] clk1 +0.182 ns off their offset (`make check-skew-schedule`) | sg-d | missed, estimate |
| hold buffers | under 8% of standard-cell area | 0.29% | sg-d | met |
| DRC, LVS, antenna, routing, IR drop, bench, coverage | pass, clean, 3% | all passed in the sign-off run | sg-d | met |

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
  reference model. All twelve runs pass on the RTL (run sg-d's bench check of release 1.1).
- The RTL mends (runs/rtl_mends.rst, runs/cu_timer.rst, runs/egress_pending.rst,
  runs/packer_order.rst): ring-local frames answered by the node and never refused busy, CU
  timers that keep the timeout in force at their start, full cells that wait in the store, a
  pending list of eight of them, two copy buffers that free the data path's wait on a listed
  cell, an expired CU timer that takes the free send engine under reverse-path overload within
  the bound that the interface's CU timer bullet states, expired timers taken in the order found,
  and a padded cell that never leaves ahead of its connection's own listed full cell. The rules
  bench (tb/rules_tb.sv, tb/rules_own_order.sv) fails on the RTL before each and passes after, on
  rtl/ and on the grades' copies, in CI, and tb/pending lists no miss.
- The flow from synthesis to GDS: scan insertion and stitching, placement with the reset trees
  and the SRAM read capture cells beside their pins, the designed clock structure with cloned
  gates and spans ended by load, buffers at the SRAM inputs, global and detailed routing, repair
  on extracted wires with a second clock trim, fill, and the final DEF, netlists, LEF abstract,
  per-corner SPEF and Liberty views, and the GDS streamed by KLayout.
- Clock nets of every layout within the constraints' fanout of 20 (flow/eco.tcl, "Wide trunk
  nets"), and the grades' long clock tap nets and SRAM feeds cut to segments of at most 650 um
  (runs/packer_order.rst, "Clock nets").
- The hand-off views of all four releases are committed in views/, views/length_field/,
  views/core100/ and views/core100_lp/, copied from the layouts of commit 7b9ee82.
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
  gates and two bank gates, and the gated wrapper's unit bench in CI. Findings 16 and 17 each
  have a row in doc/design_review.rst.
- The SRAM reads: every read is pin, enable mux and register, about 20 um (runs/sram_reads.rst,
  `make check-sram-reads`).
- The reset distribution as designed buffer trees (runs/reset_tree.rst), equivalence of the placed
  netlist (runs/equivalence.rst, `make equiv-bad`), and mutants answered with better tests
  (runs/mutants.rst; survivors 11, 17 and 25 are equivalent by reasoning).
- The landing test: `bash .ci/run` on a clean clone with an empty HOME (see below for the commit
  it last passed on).

Open:
- Release 2.0 misses two targets on its layout (runs/packer_order.rst, "Clock nets"): clk_pkt's
  insertion delay at ss is 3.157 ns against 3.0 +/- 0.15 (the mean already stood at 3.162 ns at
  the ECO stage's first trim, with no root delay cell to take out), and clk_core_trunk_net_32
  reads 0.457 ns of slew at ss on the flow's extraction against the clock-path limit of 0.45 ns
  (0.447 ns on the sign-off's extraction of an earlier candidate layout; not measured on the delivered one). A setting that moved the SRAM feed taps at the end of that net onto the next
  trunk net put five SRAM pins off plan and was taken out.
- Release 2.1 misses two targets on its layout: clk_core's insertion delay at ss is 3.697 ns
  against 3.5 +/- 0.15 (3.696 ns after the ECO stage's first trim, which held back 782 early
  leaves toward the latest register), and two SRAM clock pins stand +0.162 and +0.182 ns off
  their offset from that mean (u_pms.g_ram[1] clk0, u_tpl.g_ram[0] clk1; 0.15 allowed). Both
  call for a change to the clock stage, which was not tried.
- The generated integration tables and skew schedules in doc/ were not made again: they still
  come from runs pd-b and ct-a, of layouts of the RTL before the packer's mends, and the
  sentences around them in doc/integration.rst and doc/skew_schedule.rst still say so. Release
  2.0's scan shift check was not rerun after it failed to build from a wrapper make call.
- Release 1.2.1 has no sign-off on the delivered layouts, and no whole `make signoff` and no
  `--release` run were made on the delivered flow (commit 7b9ee82). The last whole sign-off that
  ended is run sg-a's, of commit e13431a, whose RTL lacks the packer's mends.
- When the cells of many connections fill in step (4-byte minicells to connections 0 to 63 in
  turn) the egress runs at 36.8 to 36.9 clk_cell cycles per cell, a miss of the requirement's 26
  for such traffic that the specification now states ("Data flow").
- The packer's expiry FIFO holds 64 entries, one per connection. An entry passed over keeps its
  place until it reaches the head, so with all 64 in use a new expiry waits for the scan's next
  round, and its order against the others is not kept. No run reached that case.
- cu_own_order catches the fault it was written for on about six draws in ten (seeds 1, 2, 3, 4,
  5 and 7 of its default 1 to 8 on the packer before the mend). It checks order and delivery at
  the ports, not the moment of each take.
- The rules bench's path allowance for the padded cell (18 core and 6 clk_cell cycles) is not
  seen to matter: the smallest margin of every run is larger than the whole path, so a run with
  3 clk_cell cycles passes too.
- The rules bench's cu_overload run measures from the latest allowed expiry, so a padded cell
  that waited up to a tick period and 128 core cycles too long would still pass.
- No hand mutants were written for the copy buffers or the expiry FIFO. The hand mutants of the
  CU timer lines (tests/mutants/cu_timer) run by hand, not in CI. Mutant 11 of the wait flag (the
  pushed entry left out) passes every rules-bench run and is caught only by the reverse unit
  bench's check of the flag in every cycle; by reasoning from the RTL, not proven, it changes
  the ports' timing by a cycle at most and never the order of cells (runs/packer_order.rst).
- Release 1.1's setup margin is thin: +0.015 ns in the flow's final timing, on a read of the
  extractor's connection table that crosses the strip twice (runs/packer_order.rst, "Layouts").
  Its placement was not changed.
- The seed sweep ran 120 of 120 runs (seeds 1 to 10 of the twelve runs) at commit 9271104, not on
  the current RTL, and not the 20 seeds of sweep2.
- The register bank gates of runs/power.rst other than the free-list links and the closed-queue
  descriptors (the free-page map, the bundle fields and the builder's sequence numbers, about
  8 mW more) are not in release 2.1: with them the layout missed setup (runs/release-2.1.rst,
  grade/core100_lp/bank_gates.patch). The CU timer scan still reads the partial-cell store on
  every free cycle (0.93 mW of edge power at most; runs/power.rst).
- The repair stages of every release work on the router's extraction, which reads some wires
  about 25% lighter than sign-off (runs/extraction.rst). Releases 1.1 and 2.1 end in a slew ECO
  on sign-off's extraction, and release 2.0's slew ECO and release 1.2.1's change stage hold their
  nets to three quarters of a limit.
- The grade's RTL keeps release 1.1's reset value of TICK_DIV (83), which gives a 0.84 us tick at
  100 MHz. The chip's software must write the grade's settings from the integration notes.
- Release 1.2 (aabc007) stays `SIGNOFF OPEN` on nets_rerouted (126 against 118); release 1.2.1
  replaces it. Release 1.2.1 leaves 14 buffers and inverters of the old template-store path
  without a load.
- Sign-off's draw of mutants may miss the new lines of a change. The four mutants of
  `make length-field-mutants` cover release 1.2.1's on the RTL, and the hand mutants of
  runs/rtl_mends.rst and tests/mutants/cu_timer the lines of the earlier mends (run by hand, not
  in CI).
- The clock budget review of the cloned structure (doc/design_review.rst, "Clock budget review")
  left four findings open: trunk nets up to 0.43 ns of slew where their routes detour, no
  clock-path slew limit for the project's clock slew check to judge at 83.33 MHz, feed wires
  outside the span rule, and clk_core's mean following its latest branch with no root cell in
  reserve. The grades' long tap nets and SRAM feeds are now cut after the routed repair, which
  the clock stage does not foresee: the far registers' insertion and the repair's timing are
  those of the ECO stage's own trims, and no clock-stage change was tried.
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

The landing test (`bash .ci/run` on a clean clone with an empty HOME and CI=true) passed 15 of 15
steps on commit 2a95f6f, in about 45 minutes at nice 19 beside run sg-c. The later commits change
flow/eco.tcl, which CI does not run, the views (unchanged in content by commit 7b9ee82), the
final DEF sums, the records and the documents.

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
| `make rules-bench`, `make rules-bench-core100`, `make rules-bench-core100-lp` | the rules bench's ten runs (tb/rules_tb.sv, tb/rules_own_order.sv) on rtl/ and on the patched copies of releases 2.0 and 2.1, each over its own seed list (tb/rules.sh), with any miss that tb/pending lists printed and not failed |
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
