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
