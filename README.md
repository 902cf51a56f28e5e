# Diopside-AMUX

Diopside-AMUX is the Iub AAL2-to-IP multiplexer block of a cell-site backhaul pseudowire chip. It
takes AAL2 minicells out of ATM cells from the ATM-layer neighbour, gathers them into UDP bundles
for the Ethernet MAC, and turns the bundles that come back into cells again. It is one flat level,
`amux`, in sky130hd: four asynchronous clocks (clk_core at 83.33 MHz), nine 512x32 SRAM macros and
about 42,000 standard cells after synthesis, placed in a 5:1 strip between its two neighbours.

![Routed layout of amux](doc/img/routed.png)

The picture is the routed layout of run `signoff4` (commit c609214, `make final`, then
`make picture-final`). The north row holds the page pool and the template store, the south row
the partial-minicell and partial-cell stores; the clock root is east of the south row.

**The block is not signed off.** It has been taken through every stage to GDS, LEF and timing
views, and the whole sign-off has run on the routed layout in both modes at every corner. In
signoff4, 26 checks pass; one antenna fault and 16 slew misses remain, and the insertion delay of
two clocks and two SRAM clock offsets miss their targets. Each miss is listed below and in
signoff/pending with its figure.

## Targets and results

Figures come from run signoff4 at commit c609214 (`make signoff`: the sign-off command and the
project's checks on the final layout). "Run" names the record in `runs/`. Timing is at every
corner of both modes with extracted parasitics, 5% OCV and the locked uncertainty; latencies are
at ss_100C_1v60.

| target | limit | measured | run | state |
|---|---|---|---|---|
| bench, 12 runs on the RTL | all pass | 12 of 12, and 24 of 24 on the synthesized and final netlists | signoff4 | met |
| ingress and egress cells | at most 26 clk_cell cycles per cell | 26.000 and 26.000 | signoff4 | met |
| line and branch coverage | 90% | 98.4% and 97.4% | signoff4 | met |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 18 of 20 | signoff4 | met |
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
| antenna | clean | 1 net into an SRAM data pin | signoff4 | open |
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
  SRAM offsets, global and detailed routing, antenna diodes, repair on extracted wires, fill, and
  the final DEF, netlists, LEF abstract, per-corner SPEF and Liberty views, and the GDS streamed
  by KLayout. The skew schedule is in doc/skew_schedule.rst.
- The whole sign-off and the project's checks (`make signoff`), run four times on routed layouts
  (runs/signoff1.rst to signoff4.rst; runs/signoff.csv holds signoff4's figures from `--record`).
- Setup and hold in every mode and corner, clock pin slew, skew, hold buffers, IR drop, DRC, LVS,
  routing, crossings, equivalence, mutants and coverage.
- The landing test: `bash .ci/run` on a clean clone with an empty HOME passed all six steps at
  commit c609214 in about 13 minutes.

Open:
- Insertion delay on clk_core (4.53 ns against 3.5) and clk_pkt (4.03 against 3.0). The tree
  builder's trees are 11 to 16 stages of 0.3 to 0.5 ns at ss and vary by a nanosecond between
  placements; trials with other settings and a hand-built trunk were slower (runs/signoff1.rst).
- 16 slew misses on clk_core tree nets, one antenna fault into an SRAM data pin, and two SRAM
  clock offsets that the repair stage reads on plan but the final extraction does not.
  runs/signoff4.rst gives the cause of each and the next fixes.
- Mutants: 26 of 30 caught, one above the bar. Four registers without reset and one inverted
  arbiter node survive (runs/rtl_bench.rst).
- On seeds other than the sign-off's seed 1, five bench runs on the RTL fail (resets seed 19:
  "cell_out: conn 2 SN 1, expected 0"; random_start seeds 22, 29, 30 and 33: a PACKETS_OUT or
  CELLS_OUT count of 0 where 1 is expected). They were seen in a seed sweep and not traced.
- The bench's random traffic depends on the order of processes in one time step, so the runs on
  the netlists do not see the same stimulus as those on the RTL.
- Equivalence of the placed netlist with the RTL passes, but the checker reports candidate
  instances as dropped, which has not been traced yet (runs/run1.rst).
- The top-level bench runs at BUNDLES 16 only; the unit benches run at 16, 32 and 48.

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
