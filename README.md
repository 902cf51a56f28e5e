# Diopside-AMUX

Diopside-AMUX is the Iub AAL2-to-IP multiplexer block of a cell-site backhaul pseudowire chip. It
takes AAL2 minicells out of ATM cells from the ATM-layer neighbour, gathers them into UDP bundles
for the Ethernet MAC, and turns the bundles that come back into cells again. It is one flat level,
`amux`, in sky130hd: four asynchronous clocks (clk_core at 83.33 MHz), nine 512x32 SRAM macros and
about 42,000 standard cells after synthesis, placed in a 5:1 strip between its two neighbours.

![Routed layout of amux](doc/img/routed.png)

The picture is the routed layout of run `signoff2` (commit 9618f5e, `make final`, then
`make picture-final`). The north row holds the page pool and the template store, the south row
the partial-minicell and partial-cell stores; the clock root is east of the south row.

**The block is not signed off.** It has been taken through every stage to GDS, and the whole
sign-off has run on the routed layout in both modes at every corner (signoff2: 23 checks pass, six
fail). The misses are listed below and in signoff/pending, each with its figure.

## Targets and results

Figures come from run signoff2 at commit 9618f5e (`make signoff`: the sign-off command and the
project's checks on the final layout) unless the row names another run. "Run" names the record in
`runs/`. Timing is at ss_100C_1v60 with extracted parasitics, 5% OCV and the locked uncertainty.

| target | limit | measured | run | state |
|---|---|---|---|---|
| bench, 12 runs on the RTL | all pass | 12 of 12, and 24 of 24 on the synthesized and final netlists | signoff2 | met |
| ingress and egress cells | at most 26 clk_cell cycles per cell | 26.000 and 26.000 | signoff2 | met |
| line and branch coverage | 90% | 98.4% and 97.3% | signoff2 | met |
| mutants caught | 85% of 30, 70% of 20 in control | 25 of 30 (83.3%), 18 of 20 | signoff2 | open |
| cells after synthesis | about 38,000 | 42,004 at BUNDLES 16 | signoff2 | over, see below |
| setup, every mode and corner | slack not negative | -0.058 ns on one half-cycle SRAM read, all else met | signoff2 | open |
| hold, every mode and corner | slack not negative | +0.054 ns | signoff2 | met |
| slew, capacitance and fanout | Liberty's and the constraints' | 23 pins over 0.5 ns at ss | signoff2 | open |
| clock pin slew at typical | 150 ps | 194.7 ps, 17 pins over | signoff2 | open |
| insertion delay at ss | 3.5 ns clk_core, 3.0 ns others | 4.530, 3.075 (clk_cell), 4.028 (clk_pkt), 3.019 (clk_ring) | signoff2 | open for clk_core and clk_pkt |
| skew within a domain, every corner | 0.6 ns | 0.506 ns clk_core at ss, 0.392 ns the most of the others | signoff2 | met |
| SRAM clock offsets at ss | -0.5 ns, each within 0.15 ns | 16 of 18 within, u_pool.g_ram[2] and [3] clk1 +0.162 and +0.444 ns off | signoff2 | open |
| hold buffers | under 8% of standard-cell area | 0.80% | signoff2 | met |
| static IR drop | 3% per rail | 1.14% (20.5 mV) | signoff2 | met |
| DRC (kit deck) and LVS | clean | 1 npc.2 marker; LVS clean | signoff2 | open |
| antenna | clean | 1 net into an SRAM data pin | signoff2 | open |
| routing | no open, short or rule violation | clean, 5.94 m of wire | signoff2 | met |
| crossings, equivalence, structure | pass | pass (4,327 crossings under 7 schemes) | signoff2 | met |
| utilization | 45% at the start | 51.7% of the core, macros included | signoff2 | noted |

The cell count is over the specification's estimate at the smallest accepted BUNDLES. The bundle
state, the closed-packet queues and the page links are flops, and the two packet FIFOs hold 32
words each in flops; runs/sizing.rst gives the figures by unit.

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
  SRAM offsets, global and detailed routing, antenna diodes, repair on extracted wires, fill, the
  final DEF, netlists, LEF abstract, per-corner SPEF and the GDS streamed by KLayout.
- The whole sign-off and the project's checks (`make signoff`), run twice on the routed layout
  (runs/signoff1.rst, runs/signoff2.rst, runs/signoff.csv by `--record`).
- Skew within every domain at every corner, hold buffers, IR drop, LVS, routing, crossings and
  equivalence.
- The landing test: `bash .ci/run` on a clean clone with an empty HOME (about 12 minutes).

Open:
- Insertion delay on clk_core (4.53 ns against 3.5) and clk_pkt (4.03 against 3.0). The tree
  builder's trees are 11 to 16 stages of 0.3 to 0.5 ns at ss and vary by a nanosecond between
  placements; trials with other settings and a hand-built trunk were slower (runs/signoff1.rst).
- One setup miss of 58 ps on a half-cycle SRAM read, 23 slew misses on long nets, 17 register
  clock pins over 150 ps at typical, one antenna fault into an SRAM data pin, one npc.2 marker and
  two SRAM clock offsets that moved during the last repair. runs/signoff2.rst gives the cause of
  each and the next fixes.
- Mutants: 25 of 30 caught. Mutant 8 (the receive FIFO's ready level) survives since the
  reference model's sequence allowance became cumulative; four registers without reset survive as
  before (runs/rtl_bench.rst).
- Equivalence of the placed netlist with the RTL passes, but the checker reports candidate
  instances as dropped, which has not been traced yet (runs/run1.rst).
- The top-level bench runs at BUNDLES 16 only; the unit benches run at 16, 32 and 48.
- The locked limits give `cells = 76000`, twice the specification's estimate of 38,000.
- Timing views (Liberty per corner) of the block are not written yet; the LEF abstract is.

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
