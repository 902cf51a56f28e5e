Skew schedule
=============

Every register of a domain is clocked at the domain's insertion delay, within the 0.6 ns skew
bound. The one intentional offset is on clk_core: the clock pins of the nine SRAM macros (clk0
and clk1 of each) are scheduled 0.5 ns ahead of the clk_core registers' mean latency.

.. list-table::
   :header-rows: 1

   * - offset
     - sinks
     - planned
     - paths that gain
     - paths that pay
   * - SRAM clocks early
     - clk0 and clk1 of u_pms (2), u_pcs (2), u_pool (4) and u_tpl (1)
     - -0.5 ns from the clk_core register mean, each pin within 0.15 ns at ss
     - half-cycle reads, from dout after the macro clock's falling edge to the capture registers
       p0_rdata and p1_rdata beside the macro
     - full-cycle inputs into addr, din, wmask, csb and web, which are captured 0.5 ns earlier

The offset costs no hold: the macro captures its inputs before the registers launch new ones, and
dout changes only after the falling edge. It is kept at the planned -0.5 ns, although placement
with ideal clocks argued for zero (run2), because with real trees the half-cycle reads were the tightest paths of the block (u_tpl
port 1 into p1_rdata missed by 58 ps in signoff2), while the full-cycle inputs keep over 0.9 ns.

How it is built and measured
----------------------------

The clock stage takes the SRAM clock pins off clk_core before the tree builder runs. Once the
trees stand, each pin is fed by a clkbuf_8 beside a tree buffer that arrives early enough, sought
within 250 um of the pin first, and delay cells at the pin bring it to plan on estimated wires.
The repair stage measures again on extracted wires at the slow corner and adds or removes delay
cells until every pin is within 0.1 ns of plan. `make check-skew-schedule` measures the final
layout without OCV derates and fails where a pin is more than 0.15 ns off its offset.

Achieved
--------

The table below is the check's output for run signoff4, in ns at ss_100C_1v60. "Planned" is the
planned latency (the 3.5 ns register target less 0.5 ns). "Achieved" is the pin's latency and
"offset" its distance from the register mean, which is the figure held to plan. "Slack in" is the
worst setup slack into the pin's port, "slack out" that of the half-cycle read from its dout
(with the derates; "-" where the port's data is not read).

.. include:: skew_schedule_table.rst

The clk_core registers themselves arrive later than the 3.5 ns target (see the README's open
items), so every achieved latency is late by the same amount. Sixteen of the eighteen offsets are on plan;
u_pool.g_ram[2] clk1 and u_pool.g_ram[3] clk1 are 0.161 and 0.439 ns late, which the repair stage's
own reading does not show (open in the README).
