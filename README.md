# Diopside-AMUX

Diopside-AMUX is the Iub AAL2-to-IP multiplexer block of a cell-site backhaul pseudowire chip. It
takes AAL2 minicells out of ATM cells from the ATM-layer neighbour, gathers them into UDP bundles
for the Ethernet MAC, and turns the bundles that come back into cells again. It is one flat level,
`amux`, in sky130hd: four asynchronous clocks (clk_core at 83.33 MHz), nine 512x32 SRAM macros and
about 42,000 standard cells after synthesis, placed in a 5:1 strip between its two neighbours.

![Placement of amux](doc/img/placement.png)

The picture is the placed layout of run `run2` (commit 7454bbb, `make place`, then `make picture`).
The north row holds the page pool and the template store, the south row the partial-minicell and
partial-cell stores.

**The block is not signed off.** It has been taken through synthesis and placement; clock trees,
routing, GDS and the whole sign-off run are the next work.

## Targets and results

Layout figures come from run2 at commit 7454bbb, function figures from the sign-off run at 23d3ebd. "Run" names the record in `runs/`.

| target | limit | measured | run | state |
|---|---|---|---|---|
| bench, 12 runs on the RTL | BENCH PASS | 12 of 12 pass | signoff `--only design,bench` | met |
| ingress cells | at most 26 clk_cell cycles per cell | 26.000 | bench run workload | met |
| egress cells | at most 26 clk_cell cycles per cell | 26.000 | bench run workload | met |
| line and branch coverage | 90% | passed | signoff `--only coverage` | met |
| mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, and 18 of 20 in control | signoff `--only mutants` | met |
| cells after synthesis | about 38,000 (BUNDLES 16 to 48) | 42,013 at BUNDLES 16 | run2 | over, see below |
| setup at ss_100C_1v60, placed, ideal clocks | clk_core slack no worse than -0.6 ns | clk_core +0.914 ns, others met | run2 | met |
| half-cycle SRAM read slack at placement | positive | +2.50 ns (ideal clocks, no offset; estimate) | run2 | met |
| utilization after placement | 45% start | 51% | run2 | noted |
| placed netlist equal to the RTL | proved | EQUIVALENT, scan_en held at 0 | run2 | met, see runs/run1.rst |
| insertion delay, skew, offsets, hold buffers, IR drop, DRC, LVS | specification's Targets | not measured | none | open |

The cell count is over the specification's estimate at the smallest accepted BUNDLES. The bundle
state, the closed-packet queues and the page links are flops, and the two packet FIFOs hold 32
words each in flops; runs/sizing.rst gives the figures by unit.

## What is closed and what is open

Closed:
- The specification, the interface description and the design review table (doc/).
- Both Murphi models (`make model`, run outside CI), doc/models.rst.
- The whole RTL at full size and the self-checking testbench with its reference model. All twelve
  runs pass, both throughput figures are at 26.000, coverage and mutants pass.
- The landing test: `bash .ci/run` on a clean clone with an empty HOME takes about 11 minutes. It
  passed all six steps at commit dc808a4 with BUNDLES 16, and gave run2's figures again (42,013
  cells, clk_core +0.914 ns), so the flow repeats exactly at four threads.
- Constraints for `func` and `shift`, synthesis, floorplan, power grid, scan insertion and
  placement, with placed timing inside the 5% mark at ss, and a placed netlist proved equal to the RTL.

Open:
- Six mutants survive the bench (four over all modules, two in control logic); the check passes, and
  runs/rtl_bench.rst lists each with what a test would need.
- Equivalence of the placed netlist with the RTL passes on run2, but the checker reports 55,476
  candidate instances as dropped, which has not been traced yet (runs/run1.rst). The job also
  takes an X of the RTL as either value, because some reads in the RTL run past the end of an array.
- The planned -0.5 ns macro clock offset is kept, although run2 shows that a zero offset leaves more
  margin on the macro inputs; the first clock-tree run decides (runs/run2.rst).
- Clock trees, routing, ECO, GDS, LEF, timing views, the skew schedule and the whole sign-off run.
- The top-level bench runs at BUNDLES 16 only; the unit benches run at 16, 32 and 48.
- The locked limits give `cells = 76000`, twice the specification's estimate of 38,000.

## Using the repository

Tools needed: the machine's `signoff` command (the project's sign-off), Verilator, OpenROAD and the
flow tools listed in tools/README.rst, with the sky130A PDK in `$PDK_ROOT` and OpenROAD-flow-scripts'
sky130hd platform in `$FLOW_HOME`. Every tool-specific command line lives in tools/.

| command | what it does |
|---|---|
| `make ci` | the landing test (`.ci/run` calls it): sign-off checks lock, design, bench, coverage and mutants, the flow through placement, the floorplan check and its bad case, equivalence, and `signoff run --early` on the placed DEF |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone only when its inputs' content changes |
| `make model` | the Murphi models (needs Debian's rumur) |
| `make checks`, `make xcheck` | the project's own checks of the targets that the sign-off command does not measure |
| `make picture` | the README picture from the placed layout |

`build/` should be a link to a folder outside the checkout (for example under /var/cache).
