Skew schedule
=============

Every register of a domain is clocked at the domain's insertion delay, within the 0.6 ns skew
bound. The one intentional offset is on clk_core. The 18 clock pins of the nine SRAM macros
(clk0 and clk1 of each) are scheduled 0.5 ns ahead of the clk_core registers' mean latency, and
each must be within 0.15 ns of that offset at ss_100C_1v60.

.. list-table::
   :header-rows: 1

   * - offset
     - sinks
     - planned
     - paths that gain
     - paths that pay
   * - SRAM clocks early
     - clk0 and clk1 of u_pms (2 macros), u_pcs (2), u_pool (4) and u_tpl (1)
     - -0.5 ns from the clk_core register mean (3.0 ns against the 3.5 ns register target)
     - half-cycle reads, from dout after the macro clock's falling edge into the capture
       registers p0_rdata and p1_rdata of the wrapper
     - full-cycle inputs into addr, din, wmask, csb and web, which the macro captures 0.5 ns
       earlier

A read has only the half cycle after the falling edge, while the inputs have a whole cycle, so the
offset moves 0.5 ns of margin from the inputs to the reads. It costs no hold on the paying side,
because the macro samples its inputs before the registers launch new ones, which adds to their hold
margin. The reads do lose 0.5 ns of hold, but dout changes only after the falling edge, half a cycle
after the capture edge. The tables below give the hold slack of both sides at the fast corner.

We kept the planned -0.5 ns although placement with ideal clocks argued for zero (run2), because
with real trees the half-cycle reads were the tightest paths of the block (u_tpl port 1 into
p1_rdata missed by 58 ps in signoff2).

Latencies that are not offsets
------------------------------

Some stages of the trees add latency to part of a domain by construction. None of them is
scheduled, and the sinks behind them are held to the domain's mean within the skew bound like any
other register.

- Root delay cells. When a domain's structure arrives earlier than its insertion target, delay
  cells are placed beside the clock port, ahead of the trunk lines. They move every sink of the
  domain alike.
- Balance delay cells. Taps and gates nearer the port than the far ones get delay cells at their
  input, and leaves that arrive early get one more in the repair stage, so that their registers
  arrive with the far ones. They hold registers to the domain's mean within the skew bound.
- Clock gates. The kit's sdlclkp behind clock_gate is a stage on each gated branch (the rows of
  the cell FIFOs, the words of the packet FIFOs, and the per-connection and per-bundle state of
  the extractor, the matcher and the packer). A larger gate drives branch buffers, so its
  registers are one stage deeper than the free ones, which the gate's place on the trunk and the
  balance cells of the free taps make up. In shift mode the gates pass the clock through their
  test enable, so the same stage stays in the path.
- SRAM clock feeds. The SRAM clock pins leave clk_core before the structure is built, and each
  gets a clkbuf_16 beside it, fed from a trunk net, with delay cells ahead of it. These cells only
  build the offset above.

How it is built and measured
----------------------------

The clock stage takes the SRAM clock pins off clk_core before the structure is built. Once the
trunk stands, each pin is fed by its own clkbuf_16 beside it, from the nearest trunk net that
arrives at least 0.7 ns ahead of the pin's plan, and delay cells ahead of that buffer bring it to
plan on estimated wires. After the last detailed route the repair stage measures again on
extracted wires at the slow corner and adds or removes delay cells, each round routed, until
every pin is within 0.1 ns of plan. ``make check-skew-schedule`` measures the final layout without OCV
derates and fails where a pin is more than 0.15 ns off its offset.

Achieved
--------

The tables below are written by scripts/skew_schedule.tcl from the final layout
(``make skew-schedule-doc DOC_RUN=NAME`` after the run's sign-off). The figures included now come
from release 1.1's final layout of the current RTL (run pd-b), whose clock tree release 1.2.1
keeps, on the SPEF of its final stage, which release 1.1 extracts as sign-off does.

In the first table "planned" is the planned latency (the 3.5 ns register target less 0.5 ns),
"achieved" is the pin's latency, "offset" its distance from the register mean and "error" the
distance of that offset from -0.5 ns, which is the figure held to 0.15 ns. Latencies are taken at
ss_100C_1v60 without OCV derates, as the insertion and skew figures are. The other two tables give
the worst path on each side of every pin with the derates, setup at ss_100C_1v60 and hold at
ff_n40C_1v95. A dash marks a port whose read data is not used (port 0 of u_pms and u_pool). The
SRAM has a typical view only, so every slack in these tables is an estimate.

.. include:: skew_schedule_table.rst

Only the offset is held to plan; the achieved latency follows the clk_core register mean. In runs
release-1.1d, release-1.2a and release-1.2.1a every pin is within 0.1 ns of its offset. In run pd-b release 1.1 has every pin within 0.15 ns of its offset (-0.024 to +0.103 ns) and a clk_core mean of 3.426 ns. Pins that miss their offset in a
later run are listed among the open items of the README.


The 100 MHz grade
-----------------

The grade keeps the same schedule: the 18 SRAM clock pins 0.5 ns ahead of the clk_core register
mean, each within 0.15 ns, with the same trees and the same trim after the last detailed route.
The offset was confirmed from the slacks at 10 ns, as the specification's section on the grade
asks. The reads keep about 3.5 ns of setup slack with it, and the paths into the macros keep
about 1 ns, so neither side calls for a change. Since the offset was not made smaller, the reason
that it costs no hold at the macro inputs still holds, and the hold column of the second table
below shows it at ff.

The tables below are written by ``make core100-docs DOC_RUN=pd-b`` from the grade's final
layout of the current RTL (run pd-b), where every pin within 0.1 ns of its offset (-0.051 to +0.078 ns).

.. include:: core100_skew_schedule_table.rst



Release 2.1
-----------

Release 2.1 keeps the schedule with a clock gate in front of each SRAM clock pin. The gate is the
last cell of the pin's feed, beside the pin, so the feed's delay cells set the pin's latency
through the gate as before, and the offset is judged at the pin. The gate's own latency and the
setup and hold slack of its enable are listed in the last table below. An enable's setup is
judged against the gate's clock, which comes about 0.18 ns before the pin's.

The tables below are written by ``make core100-lp-docs DOC_RUN=pd-b`` from release 2.1's final
layout of the current RTL (run pd-b), where every pin within 0.15 ns of its offset (-0.025 to +0.111 ns).

.. include:: core100_lp_skew_schedule_table.rst
