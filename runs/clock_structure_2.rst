clock_structure_2: the designed trunks trimmed on extracted wires
================================================================

These runs continue the designed clock structure of run clock_structure. Each is `make final` in
a separate build of the working tree (BUNDLES 16, four threads) from the placement of signoff5,
then `make check-clock-tree check-skew-schedule` and
`signoff run signoff/amux.toml --only slack,electrical,clocks` on the final layout. Stage delays
and latencies are at ss without derates, from the final SPEF.

The flow on main takes a2 (commit 0e192e4). The scripts of a3 to a8 are kept as patches against
that commit in runs/clock_structure_2/ (`git apply runs/clock_structure_2/a5.patch`, then
`make final`). a6's patch was written back after the run from a7's scripts, with the two settings
of its hold-back (the latest register as reference, 0.5 ns) restored.

Causes found in clock_structure
-------------------------------

- The repair stage could not remove the root delay cells of clk_cell and clk_ring. The resizer
  refuses a buffer on a port's net or a constrained one (RSZ-0097), so clk_cell stayed at
  3.196 ns. Delay cells are now taken out by hand in the database (the input net joined to the
  loads, the cell and its output net removed).
- Every clk_core register sat behind three to five balance delay cells, about 1.3 ns, padded at
  the clock stage to the latest branches. Extraction then made each trunk stage about 0.07 ns
  slower than its estimate (0.482 to 0.549 ns on average) and the whole tree 0.3 to 0.4 ns later,
  with no delay cell at the root of clk_core to take out.
- The placer puts a clock gate by its enable logic. Gates lay up to 600 um from their registers,
  and their branch nets were among the latest and slowest.

Changes, attempt by attempt
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - run
     - change
   * - a2
     - Gates moved to the centroid of their registers before the taps are formed. Balance cells
       on branches that come out late on the extracted wires are taken out in the repair stage
       where the branch's earliest register stays above the domain's first percentile. SRAM
       feeds hang on trunk spans 0.7 ns ahead of plan (0.4 before), so that the trim after the
       last detailed route has delay cells to take out. Root delay cells removed by hand.
   * - a3
     - The repair stage also takes balance cells out, or makes them smaller, while a domain's
       mean is above its target and the branch's earliest register stays within 0.55 ns of the
       late ones. A gate with up to three leaves drives them itself (a branch buffer for one leaf
       only added a stage). Trunk nets at double spacing without double width.
   * - a4
     - Late branches lose balance cells even where their early registers then come early, and
       the early leaves are held back again in the same rounds. Gates drive at most two leaves.
   * - a5
     - A gate on the trunk takes the span ahead of the nearest one where it passes within
       250 um. Gates drive up to three leaves again.
   * - a6
     - Root delay cells set after a detailed route, each change routed before the next reading.
       Leaves held back to 0.5 ns below the latest register rather than the 99.5th percentile.
       A gate drives two leaves, or three in one square.
   * - a7
     - As a6, with the leaves held back to 0.55 ns below the 99.5th percentile again.
   * - a8
     - As a7, with each gate moved to the middle of its registers' bounding box (at the height of
       the register nearest it) rather than their centroid, to halve the stage gate's longest
       branch net.

Results
-------

Mean register latency at ss in ns, with the skew (latest less earliest) in brackets, then the
sign-off figures of the final layout.

.. list-table::
   :header-rows: 1

   * - run
     - clk_core (3.5)
     - clk_cell (3.0)
     - clk_pkt (3.0)
     - clk_ring (3.0)
     - SRAM offsets
     - setup
     - slew at ss
   * - clock_structure
     - 3.824 (0.739)
     - 3.196 (0.458)
     - 3.106 (0.513)
     - 3.098 (0.212)
     - 14 of 18
     - -0.152
     - 127 pins
   * - a2
     - 3.748 (0.714)
     - 3.040 (0.331)
     - 3.263 (0.586)
     - 2.958 (0.121)
     - 18 of 18
     - met
     - 57 pins
   * - a3
     - 3.551 (0.769)
     - 3.030 (0.502)
     - 3.073 (0.541)
     - 2.983 (0.220)
     - 18 of 18
     - met
     - 139 pins, 2 over capacitance
   * - a4
     - 3.555 (0.942)
     - 3.186 (0.340)
     - 3.682 (0.594)
     - 2.990 (0.327)
     - 18 of 18
     - -1.190
     - 66 pins
   * - a5
     - 3.475 (0.656)
     - 3.037 (0.522)
     - 3.422 (0.530)
     - 2.996 (0.333)
     - 18 of 18
     - -0.002
     - 27 pins
   * - a6
     - 3.856 (0.757)
     - 3.000 (0.339)
     - 3.005 (0.556)
     - 2.983 (0.327)
     - not run
     - not run
     - not run
   * - a7
     - 3.555 (0.942)
     - 3.000 (0.340)
     - 2.990 (0.594)
     - 2.984 (0.327)
     - 18 of 18
     - -1.281
     - 65 pins
   * - a8
     - 3.693 (0.758)
     - 2.946 (0.303)
     - 3.304 (0.643)
     - 2.878 (0.314)
     - 18 of 18
     - met
     - 53 pins, and 1 at tt

What the runs showed
--------------------

- a2 met setup and hold and put all 18 SRAM clock pins within 0.08 ns of plan, but left
  clk_core 0.25 ns over and its latest branches (the 317-register stage gate, whose north-lane
  leaves hang on a branch buffer 1 mm away, and the row gates of the cell egress FIFO behind five
  balance cells) 0.7 ns after the earliest.
- a3 met every insertion target, with clk_core skew 0.77 ns. Its routed repair kept a round with
  236 pins at the limits (a2's ended with 2), and sign-off found 139 slew misses on data nets
  (antbuf71924/A 2.29 ns against 1.5) and two drivers over their capacitance limit. The repair's
  course depends on its starting point, which the lower clk_core latency had moved.
- a4's gates with three or four leaves took a branch stage, which made clk_pkt 0.68 ns late, and
  the template store's port 1 read missed setup by 1.19 ns.
- a5 left one latest group, the far east packet egress FIFO gates, and clk_pkt 0.42 ns over. Its
  repair stage added two root delay cells to clk_pkt on nets that had no wires yet, which timed
  0.39 ns early. A gate driving three leaves far apart reached 0.82 ns of slew.
- a6 held back almost 900 leaves a round. Each round raised the latest register, which the next
  round then took as its reference, and clk_core ended at 3.856 ns. Its figures are the repair
  stage's own reading after its detailed route (a7 showed that reading equal to the final
  checks), since the final checks and sign-off were not run.
- a7 met every insertion target and put the root delay cells right on the routed wires (the
  final checks equal the repair stage's reading), but the stage gate's north-lane branch reached
  4.22 ns, so clk_core's skew was 0.94 ns, and the template store's port 1 read missed setup by
  1.28 ns. That read runs from dout1 at the top of the macro through about 20 repair buffers
  (6.5 ns) to p1_rdata, and it passed or missed with the repair's course in every run.
- a8's gate moves made clk_pkt 0.30 ns late and did not bring the stage gate's tail in.

Choice and what is left
-----------------------

The flow takes a2. Of the attempts that meet setup and hold without a capacitance miss (a2 and
a8) it misses the fewest checks, since a8 also breaks the skew bound of clk_pkt (0.64 ns) and the
slew limit at tt, and it puts every SRAM clock pin on its offset. It leaves clk_core 0.25 ns and clk_pkt 0.26 ns
over their targets, clk_core's skew at 0.71 ns against 0.6 at ss, and 57 slew misses at ss, most
on gated clock nets (the stage gate's branches at 0.59 ns, and packet egress FIFO gates driving
four leaves at 0.55 ns). These stay in signoff/pending. What limits them:

- u_extractor.u_stage_gate clocks 317 registers spread over the south lane, the center band and
  the north lane. Its branch buffers sit at the gate, so the north-lane branch drives 1 mm of
  wire, and that branch sets the latest latency of clk_core in every attempt (3.71 to 4.22 ns).
  A branch per lane placed in its lane needs the gate's own net to reach it, which breaks the
  gate's slew, so the register placement of that stage is the cause.
- A gate driving its leaves itself saves a stage but breaks the slew limit beyond two leaves,
  and a branch stage makes clk_pkt late (a4). The packet FIFO words of both domains sit on this
  edge.
- The routed repair's course changes with the clock latencies it starts from. The u_tpl port 1
  read and the data-net slews moved by up to 1.3 ns and by a hundred pins between attempts with
  the same placement.

Not run for these attempts: the whole sign-off, the bench on the final netlist, equivalence,
DRC, LVS and antenna. They run in the release run on the flow with a2.

