Release 2.1: power recovery on the 100 MHz grade
================================================

Release 2.1 is release 2.0 with a clock gate on each of the 18 SRAM clock pins, built by the same
flow in build/amux_core100_lp from the grade's RTL and one more patch (grade/core100_lp/rtl.patch).
Its goal is power_mw at most 145 on the workload at tt, against release 2.0's 186.6 mW (run
release-2.0a). The analysis before any RTL change is in runs/power.rst, and the extraction study
behind the slew ECO's new settings in runs/extraction.rst.

Builds
------

Each build below ran the whole flow from synthesis at four threads. The sign-off figures come
from ``signoff run signoff/amux_core100_lp.toml --only ...`` on the build's final layout, or from
a whole run where the table says so.

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 12 30

   * - build
     - RTL and settings
     - power_mw
     - setup
     - result
   * - lp-a1
     - SRAM port gates; release extraction, slew share 0.75
     - 140.67
     - +0.126 ns
     - whole sign-off (run lp-full1): 29 passed; rebuilt and record failed only because no views
       or record row existed yet
   * - lp-b1
     - SRAM port gates and 240 bank gates (free-list links and map, bundle fields, closed-queue
       descriptors, builder sequence numbers); correlated extraction, share 1.0
     - 127.40
     - -0.238 ns
     - slack and electrical failed
   * - lp-b2
     - lp-b1 without the free-page map and sequence number gates
     - not run
     - -0.854 ns (flow)
     - stopped after the routed repair
   * - lp-s
     - SRAM port gates; correlated extraction, share 1.0, net splitting
     - 140.66
     - +0.135 ns
     - slack, electrical (19 of 19), clocks (28 of 28) and power passed
   * - lp-b3
     - SRAM port gates, free-list link gates and closed-queue descriptor gates; correlated
       extraction, share 1.0, net splitting
     - 134.18
     - +0.210 ns
     - slack, electrical, clocks and power passed, and design, bench, coverage and mutants on
       its RTL; release 2.1 (grade/core100_lp/rtl.patch)

Register bank gates
-------------------

The bank gates of lp-b1 took power_mw from 140.67 to 127.40 mW (sequential 36.18 to 25.36 mW,
clock 42.23 to 39.98 mW), but the layout missed setup by 0.238 ns at ss on 20 endpoints. The worst
path ran from the packet output FIFO's read pointer synchronizer through the builder's ring
access decision into u_builder.cfg_rdata, with about 3 ns of buffered wire and 0.40 ns of clock
skew against it. Sign-off also found the free-page map's gate enable, which the patch ORs with
the unit's reset, on a dont_touch net of the reset structure at 454 fF (limit 327 fF) with 2.13 ns
of slew behind it.

lp-b2 left out the free-page map gates and the sequence number gates. Its routed repair ended at
-0.854 ns on the flow's extraction, with the worst path into u_bundle_mux.deadline_next through
the bundle deadline, which the per-bundle field gates now hold in generate blocks behind a wider
read multiplexer. It was stopped there.

lp-b3 kept only the free-list link gates (128) and the closed-queue descriptor gates (32), whose
enables come from registers a few gates deep, with the SRAM port gates. Its setup closed at
+0.210 ns, and slack, electrical, clocks and power passed at 134.18 mW. The flow's own final
report had read one SRAM feed net at 0.46 ns against the 0.45 ns clock-path limit, which the
sign-off's electrical check did not confirm. Release 2.1 is lp-b3. The bank gates of lp-b1 that
it leaves out (free-page map, bundle fields, sequence numbers) stay open, and
grade/core100_lp/bank_gates.patch keeps them.

The slew ECO of lp-s and lp-b3, on sign-off's extraction and at a share of 1.0, sized one driver
in its first round and found none in its second. lp-a1, with the router's extraction and a share
of 0.75, sized 310 drivers, then 14, then more, in four rounds. The drivers that the old share
sized without need therefore keep their size in release 2.1.

Sign-off's mutant draw on lp-b3's RTL set aside mutants 9 and 13 by rule. Mutant 13 holds
u_pcs.g_ram[1].u_ram.p0_en at 1 in the csb0 term of the SRAM wrapper, which is the port select
that also enables the port's clock gate. It changes only the macro's pins while the port is idle.
Mutant 9 holds the test enable of an extractor clock gate at 0. The survivors are those of
release 2.0 (11, 17, 25 and 102), none in changed code.

Release run release-2.1a
------------------------

``make signoff SIGNOFF_JOBS=10`` on a clean clone of commit 43773e4 built the three layouts side by
side and checked release 1.1's final DEF (7db55303...c7494) and release 2.0's (b07db3d3...1904)
against their release runs, both equal. Release 2.1's final DEF (d3b9659b...c1ad) equals lp-b3's.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - release
     - sign-off
     - project checks beside the run
   * - 1.1
     - ``SIGNOFF PASS amux: 30 passed``
     - all passed, every bad case failed as it must
   * - 1.2.1
     - ``SIGNOFF PASS amux_length_field: 31 passed``
     - all passed. The dead chains' power step ran beside the run whose power table it reads and
       failed on the missing file; run after it on the same build it gave 25 gates, 0.092 uW and
       225.22 um2, as in release-1.2.1a (step order fixed in 46e2272)
   * - 2.0
     - ``SIGNOFF PASS amux_core100: 30 passed``
     - all passed, the pin check's bad case failed as it must
   * - 2.1
     - ``SIGNOFF PASS amux_core100_lp: 30 passed`` (goals 4 of 4, power_mw 134.18)
     - two misses: the skew schedule and the clock slew check (below). Insertion and skew, hold
       buffers, utilization, scan shift, SRAM reads, the four-state runs, the gated wrapper's
       unit bench (seeds 1 to 3) and its bad case passed

The release run of release 2.1, ``signoff run signoff/amux_core100_lp.toml --release`` as the last
step, ended ``SIGNOFF PASS amux_core100_lp: 31 passed`` (the record check against runs/signoff.csv
among them; not applicable: frozen, levels, faults). make exited 2 for the two misses below and
the dead chains' power step.

The two misses of release 2.1 are both on the SRAM clock feeds, and both come from reading the
final layout with sign-off's extraction, which release 2.1's final SPEF files now carry:

::

   u_pms.g_ram[0].u_ram.u_macro/clk0   3.000   3.151  -0.289  +0.211  ...  FAIL
   skew_schedule: 1 misses
   func   ss_100C_1v60  clk_core   18982   0.458   0.45     1  FAIL     macro_clock_driver_4/A
   clock_slew: 2 of 24 rows missed

The SRAM clock trim at the end of the routed repair (flow/eco.tcl) sets every pin within 0.1 ns
of its plan on the router's extraction, which reads the long feed wires lighter than sign-off's.
On sign-off's extraction one pin comes 0.211 ns late against the 0.15 ns tolerance, and one feed
wire into its pin buffer has 0.458 ns of slew at ss against the 0.45 ns clock-path limit. The feed
cells are dont_touch, so the slew ECO leaves them as they are. The project checks of release 2.0
read the flow's own lighter SPEF files and so did not see such differences. The fix is to run the
SRAM clock trim, and to size the feed drivers, on sign-off's extraction under
``EXTRACTION_SETUP=correlated``. It was not made in this release run. We did not run the project
checks on build lp-b3 before the release run, where they would have shown both misses.
