# Diopside-AMUX

Diopside-AMUX is the Iub AAL2-to-IP multiplexer block of a cell-site backhaul pseudowire chip. It
takes AAL2 minicells out of ATM cells from the ATM-layer neighbor, gathers them into UDP bundles
for the Ethernet MAC, and turns the bundles that come back into cells again. It is one flat level,
`amux`, in sky130hd: four asynchronous clocks (clk_core at 83.33 MHz), nine 512x32 SRAM macros and
about 42,000 standard cells after synthesis, placed in a 5:1 strip between its two neighbors.

![Routed layout of amux](doc/img/routed.png)

The picture is the routed layout of run `signoff4` (commit c609214, `make final`, then
`make picture-final`). The north row holds the page pool and the template store, the south row
the partial-minicell and partial-cell stores; the clock root is east of the south row.

**The block is not signed off, and release 1.0 has not been made.** The last whole sign-off is
signoff5 (commit d442f81, from a clean checkout, runs/signoff5.rst): antenna is now clean and
setup and hold pass in every mode and corner, but slew and the rebuilt views failed, and DRC and
the project's checks had not ended when it was recorded. The figures of the table below are from
signoff4 (commit c609214) unless the run column names a later run. The misses are:

- Insertion delay at ss: clk_core 4.530 ns against 3.5, clk_pkt 4.033 ns against 3.0 (signoff4).
  The tree builder's trees are 11 to 16 overloaded stages. A designed structure of trunks, taps
  and leaves (runs/clock_structure.rst) brought them to 3.824 and 3.106 ns but missed setup by
  0.152 ns on an SRAM read and left clk_core and clk_cell over target, so it is not in the flow.
- Slew at ss: 22 pins over in signoff5, 15 on clk_core tree nets (0.53 to 0.70 ns against 0.5,
  cause as above) and 7 on data nets that the routed repair left (up to 0.56 ns).
- Two SRAM clock offsets at ss (u_pool.g_ram[2] and [3] clk1, +0.161 and +0.439 ns off plan in
  signoff4), because the trim ran before later reroutes.
- The committed hand-off views (views/) come from a build of commit d442f81's flow and equal those
  that signoff5 rebuilt (cmp). signoff5's own rebuilt check failed, because its clone still held
  signoff4's views.

## Targets and results

Figures come from run signoff4 at commit c609214 (`make signoff`: the sign-off command and the
project's checks on the final layout), except where the run column names a later run. "Run" names the record in `runs/`. Timing is at every
corner of both modes with extracted parasitics, 5% OCV and the locked uncertainty; latencies are
at ss_100C_1v60.

| target | limit | measured | run | state |
|---|---|---|---|---|
| bench, 12 runs on the RTL | all pass | 12 of 12, and 24 of 24 on the synthesized and final netlists; 240 of 240 in a 20-seed sweep | fn-merge2 (8f60054), sweep2 | met |
| ingress and egress cells | at most 26 clk_cell cycles per cell | 26.000 and 26.000 | signoff4 | met |
| line and branch coverage | 90% | 98.9% and 97.9% | fn-merge2 (8f60054) | met |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 19 of 20 (95%) | fn-merge2 (8f60054) | met |
| cells after synthesis | about 42,000 planned (first estimate 38,000, corrected in the specification's sizing section) | 42,004 at BUNDLES 16 | signoff4 | planned size corrected |
| setup, every mode and corner | slack not negative | +0.367 ns | signoff4 | met |
| hold, every mode and corner | slack not negative | +0.052 ns | signoff4 | met |
| slew, capacitance and fanout | Liberty's and the constraints' | 16 pins over 0.5 ns at ss, all on clk_core tree nets | signoff4 | open |
| clock pin slew at typical | 150 ps | 145.5 ps | signoff4 | met |
| insertion delay at ss | 3.5 ns clk_core, 3.0 ns others | 4.530 (clk_core), 3.075 (clk_cell), 4.033 (clk_pkt), 3.019 (clk_ring) | signoff4 | open for clk_core and clk_pkt |
| skew within a domain, every corner | 0.6 ns | 0.506 ns clk_core, 0.527 ns clk_pkt at ss, less elsewhere | signoff4 | met |
| SRAM clock offsets at ss | -0.5 ns, each within 0.15 ns | 16 of 18 within; u_pool.g_ram[2] and [3] clk1 +0.161 and +0.439 ns off | signoff4 | open |
| hold buffers | under 8% of standard-cell area | 0.80% | signoff4 | met |
| static IR drop | 3% per rail | 1.14% (20.5 mV) | signoff4 | met |
| DRC (kit deck) and LVS | clean | clean | signoff4 | met |
| antenna | clean | clean | signoff5 (d442f81) | met |
| routing | no open, short or rule violation | clean, 5.94 m of wire | signoff4 | met |
| crossings, equivalence, structure, gate-level runs | pass | pass (4,327 crossings under 7 schemes) | signoff4 | met |
| scan shift through every chain, four-state reset run | pass | pass (10 chains) | signoff4 | met |
| utilization | 45% at the start | 51.7% of the core, macros included | signoff4 | noted |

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
  reference model. All twelve runs pass on the RTL and on both netlists.
- The flow from synthesis to GDS: scan insertion and stitching, placement, clock trees with the
  SRAM offsets, buffers at the SRAM inputs, global and detailed routing, repair on extracted wires, fill, and
  the final DEF, netlists, LEF abstract, per-corner SPEF and Liberty views, and the GDS streamed
  by KLayout. The skew schedule is in doc/skew_schedule.rst.
- The whole sign-off and the project's checks (`make signoff`), run four times on routed layouts
  (runs/signoff1.rst to signoff4.rst; runs/signoff.csv holds signoff4's figures from `--record`).
- Setup and hold in every mode and corner, clock pin slew, skew, hold buffers, IR drop, DRC, LVS,
  routing, crossings, equivalence, mutants and coverage.
- The landing test: `bash .ci/run` on a clean clone with an empty HOME passed all six steps at
  commit 35f1340 in about 15 minutes, with the strict equivalence verdict.

Also closed since signoff4:
- The failing seeds: all five came from the bench's reference model, not the RTL, and are now
  fixed-seed cases (runs/rtl_bench.rst). Every random draw comes from a generator of its own
  stream, so the RTL and netlist runs see the same traffic, and `make seed-sweep` passed 240 of 240
  runs (runs/seed_sweep.rst).
- Mutants answered with better tests (grant-by-grant round-robin check, reset values at the ports
  after each reset): 27 of 30 and 19 of 20. Survivors 11, 17 and 25 are equivalent by reasoning,
  102 is open (runs/mutants.rst).
- Equivalence: the dropped instances were tap cells. They are now left out, the verdict is judged
  strictly, and every register lies in a compared cone (runs/equivalence.rst, `make equiv-bad`).
- The planned size is corrected to about 42,000 cells in the specification's sizing section.
- Hand-off views (`make handoff`), the skew schedule with gaining and paying paths, the integration
  notes (doc/integration.rst) and the reset test plan (doc/verification.rst).

Open:
- Insertion delay, slew and two SRAM clock offsets, as listed at the top.
- No release run; signoff5's DRC and project checks were not recorded.
- Mutant 102 survives; the equivalence checker takes an RTL X as either value and does not pair
  registers one to one (runs/equivalence.rst).
- The twelve bench runs take about 36 s of the sign-off's 40 s budget.
- The top-level bench runs at BUNDLES 16 only; the unit benches run at 16, 32 and 48.
- The stricter reading of SRAM input wires (`make check-sram-antenna`) is outside `make checks`.

## Using the repository

Tools needed: the machine's `signoff` command (the project's sign-off), Verilator, OpenROAD and the
flow tools listed in tools/README.rst, with the sky130A PDK in `$PDK_ROOT` and OpenROAD-flow-scripts'
sky130hd platform in `$FLOW_HOME`. Every tool-specific command line lives in tools/.

| command | what it does |
|---|---|
| `make ci` | the landing test (`.ci/run` calls it): sign-off checks lock, design, bench, coverage and mutants, the flow through placement, the floorplan check and its bad case, equivalence, and `signoff run --early` on the placed DEF |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow stages to the final DEF and GDS in `build/amux/final`, each redone only when its inputs' content changes |
| `make signoff` | every stage, then the whole sign-off (`signoff run signoff/amux.toml --record`) and the project's checks with their bad inputs |
| `make checks`, `make xcheck` | the project's own checks of the targets that the sign-off command does not measure: insertion and skew, the skew schedule, hold buffers, clock slew, utilization, the scan shift through every chain, and the four-state reset simulation |
| `make model` | the Murphi models (needs Debian's rumur) |
| `make picture`, `make picture-final` | the pictures of the placed and the routed layout |

`build/` should be a link to a folder outside the checkout (for example under /var/cache).
