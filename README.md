# Diopside-AMUX

Diopside-AMUX is the Iub AAL2-to-IP multiplexer block of a cell-site backhaul pseudowire chip. It
takes AAL2 minicells out of ATM cells from the ATM-layer neighbor, gathers them into UDP bundles
for the Ethernet MAC, and turns the bundles that come back into cells again. It is one flat level,
`amux`, in sky130hd: four asynchronous clocks (clk_core at 83.33 MHz), nine 512x32 SRAM macros and
about 42,000 standard cells after synthesis, placed in a 5:1 strip between its two neighbors.

![Routed layout of amux](doc/img/routed.png)

The picture is the routed layout of run release-1.1c (commit fbbfab8, `make signoff` from a clean
checkout, then `make picture-final`). The north row holds the page pool and the template store,
the south row the partial-minicell and partial-cell stores. The clk_core root is east of the south
row, and the MAC pins and clk_pkt sit over P0 and P1 on the north edge.

**The block is not signed off.** Release 1.0 (commit 3baa7ec) is still the last release. Three
release runs of the 1.1 flow were made, and none ended `SIGNOFF PASS`, so
`signoff run --release` was not run (runs/release-1.1.rst):

- release-1.1a (b898979): failed only the clocks check, on eight register clock pins at 165 ps
  against 150 ps at typical under one clock gate. Gate groups are now split at 42 fF.
- release-1.1b (9c4411b): failed only DRC, 36 markers of ct.1_b (mcon length), where router
  contacts on the first SET_B port of sdfstp merged with a contact that the kit's LEF leaves out.
  Insertion, skew, setup (+0.936 ns), hold (+0.082 ns) and electrical all passed. The layout now
  reads a cell LEF copy that turns that port into an obstruction.
- release-1.1c (fbbfab8, sign-off configuration eaba0c8): `SIGNOFF FAIL`, 28 passed, DRC and LVS clean. It failed the clocks check on eight register clock pins at 153.8 ps against 150 ps at typical, all under one packet egress FIFO gate, and electrical stayed open on seven slew pins, which were listed as pending before this sign-off ran. The clocks miss has been listed since, so the same layout now reads `SIGNOFF OPEN`.

The open misses of the current flow, each in signoff/pending with its figure and cause:

- Slew at ss: RESET_B of u_packer.counter[0][12] and [13] at 0.892 ns (0.593 ns at tt) on the
  reset leaf rst_core_leaf_155, which sits 450 um from its registers across the partial-cell
  store, and clk_core_trunk_17/A at 0.516 ns in shift mode on a trunk net that the routed repair
  rerouted. The reset trees and clock nets are dont_touch, so no repair stage mends them.
- Clock slew at typical: eight register clock pins under u_pkt_out_fifo.g_entry[12].u_entry_gate.u_gate at 153.8 ps against 150 ps. The gate's group was under its 42 fF estimate but routed longer. A 36 fF split cleared it in a trial build and put clk_pkt 0.199 ns over its target.

Release 1.1 changes the causes that release 1.0 left open: every clock gate is cloned by place so
that no gate spans the strip, trunk spans end at a load limit, the clock stage counts what
extraction adds to each stage, clk_pkt enters beside its registers, each SRAM read is captured
beside its dout pin, the resets reach their registers through designed buffer trees, and the scan
enable trees are repaired on the routed layout (runs/clock_structure_3.rst, runs/sram_reads.rst,
runs/reset_tree.rst).

## Targets and results

Figures come from run release-1.1c (build of commit fbbfab8, the sign-off command and the
project's checks on the final layout), except where the run column names another run. "Run"
names the record in `runs/`. Timing is at every corner of both modes with extracted parasitics,
5% OCV and the locked uncertainty; latencies are at ss_100C_1v60.

| target | limit | measured | run | state |
|---|---|---|---|---|
| bench, 12 runs on the RTL | all pass | 18 of 18 sign-off items, and 24 of 24 on the synthesized and final netlists; 240 of 240 in a 20-seed sweep | release-1.1c, sweep2 | met |
| ingress and egress cells | at most 26 clk_cell cycles per cell | 26 and 26 | release-1.1b | met |
| line and branch coverage | 90% | 98.9% and 97.9% | release-1.1c | met |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 19 of 20 (95%) | release-1.1c | met |
| cells after synthesis | about 42,000 planned (first estimate 38,000, corrected in the specification's sizing section) | 42,004 at BUNDLES 16 | release-1.1c | planned size corrected |
| setup, every mode and corner | slack not negative | +0.487 ns | release-1.1c | met |
| hold, every mode and corner | slack not negative | +0.065 ns | release-1.1c | met |
| slew, capacitance and fanout | Liberty's and the constraints' | 7 pins over at ss (at most 0.892 ns), 3 at tt, 2 in shift mode; capacitance and fanout clean | release-1.1c | open |
| insertion delay at ss | 3.5 ns clk_core, 3.0 ns others, within 0.15 ns | 3.492 (clk_core), 3.019 (clk_cell), 3.009 (clk_pkt), 3.054 (clk_ring) | release-1.1c | met |
| skew within a domain, every corner | 0.6 ns | 0.553 ns clk_core at ss; 0.435 ns or less elsewhere | release-1.1c | met |
| SRAM clock offsets at ss | -0.5 ns, each within 0.15 ns | 18 of 18 within 0.09 ns | release-1.1c | met |
| SRAM reads | at most 2 cells and 100 um from dout pin to register | 18 ports, 12 read: every read 1 cell and about 20 um, worst slack +4.316 ns | release-1.1c | met |
| clock structure checks of the sign-off | pass | 26 of 28 (8 register clock pins at 153.8 ps against 150 ps at tt) | release-1.1c | open |
| hold buffers | under 8% of standard-cell area | 0.25% | release-1.1c | met |
| static IR drop | 3% per rail | 1.13% (20.3 mV, VSS) | release-1.1c | met |
| DRC (kit deck) and LVS | clean | clean (release-1.1b: 36 markers of ct.1_b before the cell LEF copy) | release-1.1c | met |
| antenna | clean | clean | release-1.1c | met |
| routing | no open, short or rule violation | clean, 5.77 m of wire | release-1.1c | met |
| hand-off views | committed views equal the rebuilt ones | 3 of 3 | release-1.1c | met |
| crossings, equivalence, structure, gate-level runs | pass | pass (equivalence with the cloned gates) | release-1.1c | met |
| scan shift through every chain, four-state reset runs on the RTL and the final netlist | pass | pass (10 chains; seeds 1 to 3 on the RTL and on the final netlist) | release-1.1c | met |
| power (workload at tt) | reported | 164.0 mW | release-1.1c | noted |
| utilization | 45% at the start | 51.8% of the core, macros included | release-1.1c | noted |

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
- Insertion delay and skew of every domain at every corner (`make check-clock-tree`) in
  release-1.1b and release-1.1c, and the sign-off's clock checks in release-1.1b.
- The SRAM reads: every read is pin, enable mux and register, about 20 um, with 4.4 ns or more
  of setup slack (runs/sram_reads.rst, `make check-sram-reads`).
- The reset distribution as designed buffer trees, with recovery slack no longer set by repair
  (runs/reset_tree.rst).
- Mutants answered with better tests. Survivors 11, 17 and 25 are equivalent by reasoning
  (runs/mutants.rst).
- Equivalence of the placed netlist with the equivalence checker (runs/equivalence.rst, `make equiv-bad`), and
  the sign-off's equivalence of the final netlist with the cloned gates.
- Hand-off: `make handoff`, the committed views equal to the rebuilt ones.
- The landing test: `bash .ci/run` on a clean clone with an empty HOME (see below for the commit
  it last passed on).

Open:
- `SIGNOFF PASS` and `signoff run --release`, for the slew misses listed at the top.
- The clock budget review of the cloned structure (doc/design_review.rst, "Clock budget review")
  left four findings open: trunk nets up to 0.43 ns of slew where their routes detour (under the
  0.5 ns limit, over the plan's 0.40 ns), no clock-path slew limit for the project's clock slew
  check to judge, feed wires outside the span rule, and clk_core's mean following its latest
  branch with no root cell in reserve.
- Every floorplan change moved the worst setup path between attempts (runs/clock_structure_3.rst).
  The configuration bus is held in the center band for that reason.
- The reset trees warn of crosstalk on up to 13 trunk and port nets (RSZ-9971), which no limit
  asks for and which the trees' dont_touch keeps from being buffered.
- Mutant 102 survives; the equivalence checker takes an RTL X as either value and does not pair
  registers one to one (runs/equivalence.rst).
- The top-level bench runs at BUNDLES 16 only; the unit benches run at 16, 32 and 48.
- The stricter reading of SRAM input wires (`make check-sram-antenna`) is outside `make checks`.
- The doc tables of doc/integration.rst and doc/skew_schedule.rst still come from release-1.0.

The landing test (`bash .ci/run` on a clean clone with an empty HOME and CI=true) passed all six steps at commit c209b62 in 624 s. The later commits change only records and documents.

## Using the repository

Tools needed: the machine's `signoff` command (the project's sign-off), Verilator, OpenROAD and the
flow tools listed in tools/README.rst, with the sky130A PDK in `$PDK_ROOT` and OpenROAD-flow-scripts'
sky130hd platform in `$FLOW_HOME`. Every tool-specific command line lives in tools/.

| command | what it does |
|---|---|
| `make ci` | the landing test (`.ci/run` calls it): sign-off checks lock, design, bench, coverage and mutants, the flow through placement, the floorplan check and its bad case, equivalence, and `signoff run --early` on the placed DEF |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow stages to the final DEF and GDS in `build/amux/final`, each redone only when its inputs' content changes |
| `make signoff` | every stage, then the whole sign-off (`signoff run signoff/amux.toml --record`) and the project's checks with their bad inputs |
| `make checks`, `make xcheck`, `make xcheck-final` | the project's own checks of the targets that the sign-off command does not measure: insertion and skew, the skew schedule, hold buffers, clock slew, utilization, the SRAM reads, the scan shift through every chain, and the four-state reset simulation on the RTL and on the final netlist |
| `make model` | the Murphi models (needs Debian's rumur) |
| `make handoff`, `make update-views` | the hand-off views in `build/amux/handoff` (GDS, LEF abstract, Liberty at ss and ff, netlists, SPEF, both modes' SDC), and the committed copies of the abstract and models in views/ |
| `make integration-doc DOC_RUN=NAME`, `make skew-schedule-doc DOC_RUN=NAME` | the generated tables of doc/integration.rst and doc/skew_schedule.rst, from a run's build and sign-off report |
| `make check-clock-tree CHECK_STAGE=cts` (or `route_global`), `make check-sram-reads CHECK_STAGE=route` (or `eco`) | insertion and skew, or the SRAM reads, of an earlier stage |
| `make seed-sweep SEEDS=20`, `make equiv-bad`, `make check-sram-antenna` | the bench's seed sweep, the equivalence check on a broken netlist, and the stricter reading of SRAM input wires, all outside CI |
| `make picture`, `make picture-final` | the pictures of the placed and the routed layout |

`build/` should be a link to a folder outside the checkout (for example under /var/cache).
