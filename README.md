# Diopside-AMUX

Diopside-AMUX is the Iub AAL2-to-IP multiplexer block of a cell-site backhaul pseudowire chip. It
takes AAL2 minicells out of ATM cells from the ATM-layer neighbor, gathers them into UDP bundles
for the Ethernet MAC, and turns the bundles that come back into cells again. It is one flat level,
`amux`, in sky130hd: four asynchronous clocks (clk_core at 83.33 MHz), nine 512x32 SRAM macros and
about 42,000 standard cells after synthesis, placed in a 5:1 strip between its two neighbors.

![Routed layout of amux](doc/img/routed.png)

The picture is the routed layout of the release run `release-1.0` (commit 3baa7ec, `make signoff`
from a clean checkout, then `make picture-final`). The north row holds the page pool and the
template store, the south row the partial-minicell and partial-cell stores, and the clock root is
east of the south row.

**Release 1.0 is commit 3baa7ec. The block is not signed off.** The release run ended
`SIGNOFF OPEN amux (not signed off): 29 passed; open: electrical` (runs/release-1.0.rst), and the
project's clock tree check missed two rows. The misses are:

- Insertion delay at ss: clk_core 3.748 ns against 3.5 and clk_pkt 3.263 ns against 3.0 (the
  tolerance is 0.15 ns). clk_core's latest registers hang on the north-lane branch of the
  317-register stage gate, whose branch buffer drives 1 mm of wire, and the balance cells hold
  the other registers near them. clk_pkt's FIFO word gates sit one stage deeper than its free
  registers.
- Skew of clk_core at ss: 0.714 ns against 0.6, from the same branch (4.147 ns) against the
  earliest register (3.433 ns).
- Slew at ss: 57 pins over 0.5 ns, at most 0.595 ns, on gated clock nets of clk_core (the stage
  gate's branches and leaves, packet egress FIFO gates driving four leaves) and on three data
  pins.

Each stays in signoff/pending after the attempts in runs/clock_structure.rst and
runs/clock_structure_2.rst, where the causes are worked through. `signoff run --release` was not
run, since an item is open.

## Targets and results

Figures come from run release-1.0 at commit 3baa7ec (the sign-off command and the project's checks
on the final layout), except where the run column names another run. "Run" names the record in
`runs/`. Timing is at every corner of both modes with extracted parasitics, 5% OCV and the locked
uncertainty; latencies are at ss_100C_1v60.

| target | limit | measured | run | state |
|---|---|---|---|---|
| bench, 12 runs on the RTL | all pass | 18 of 18 sign-off items, and 24 of 24 on the synthesized and final netlists; 240 of 240 in a 20-seed sweep | release-1.0, sweep2 | met |
| ingress and egress cells | at most 26 clk_cell cycles per cell | 26 and 26 | release-1.0 | met |
| line and branch coverage | 90% | 98.9% and 97.9% | fn-merge2 (8f60054); coverage passes in release-1.0 | met |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 19 of 20 (95%) | fn-merge2 (8f60054); mutants passes in release-1.0 | met |
| cells after synthesis | about 42,000 planned (first estimate 38,000, corrected in the specification's sizing section) | 42,004 at BUNDLES 16 | release-1.0 | planned size corrected |
| setup, every mode and corner | slack not negative | +0.110 ns | release-1.0 | met |
| hold, every mode and corner | slack not negative | +0.053 ns | release-1.0 | met |
| slew, capacitance and fanout | Liberty's and the constraints' | 57 pins over 0.5 ns at ss (at most 0.595 ns); capacitance and fanout clean | release-1.0 | open |
| insertion delay at ss | 3.5 ns clk_core, 3.0 ns others, within 0.15 ns | 3.748 (clk_core), 3.040 (clk_cell), 3.263 (clk_pkt), 2.958 (clk_ring) | release-1.0 | open for clk_core and clk_pkt |
| skew within a domain, every corner | 0.6 ns | 0.714 ns clk_core at ss; 0.586 ns or less elsewhere | release-1.0 | open for clk_core at ss |
| SRAM clock offsets at ss | -0.5 ns, each within 0.15 ns | 18 of 18 within 0.08 ns | release-1.0 | met |
| clock structure checks of the sign-off | pass | 28 of 28 | release-1.0 | met |
| hold buffers | under 8% of standard-cell area | 0.75% | release-1.0 | met |
| static IR drop | 3% per rail | 1.13% (20.3 mV, VSS) | release-1.0 | met |
| DRC (kit deck) and LVS | clean | clean | release-1.0 | met |
| antenna | clean | clean | release-1.0 | met |
| routing | no open, short or rule violation | clean, 5.82 m of wire | release-1.0 | met |
| hand-off views | committed views equal the rebuilt ones | 3 of 3 | release-1.0 | met |
| crossings, equivalence, structure, gate-level runs | pass | pass | release-1.0 | met |
| scan shift through every chain, four-state reset run | pass | pass (10 chains, 3 seeds) | release-1.0 | met |
| power (workload at tt) | reported | 157.5 mW | release-1.0 | noted |
| utilization | 45% at the start | 51.9% of the core, macros included | release-1.0 | noted |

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
  reference model. All twelve runs pass on the RTL and on both netlists, with the same traffic on
  each (every random draw comes from a generator of its own stream). The five failing seeds came
  from the reference model and are fixed-seed cases, and `make seed-sweep` passed 240 of 240 runs
  (runs/rtl_bench.rst, runs/seed_sweep.rst).
- The flow from synthesis to GDS: scan insertion and stitching, placement, the designed clock
  structure (trunks, taps, leaves and branch buffers built by script, trimmed on the extracted
  wires) with the SRAM offsets, buffers at the SRAM inputs, global and detailed routing, repair on
  extracted wires, fill, and the final DEF, netlists, LEF abstract, per-corner SPEF and Liberty
  views, and the GDS streamed by KLayout.
- The release run: every sign-off check passes except electrical, which is open on slew only
  (runs/release-1.0.rst; runs/signoff.csv holds its figures from `--record`).
- The SRAM clock offsets: all 18 pins within 0.08 ns of plan (doc/skew_schedule.rst).
- Mutants answered with better tests (grant-by-grant round-robin check, reset values at the ports
  after each reset): 27 of 30 and 19 of 20. Survivors 11, 17 and 25 are equivalent by reasoning
  (runs/mutants.rst).
- Equivalence: the dropped instances were tap cells. They are left out, the verdict is judged
  strictly, and every register lies in a compared cone (runs/equivalence.rst, `make equiv-bad`).
- Hand-off: `make handoff`, the committed views equal to the rebuilt ones, the skew schedule
  with gaining and paying paths, the integration notes (doc/integration.rst) and the reset test
  plan (doc/verification.rst).
- The landing test: `bash .ci/run` on a clean clone with an empty HOME (see below for the commit
  it last passed on).

Open:
- Insertion delay of clk_core and clk_pkt, skew of clk_core and 57 slew pins at ss, as listed at
  the top.
- Mutant 102 survives; the equivalence checker takes an RTL X as either value and does not pair
  registers one to one (runs/equivalence.rst).
- The twelve bench runs took 43 s of the sign-off, over its 40 s note, which it reports without
  failing.
- The top-level bench runs at BUNDLES 16 only; the unit benches run at 16, 32 and 48.
- The stricter reading of SRAM input wires (`make check-sram-antenna`) is outside `make checks`.
- The clock structure attempts a2 to a8 ran only slack, electrical and clocks of the sign-off;
  the whole sign-off ran on a2 alone, as the release run.

The landing test (`bash .ci/run` on a clean clone with an empty HOME and CI=true) passed all six steps at commit a8570e0 in about 16 minutes. The only later commit changes this line.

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
| `make handoff`, `make update-views` | the hand-off views in `build/amux/handoff` (GDS, LEF abstract, Liberty at ss and ff, netlists, SPEF, both modes' SDC), and the committed copies of the abstract and models in views/ |
| `make integration-doc DOC_RUN=NAME`, `make skew-schedule-doc DOC_RUN=NAME` | the generated tables of doc/integration.rst and doc/skew_schedule.rst, from a run's build and sign-off report |
| `make check-clock-tree CHECK_STAGE=cts` (or `route_global`) | insertion and skew of an earlier stage, on estimated parasitics |
| `make seed-sweep SEEDS=20`, `make equiv-bad`, `make check-sram-antenna` | the bench's seed sweep, the equivalence check on a broken netlist, and the stricter reading of SRAM input wires, all outside CI |
| `make picture`, `make picture-final` | the pictures of the placed and the routed layout |

`build/` should be a link to a folder outside the checkout (for example under /var/cache).
