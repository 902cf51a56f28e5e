sweep1: twenty seeds of every bench run on the RTL
==================================================

sweep1 is `make seed-sweep SEEDS=20` on the working tree at d8ab0ee, before the stimulus
streams and the scoreboard fixes of runs/rtl_bench.rst ("Failing seeds and stimulus streams")
were committed. The target builds the bench with Verilator as sign-off does, runs each of the
twelve runs of design.json once for every seed from 1 to 20 (240 runs, three at a time), and
fails if any run does not end with BENCH PASS. A crash, a missing log or a run of more than
five minutes counts as a failure. It is not part of `make ci`.

All 240 runs passed. The whole target took 4 min 37 s of wall time, about one minute of it for
the build.

::

   run             seeds passed   mean s    max s  failed seeds
   aba_bypass         20     20     2.46     3.14  none
   cps_errors         20     20     1.65     2.39  none
   pool_reserve       20     20     5.68     6.95  none
   random_start       20     20     1.78     2.21  none
   reconfigure        20     20     2.75     3.31  none
   reset_phases       20     20     4.35     5.46  none
   resets             20     20     1.33     1.74  none
   ring               20     20     1.74     2.20  none
   shared_bundle      20     20     1.75     2.13  none
   timers             20     20     1.75     2.45  none
   truncated          20     20     1.68     2.43  none
   workload           20     20     3.49     4.44  none
   seed-sweep: 240 of 240 runs finished, 0 failed, commit d8ab0ee with local changes

The times are wall times per run with three runs sharing the machine, so they are longer than
the same runs in sign-off.

Notes
-----

- The sweep gives each run one seed (`+seed=N`). The seed lists that design.json gives the
  random_start and resets runs are not used by the sweep, which covers their seeds anyway.
- The seeds of this sweep draw from the per-stream generators. Seed 19 of resets and seeds 22,
  29, 30 and 33 of random_start, which failed before, therefore no longer give the stimulus
  that failed. The causes of those failures are covered by directed steps in both runs, which
  fail on every seed tried without the scoreboard fixes (runs/rtl_bench.rst).
- `make seed-sweep-bad` runs one seed of every run with a 20 us watchdog, so that all twelve
  fail, and passes only when the sweep reports them and exits 1. It did so at the same tree:
  "seed-sweep: 12 of 12 runs finished, 12 failed".
- The sweep runs on the RTL only. The netlists are run by sign-off's gate-level check with
  seed 1 and the two seed lists.

sweep2: the committed bench
---------------------------

sweep2 is the same target on the bench of commit 8f60054, which holds the stimulus streams, the
scoreboard fixes and the grant, reset-value and ring-output checks of runs/mutants.rst (the tree
was at 339f1e7 with documents and check targets changed only). All 240 runs passed in about
five minutes with three runs at a time.

::

   run             seeds passed   mean s    max s  failed seeds
   aba_bypass         20     20     2.31     3.20  none
   cps_errors         20     20     1.68     2.09  none
   pool_reserve       20     20     5.70     6.29  none
   random_start       20     20     2.71     3.49  none
   reconfigure        20     20     2.81     3.56  none
   reset_phases       20     20     4.46     5.34  none
   resets             20     20     1.23     1.38  none
   ring               20     20     1.45     1.51  none
   shared_bundle      20     20     1.33     1.49  none
   timers             20     20     1.96     2.23  none
   truncated          20     20     1.61     2.11  none
   workload           20     20     3.38     3.96  none
   seed-sweep: 240 of 240 runs finished, 0 failed, commit 339f1e7 with local changes
