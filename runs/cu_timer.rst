CU timer under reverse-path overload
===================================

Cause
-----

cell_packer took an expired CU timer only while its data path was idle and the send engine was
free, and a free engine went to a listed full cell in every cycle in which the timer did not take
it. With the reverse path overloaded (48-byte minicells on 63 connections, more than the egress
carries), the data path was always waiting at a full cell for room in the pending list when the
engine freed, so the expired timer never found both conditions true. Its padded cell left only
once the traffic stopped. Every release carried the fault, since it sits in rtl/.

Fix
---

- The timer takes the free engine while the data path is idle or packs a minicell of another
  connection. A chunk waits for that cycle, because the take writes the connection state through
  the same port. A minicell of the expired connection itself is finished first.
- A listed full cell of the expired connection goes ahead of the entry that the data path waits
  on, so the padded cell waits for at most its own full cell. The data path's wait flag clears
  only on a take of its own entry.
- The interface's CU timer bullet now states the bound: the padded cell is at most the sixth
  cell to start on cell_out after the expiry, and with cell_out_ready at 1 its last beat leaves
  within 156 clk_cell cycles of it.

Tests
-----

The rules bench's cu_overload run (doc/verification.rst) drives the overload at the ports and
reads the timer start from the packer's stamp write. Figures are the padded cell's last beat
against its latest expiry (limit 4.61 us at 12 ns) and the cells of other connections that start
in between (limit 4).

.. list-table::
   :header-rows: 1

   * - RTL
     - clk_core
     - seeds
     - result
     - last beat after the latest expiry
     - other cells in between
   * - before the fix (commit 14020a6)
     - 12 ns
     - 1 to 8
     - 8 fail
     - 25.1 us (seed 1); seeds 2 to 8 only after the traffic stopped, up to 206.4 us
     - 36 to 307
   * - rtl/ with the fix
     - 12 ns
     - 1 to 8
     - 8 pass
     - -7.6 to +0.39 us
     - 0
   * - release 2.0's and 2.1's copies
     - 10 ns
     - 1 to 8
     - 8 pass each
     - -8.1 to +2.55 us
     - 0, and 2 on seed 7

The other four rules runs pass on the fixed RTL (32 of 32), as do the sign-off's design, bench,
coverage and mutants checks. The reverse unit bench flagged 21 to 27 chunks that fill a cell held
while the pending list had room: its list check did not know that a timer take also holds a
chunk. With that reason added to the check it passes at 32, 16 and 48 bundles.

The bench measures from the latest allowed expiry, so a padded cell that waited up to a tick
period and 128 core cycles too long would still pass.

Layouts (run cu-a)
------------------

Run cu-a built the four releases on this checkout's build with the flow of commit a1c68ca; the
layouts are deterministic at the pinned thread counts, and run cu-b built them again from a clean
clone (below).

- Release 1.1 passed the sign-off's routing check without a moved cell, so MOVED_CELLS is empty.
  A first sign-off was stopped because a make call with the old default moved _33801_ (now
  another cell) under it, and the final DEF was rebuilt without the move (108ecee1...f9a2).
- Release 1.2.1's ECO no longer fitted: the routed repair had turned the multiplexers of
  control_high[0] and [4] into a2bb2o cells and buffered bit 2's hold twice, and the reference
  cone's gates had new numbers. The mapping was redone on the new netlists, and the stage now
  takes an a2bb2o whose load product is A1_N and A2_N and a hold reached through buffers.
  It adds 18 cells (15 gates and 3 repair buffers), moves none and reroutes 61 nets (59 by the
  stage's own count), against goals of 38 and 118. Equivalence to the reference netlist passes
  (6 of 6).
- Releases 2.0 and 2.1 were built again with their settings unchanged.

Clock figures of the project checks at ss (insertion within 0.15 ns of target, SRAM offsets
within 0.15 ns of plan):

.. list-table::
   :header-rows: 1

   * - release
     - clk_core
     - clk_cell
     - clk_pkt
     - clk_ring
     - SRAM offsets from plan
   * - 1.1
     - 3.416
     - 2.928
     - 3.015
     - 2.994
     - -0.069 to +0.111
   * - 2.0
     - 3.499
     - 3.002
     - 3.131
     - 3.052
     - -0.067 to +0.097
   * - 2.1, run mends-d
     - 3.479
     - 2.893
     - 3.158 (miss)
     - 3.014
     - -0.171 to +0.245, three misses
   * - 2.1, run cu-a
     - 3.456
     - 2.997
     - 3.032
     - 2.904
     - -0.026 to +0.168, one miss

Release 2.1's remaining miss
----------------------------

u_tpl.g_ram[0] clk1 arrives at 3.124 ns against a plan of 2.956 ns (+0.168). Its feed leaves
the clk_core trunk at macro_clock_tap_17 (5,098 um, 615 um) and runs about 1.16 mm to
macro_clock_driver_17 beside the pin at the macro's far corner (5,792 um, 1,077 um). The tap
drives 0.277 pF of wire and takes 0.62 ns, the driver sees 0.44 ns of slew and takes 0.36 ns, and
the port clock gate 0.30 ns. The feed has no delay cell to take out. The trunk nets nearer the
pin, at the end of the north line, arrive at 2.88 ns and later, too late to feed it.

The trial of tools/trials/clock_trim.patch (it applies to commit a1c68ca) ran a clock trim on
sign-off's extraction after the slew ECO (six rounds, 432 s): balance delay cells off late
branches, feed delay cells in or out, and the next size of a late pin's port clock gate. The gate's sdlclkp_4 moved u_tpl.g_ram[0] clk1
by 3 ps (3.122 to 3.119 ns), u_pool.g_ram[3] clk1 went back and forth between 2.845 and 3.043 ns
as its feed delay cell came out and went in again, and clk_ring's mean went from 2.904 to 3.074
ns with a port delay cell. The flow therefore does not run it. A repeater halfway along the feed
was estimated at about 30 ps, since the repeater's own delay takes back most of what the tap and
driver gain, and was not tried.

The miss stays listed. In run cu-c's layout (below) the pin reads +0.171 ns. It is below release
2.1's miss before the RTL mends (u_pms.g_ram[0] clk0, +0.211 ns), and every insertion delay is on
target.

Sign-off (runs cu-b and cu-c)
-----------------------------

Run cu-b was ``make signoff SIGNOFF_JOBS=10`` on a clean clone of commit a1c68ca. It built the
three layouts and release 1.2.1's ECO again, equal by checksum to run cu-a's, and signed off each
release with ``--record``, the project checks beside it.

.. list-table::
   :header-rows: 1

   * - release
     - verdict
     - setup, hold (ns)
     - power (mW)
     - project checks
   * - 1.1
     - ``SIGNOFF PASS amux: 30 passed``
     - +0.329, +0.084
     - 163.97
     - all pass, bad cases fail as they must
   * - 1.2.1
     - ``SIGNOFF PASS amux_length_field: 31 passed`` (18 cells added, 0 moved, 61 nets rerouted)
     - +0.329, +0.084
     - 163.97
     - all pass; dead chains 19 cells, 0.032 uW, 0.092 nW
   * - 2.0
     - ``SIGNOFF PASS amux_core100: 30 passed``
     - +0.265, +0.110
     - 188.08
     - all pass
   * - 2.1
     - ``SIGNOFF FAIL amux_core100_lp (not signed off): 29 passed; failed: slack``
     - -0.451, +0.069
     - 137.42
     - skew schedule missed (u_tpl.g_ram[0] clk1 +0.168), the rest pass

Release 2.1 failed setup at func ss on 60 of 34,410 endpoints (TNS -10.75 ns)::

    fail setup/func/ss_100C_1v60: -0.45093 ns (at least 0), u_bundle_mux.u_free_list.candidate_valid$_DFF_PP0_/Q
      to u_bundle_mux.stage_data[30]$_DFFE_PP0P_/D; 60 of 34410 endpoints miss, by 10.75 ns in all

The path's 8.98 ns of data run through two chains of buffers (up to buf_12) around its logic, the
kind of path that the long-net reroute before the routed repair was made for, and the routed
repair had stopped at -0.111 ns. The flow's final timing read -0.468 ns, which we had not read before
the run. Its ``--release`` run was stopped, since it would have failed on the same layout.

The reroute was tried on copies of the routed layout at two wider slack thresholds:

.. list-table::
   :header-rows: 1

   * - ECO_LONG_NET_SLACK
     - nets rerouted
     - routed repair (router's extraction)
     - final layout (sign-off's extraction)
   * - 0.1 (run cu-b)
     - 26
     - -0.111 ns
     - -0.468 ns
   * - 0.3
     - not counted
     - -0.092 ns
     - -0.432 ns
   * - 0.5
     - 52
     - +0.212 ns
     - +0.192 ns, hold +0.069 ns

Release 2.1 now uses 0.5 (commit d0bc94c). Its clocks stay as they were: every insertion on
target and u_tpl.g_ram[0] clk1 at +0.171 ns. Run cu-c signed it off alone on this checkout's
build, with its project checks beside it: ``SIGNOFF PASS amux_core100_lp: 30 passed`` (setup +0.190 ns, hold +0.069 ns, 137.43 mW against 145), and every project check passing except the skew schedule (u_tpl.g_ram[0] clk1 +0.171 ns).

Not run: the whole ``make signoff`` on a clean clone after commit d0bc94c, and release 2.1's
``--release`` run. Releases 1.1, 1.2.1 and 2.0 do not read the changed setting, and their final
DEFs are those of run cu-b.

Hand mutants of the mend (run mu-c)
-----------------------------------

Sign-off's draw of 30 mutants may miss the few lines of the mend, so nine single-fault mutants
of them (tests/mutants/cu_timer, ``tests/mutants/cu_timer/run.sh NAME``) were run through the
rules bench at the CI seeds and the reverse unit bench at 32, 16 and 48 bundles, on rtl/ of
commit e13431a. Seven were caught. Two changed the order in which the send engine takes the
pending list and survived: the padded-cell order of pad_order changed on every seed, but pad_order
fails only when no padded cell follows its full cell, cu_overload's connection 63 never has a full
cell listed, and the reverse unit bench never reached an expired timer with a full cell pending.

The reverse unit bench now has a step that reaches that state with the cell output stalled:
five full cells are listed, a 48-byte minicell on a sixth connection lists its cell and starts a
timed one, and once that timer has expired a seventh connection's full cell and short minicell
make the data path wait. An assertion requires that every take from the list while an expired
connection has a full cell pending is that connection's cell, and the bench fails if no take was
decided by the timer's priority (it counts one at each size). The step adds about 740 core
cycles to each run.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - rules bench
     - reverse unit bench before
     - reverse unit bench after
   * - 01_idle_only_take
     - the timer takes the engine only with the data path idle
     - cu_overload 1 to 8 (padded cell 27.1 us after the expiry)
     - pass
     - pass
   * - 02_take_own_conn
     - the timer takes it also during a minicell of its own connection
     - pad_order 1 to 8
     - fail
     - fail
   * - 03_chunk_ignores_take
     - chunk_go no longer waits for a timer take
     - pad_order, egress_rate seed 4
     - fail
     - fail
   * - 04_waits_clear_any_take
     - current_waits clears on any take
     - pad_order, egress_rate seeds 9 and 13
     - pass
     - fail
   * - 05_no_timer_priority
     - the expired connection's pending cell loses its priority
     - pass
     - pass
     - fail (take of conn 31 while conn 29 has expired with a full cell pending)
   * - 06_waits_before_timer
     - the waited-on entry goes ahead of the expired connection's
     - pass
     - pass
     - fail (the same message)
   * - 07_no_timer_waits
     - the timer takes the engine while its own full cell is listed
     - 21 runs
     - pass
     - fail
   * - 08_take_same_conn_only
     - the timer takes it only during a minicell of its own connection
     - cu_overload, pad_order, egress_lockstep
     - fail
     - fail
   * - 09_waits_clear_other_take
     - current_waits clears only on another connection's take
     - 55 runs
     - fail (time-out)
     - fail (time-out)

On rtl/ the rules bench still gives 71 passes and the listed egress miss, the copies of releases
2.0 and 2.1 pass all 72 runs, and the reverse unit bench passes at all three sizes. The mutants'
rules benches were not run again, since the rules bench did not change.
