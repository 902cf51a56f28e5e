Power of the 100 MHz grade before SRAM clock gating
=====================================================

Release 2.0 (run release-2.0a) signs off at 186.6 mW on the workload at tt, with clk_core at
10 ns. Release 2.1 has a goal of 145 mW and adds a clock gate in front of each of the 18 SRAM
clock pins. This note splits the sign-off figure by group and predicts what the gates recover.
Every figure below comes from the sign-off folder of run release-2.0a (power/instances.tsv,
power/clocks.log, activity/activity.tcl, report.json, layout/final.v), the macro's tt Liberty
view and the standard cells' tt Liberty. Nothing was simulated again.

How the sign-off books power
----------------------------

The sign-off sums power/instances.tsv and adds 6.0 mW to each of the nine macros (the
macro_mw allowance of the limits). The groups follow clocks.log: a cell with a clocked output
is a clock cell, the registers are sequential, macros are booked apart, and everything else is
combinational. The four groups add up to power_mw exactly, and the script checks that.

- The macro group (103.9 mW) is 54.0 mW of fixed allowance, 49.7 mW of clock edges, 0.16 mW of
  leakage and 0.01 mW of dout switching. The Liberty view charges 13.8 pJ on every clk0 and
  clk1 edge whether csb is asserted or not, so the 18 pins cost 2.76 mW each even when idle.
- The clock group (41.4 mW) holds the buffers, gates and delay cells of the tree with the
  switching power of the clock nets they drive. Register and macro clock pin capacitance is in
  the driving stage's switching. The clock pins' own internal power is booked to the registers
  and to the macros.

SRAM clock gating
-----------------

A port's duty is 1 - P(csb = 1) on the workload. The mean over the 18 ports is 0.0484, so
with a free gate on every pin we predict 186.6 - 49.7 x (1 - 0.0484) = 139.3 mW. The gate
itself is cheap. An sdlclkp on an always-toggling clk_core costs about 2.7 uW at duty 0 (the
Liberty CLK energy of sdlclkp_2 and _4 and a fit over the 1211 existing clk_core gates agree),
plus 5.3 uW per unit of enable duty. The 18 gates then cost 0.054 mW, and the prediction is
139.35 mW, below the 2.1 goal of 145 mW. The SRAM feeds (1.26 mW) keep toggling if each gate
is placed beside its pin, at the end of its feed.

The prediction leaves out the load of the gate outputs and assumes the macro charges
nothing on a clock edge that does not arrive. It also keeps the 54.0 mW allowance,
which does not depend on activity.

Finding 17, the CU timer scan
-----------------------------

The scan in cell_packer.sv (CU TIMER SCAN) advances scan_index every cycle and reads the stamp
word (STAMP_WORD, 13) of each armed connection on pcs port 1 whenever send_read is low. We
separate the two users of the port with the packer's own registers: read_pending[0] follows
pcs_p1_en (0.4431, equal to the two macros' csb1 duties, 0.2191 and 0.2239), and
read_scan[0] is low for send reads (0.1072). The scan alone keeps port 1 busy 0.3359 of the
cycles, which is 0.93 mW of edge power once the SRAM clocks are gated (2.76 mW x 0.3359). In
2.0 it costs no edge power, because every edge is charged anyway.

On the workload cu_timeout is 1500 ticks, a tick comes every 6.7 core cycles and 26.2
connections are armed on average, so a stamp is read about every 78 cycles (26.2 armed over
0.3359 reads a cycle) for the whole 10,000 cycles before it can expire. A scan that reads only when a stamp can have expired would
need the following state.

- An arm epoch of 3 bits per connection, taken from tick_count at the arm, kept with fill, sn
  and armed behind the connection's own gate (u_packer.g_conn[*].u_gate). That is 192 flops,
  plus a hold mux per bit so that only a write with the old fill at 0 changes them.
- An epoch length of a power of two at most cu_timeout / 4, chosen from the leading one of
  cu_timeout (256 ticks for 1500). scan_read then also requires the epoch distance of
  conn_epoch[scan_index] to reach floor(cu_timeout / length) (5 here), which is a 64-way 3-bit
  mux, a subtractor and a compare.
- The distance wraps after 8 epochs (2048 ticks here), so a due connection whose timer_take is
  held off that long would be missed. The distance must saturate, or the design must hold
  armed connections to the timer within that time.

We estimate its cost with the per-register power of u_packer in instances.tsv: 0.04 uW for a
gated g_conn register and 0.15 uW for the mean combinational cell. 192 gated flops and about
250 cells of mux and compare come to roughly 0.05 mW. The scan would still read a connection
from about 1025 ticks of age until it expires or fills. We could not measure that share from
the activity, which has no age distribution. The change pays if it removes more than about 5 %
of the scan reads, and we expect far more, because timer_valid was set only about 62 times in
the 639 us workload (194,015 toggles/s in the activity). A
single next-deadline register (about 34 ungated flops at 4.95 uW each, 0.17 mW) is the simpler
alternative, but it costs three times as much.

We keep the scan as it is in release 2.1. The whole scan is worth at most 0.93 mW, 0.7% of the
predicted total, and the goal is met without it. Against that stand 192 flops and about 250 cells
in the packer, a new wrap hazard in the timeout path that needs saturating logic and its own
tests, and a change to the timers that the locked bench judges only by its timeout runs. The
choice should be revisited if a later workload holds pcs port 1 busier.

Register banks without a gate
-----------------------------

8092 registers hang on leaves, 34.5 mW of the 36.2 mW sequential group, and 6502 of them have
a load enable. For each bank (an RTL register with its last index removed) we find the enable
from the netlist. The script follows the logic two cells deep in front of every D pin and
looks for a net, common to all bits, that makes each bit hold its Q. Its probability from the
activity gives the duty. Where no such net is found (572 of 813 banks), the duty is the busiest
bit's Q toggle rate per cycle, which is a lower bound, so those savings are upper bounds.

The saving is each register's clock share times (1 - duty). The register share is the median
internal power of still registers of its cell (Q never toggling), and the leaf share is its pin's
part of the leaf net's switching. A gate takes up to 8 registers and costs the sdlclkp figures
above plus its input on a tap net (3.19 uW). Hold muxes are left in the count, so the real
saving is a little larger.

Candidates with a net saving of at least 0.2 mW:

- u_bundle_mux u_free_list.link (896 bits, 3.57 mW), bundle_deadline (1.07 mW),
  u_closed_queue.desc_bytes (0.96 mW), desc_page (0.72 mW), bundle_bytes (0.77 mW),
  u_free_list.page_free (0.58 mW), bundle_last_page (0.53 mW) and the smaller queue and
  bundle fields in the table.
- u_builder sequence_number (256 bits, 1.33 mW).
- The read capture registers of the SRAM wrappers, p1_rdata of u_pool (0.56 mW), u_pms
  (0.28 mW) and u_pcs (0.21 mW), and p0_rdata of u_pcs (0.29 mW).
- u_packer conn_enable (0.35 mW) and counter (0.25 mW), and the data registers of the three
  pipe slices (0.24 to 0.26 mW each).

The 24 candidates add up to 14.2 mW. Note that page_free and conn_enable load one bit at a
time, so a gate on 8 bits must be enabled by the OR of their 8 enables and keeps the muxes.
Most of the banks in u_bundle_mux, u_builder and u_packer are loaded at configuration or
rarely, so their duty is close to 0 whichever way it was found.

What was not checked
--------------------

- The residual read rate of the deadline-aware scan, and the scan split between the two
  u_pcs macros. Only their sum is measured.
- The enable duty of 572 banks, taken from Q toggles as a lower bound.
- The unit of each combinational cell, which the flat netlist does not record. The script
  assigns a cell to the unit whose registers it feeds. 45 buffers that feed nothing and never
  toggle are listed apart.
- Glitch power, which the sign-off leaves out, and any change of the clock tree after gating.

Release 2.1 against release 2.0
-------------------------------

Release 2.1 gates the 18 SRAM clock pins and two register banks of the bundle multiplexer, the
free-list links and the closed-queue descriptors (runs/release-2.1.rst). Its sign-off power run
on the same workload at tt gives the figures below (run release-2.1a, the generated tables at the
end of this note, ``scripts/power_groups.py --gated``).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - group
     - release 2.0 (mW)
     - release 2.1 (mW)
     - change (mW)
   * - nine SRAMs, fixed allowance
     - 54.000
     - 54.000
     - 0
   * - nine SRAMs, clock edges
     - 49.710
     - 2.405
     - -47.305
   * - nine SRAMs, leakage and dout
     - 0.173
     - 0.173
     - 0
   * - clock network
     - 41.423
     - 41.443
     - +0.020
   * - registers
     - 36.216
     - 30.491
     - -5.725
   * - combinational
     - 5.079
     - 5.665
     - +0.586
   * - total (power_mw)
     - 186.600
     - 134.176
     - -52.424

- The SRAM edges fall to the port duties, 0.048 on average, as predicted. Each port's edge power
  is in the generated table "SRAM clock pins" of release 2.1 (0.25 to 0.62 mW on the partial-cell
  store, none on u_pool.g_ram[3]).
- The registers lose 5.7 mW. The 1,440 registers behind the new bank gates draw almost nothing,
  against the 5.25 mW net saving that the table of ungated banks gave for them.
- The clock network stays at 41.4 mW. The 18 port gates and the 160 bank gates with their clones
  (2,022 gates in all, 5.7 mW, against 4.6 mW in release 2.0) add about 1.1 mW, and the SRAM
  feeds and leaves lose about the same.
- Combinational power rises by 0.6 mW with the gates' enable logic and the hold multiplexers that
  the gated registers keep.

The total is 134.2 mW against the goal of 145 mW and the prediction of 139.3 mW for the port
gates alone. The build with the port gates alone (lp-s) gave 140.66 mW.

Generated tables
----------------

The tables below are generated by scripts/power_groups.py from run release-2.0a::

   python3 scripts/power_groups.py build/signoff/amux_core100 \
     --sram-lib build/amux_core100/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
     --cell-lib /opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

.. Generated by scripts/power_groups.py from run release-2.0a. Do not edit by hand.

Run release-2.0a: 186.600 mW on the workload at tt, of which 9 x 6.000 mW is the fixed SRAM allowance added by the sign-off and 132.600 mW comes from the power table.

Sign-off groups
~~~~~~~~~~~~~~~

=============  =========  =======
group          instances  mW
=============  =========  =======
clock          3503       41.423
sequential     15761      36.216
combinational  534919     5.079
macro          9          103.882
total          554192     186.600
=============  =========  =======

SRAM clock pins
~~~~~~~~~~~~~~~

The Liberty view charges 13.8084 pJ on every clk0 and clk1 edge, whatever csb is. The port duty is 1 - P(csb = 1) on the workload. The last column is what a clock gate with the port enable would remove.

=============================  ====  ===========  =======  =========  =============
macro                          pin   edges (M/s)  edge mW  port duty  gated away mW
=============================  ====  ===========  =======  =========  =============
u_pcs.g_ram[0].u_ram.u_macro   clk0  200.0        2.762    0.0903     2.512
u_pcs.g_ram[0].u_ram.u_macro   clk1  200.0        2.762    0.2191     2.157
u_pcs.g_ram[1].u_ram.u_macro   clk0  200.0        2.762    0.0860     2.524
u_pcs.g_ram[1].u_ram.u_macro   clk1  200.0        2.762    0.2239     2.143
u_pms.g_ram[0].u_ram.u_macro   clk0  200.0        2.762    0.0207     2.704
u_pms.g_ram[0].u_ram.u_macro   clk1  200.0        2.762    0.0187     2.710
u_pms.g_ram[1].u_ram.u_macro   clk0  200.0        2.762    0.0156     2.719
u_pms.g_ram[1].u_ram.u_macro   clk1  200.0        2.762    0.0137     2.724
u_pool.g_ram[0].u_ram.u_macro  clk0  200.0        2.762    0.0381     2.657
u_pool.g_ram[0].u_ram.u_macro  clk1  200.0        2.762    0.0349     2.665
u_pool.g_ram[1].u_ram.u_macro  clk0  200.0        2.762    0.0340     2.668
u_pool.g_ram[1].u_ram.u_macro  clk1  200.0        2.762    0.0314     2.675
u_pool.g_ram[2].u_ram.u_macro  clk0  200.0        2.762    0.0189     2.709
u_pool.g_ram[2].u_ram.u_macro  clk1  200.0        2.762    0.0173     2.714
u_pool.g_ram[3].u_ram.u_macro  clk0  200.0        2.762    0.0000     2.762
u_pool.g_ram[3].u_ram.u_macro  clk1  200.0        2.762    0.0000     2.762
u_tpl.g_ram[0].u_ram.u_macro   clk0  200.0        2.762    0.0028     2.754
u_tpl.g_ram[0].u_ram.u_macro   clk1  200.0        2.762    0.0054     2.747
=============================  ====  ===========  =======  =========  =============

SRAM group
~~~~~~~~~~

The fixed allowance is 6.000 mW per macro, the difference between power_mw and the power table.

===============  =======
part             mW
===============  =======
clock edges      49.710
dout switching   0.013
leakage          0.160
fixed allowance  54.000
total            103.882
===============  =======

Mean port duty 0.0484; edge power 49.710 mW on 18 pins. Predicted total with a free gate on every SRAM clock pin: 186.600 - 49.71 x (1 - 0.0484) = 139.295 mW.

Clock gate cost on clk_core
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Internal power and leakage of one gate whose CLK toggles every cycle. The fit is over the existing gates' enable probability.

===============================================================  ====
source                                                           uW
===============================================================  ====
sdlclkp_2 (Liberty, CLK at 0.140 ns)                             2.72
sdlclkp_4 (Liberty, CLK at 0.140 ns)                             2.74
sdlclkp_4 in the table (1211 on clk_core), fit at enable duty 0  2.74
sdlclkp_4 in the table, extra per unit of enable duty            5.34
===============================================================  ====

The 18 SRAM gates cost 0.054 mW at their port duties, so the predicted total with gates is 139.349 mW.

Clock network by stage
~~~~~~~~~~~~~~~~~~~~~~

Switching is the clock nets' own, booked to the cell that drives them, so the register and SRAM clock pin loads are in the stage above them. The clock pins' internal power stays with the registers and the macros.

==============  =====  ===========  ============  ==========  ========
stage           cells  internal mW  switching mW  leakage uW  total mW
==============  =====  ===========  ============  ==========  ========
root and trunk  56     0.793        2.087         0.001       2.880
taps            250    4.046        6.061         0.003       10.107
clock gates     1620   4.190        0.421         0.021       4.611
leaves          619    10.071       9.115         0.008       19.186
SRAM feeds      93     0.788        0.477         0.001       1.264
delay cells     865    2.233        1.140         0.004       3.374
total           3503   22.121       19.302        0.037       41.423
==============  =====  ===========  ============  ==========  ========

Clock network by domain
~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  ========
domain                cells  total mW
====================  =====  ========
clk_cell              143    0.830
clk_core              1386   32.320
clk_pkt               211    2.042
clk_ring              50     0.355
gates and SRAM feeds  1713   5.876
====================  =====  ========

Registers by unit
~~~~~~~~~~~~~~~~~

A register is gated when its clock pin hangs on an sdlclkp, and ungated when it hangs on a leaf.

=================  =====  ========  =======  ==========
unit               gated  gated mW  ungated  ungated mW
=================  =====  ========  =======  ==========
amux               0      0.000     340      1.605
u_builder          0      0.000     847      3.894
u_bundle_mux       0      0.000     3447     14.967
u_cell_in_fifo     844    0.043     78       0.314
u_cell_out_fifo    844    0.038     78       0.207
u_cell_rx          0      0.000     61       0.134
u_cell_tx          0      0.000     82       0.174
u_cfg_bus          0      0.000     243      1.131
u_extractor        1645   1.488     592      2.835
u_forward_slice    0      0.000     106      0.507
u_matcher          864    0.029     397      1.904
u_packer           1168   0.070     465      2.300
u_pcs              0      0.000     136      0.561
u_pkt_in_fifo      1152   0.044     100      0.411
u_pkt_out_fifo     1152   0.038     100      0.347
u_pkt_rx           0      0.000     96       0.328
u_pkt_tx           0      0.000     100      0.341
u_pms              0      0.000     68       0.273
u_pool             0      0.000     136      0.549
u_reverse_slice_0  0      0.000     94       0.458
u_reverse_slice_1  0      0.000     94       0.456
u_ring_node        0      0.000     358      0.488
u_rst_cell_sync    0      0.000     2        0.003
u_rst_core_sync    0      0.000     2        0.009
u_rst_pkt_sync     0      0.000     2        0.005
u_rst_ring_sync    0      0.000     2        0.002
u_tpl              0      0.000     66       0.263
total              7669   1.750     8092     34.466
=================  =====  ========  =======  ==========

Combinational cells by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Repair buffers and inverters count with the unit whose registers they feed.

===================  ======  ======
unit                 cells   mW
===================  ======  ======
u_packer             6152    0.946
u_bundle_mux         14888   0.697
u_extractor          8002    0.647
u_pkt_rx             406     0.329
u_pkt_out_fifo       2493    0.320
u_matcher            4754    0.295
u_pkt_in_fifo        2149    0.265
u_builder            7167    0.264
u_ring_node          800     0.262
u_cell_out_fifo      1512    0.165
u_cell_in_fifo       1462    0.137
u_cell_tx            229     0.135
u_pkt_tx             216     0.111
u_pcs                444     0.109
u_reverse_slice_1    360     0.096
u_cfg_bus            1693    0.074
u_reverse_slice_0    305     0.070
u_pool               381     0.042
u_cell_rx            164     0.040
u_forward_slice      321     0.039
amux                 1002    0.019
u_pms                201     0.013
u_tpl                199     0.002
reset tree           721     0.000
unconnected buffers  45      0.000
u_rst_core_sync      3       0.000
u_rst_ring_sync      3       0.000
u_rst_pkt_sync       5       0.000
u_rst_cell_sync      2       0.000
fill and tap cells   478627  0.000
antenna diodes       213     -0.000
total                534919  5.079
===================  ======  ======

Partial-cell store port 1
~~~~~~~~~~~~~~~~~~~~~~~~~

Edge power removed if no scan read were left: 0.928 mW (2.762 mW x 0.3359). Armed connections 26.2 on average, 14.88 M ticks/s (6.7 core cycles a tick), cu_timeout 1500 ticks.

============================  ================================  ======
instance                      signal                            duty
============================  ================================  ======
u_pcs.g_ram[0].u_ram.u_macro  csb1                              0.2191
u_pcs.g_ram[1].u_ram.u_macro  csb1                              0.2239
u_packer                      pcs_p1_en                         0.4431
u_packer                      send reads (1 - P(read_scan[0]))  0.1072
u_packer                      timer scan reads                  0.3359
============================  ================================  ======

Per-register power in u_packer: gated g_conn registers 0.04 uW (512), ungated registers 4.95 uW (465); combinational cells 0.15 uW (6152).

Ungated banks with a load enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

813 banks of 6502 registers in 448 registers of the RTL; the 25 with the largest net saving. The duty comes from the enable net for 241 banks and from the busiest bit's Q toggles (a lower bound) for 572. A gate serves up to 8 registers and costs 2.74 + 5.34 x duty uW plus 3.19 uW for its input on a tap net, at 100 MHz. The saving is each register's clock share (2373 still registers give the energy per edge) and its pin's share of the leaf net, times 1 - duty. Hold muxes are not counted.

=================  ============================  =====  ====  ======  ====================  ========  ========  ============  ======
unit               register                      banks  bits  duty    duty from             power mW  saved mW  gate cost mW  net mW
=================  ============================  =====  ====  ======  ====================  ========  ========  ============  ======
u_bundle_mux       u_free_list.link[*]           128    896   0.0183  Q toggles/enable net  3.563     4.339     0.772         3.567
u_builder          sequence_number[*]            16     256   0.0000  Q toggles             1.207     1.523     0.190         1.333
u_bundle_mux       bundle_deadline[*]            16     272   0.1434  Q toggles/enable net  1.283     1.391     0.322         1.069
u_bundle_mux       u_closed_queue.desc_bytes[*]  32     320   0.1283  Q toggles/enable net  1.272     1.385     0.424         0.962
u_bundle_mux       bundle_bytes[*]               16     160   0.0003  Q toggles             0.755     0.957     0.190         0.767
u_bundle_mux       u_closed_queue.desc_page[*]   32     224   0.1579  Q toggles/enable net  0.891     0.933     0.217         0.716
u_bundle_mux       u_free_list.page_free         1      128   0.0001  Q toggles             0.530     0.671     0.095         0.576
u_pool             g_ram[*].u_ram.p1_rdata       4      128   0.0209  enable net            0.516     0.657     0.097         0.560
u_bundle_mux       bundle_last_page[*]           16     112   0.0535  Q toggles/enable net  0.528     0.632     0.100         0.532
u_bundle_mux       u_closed_queue.queue_head[*]  16     80    0.0000  Q toggles             0.377     0.475     0.095         0.380
u_packer           conn_enable                   1      64    0.0000  Q toggles             0.302     0.398     0.047         0.351
u_bundle_mux       bundle_first_page[*]          16     112   0.3347  Q toggles/enable net  0.528     0.444     0.124         0.321
u_bundle_mux       u_closed_queue.queue_tail[*]  16     80    0.1248  Q toggles/enable net  0.377     0.422     0.106         0.316
u_pcs              g_ram[*].u_ram.p0_rdata       2      64    0.0000  enable net            0.254     0.341     0.047         0.294
u_bundle_mux       bundle_pages[*]               16     64    0.0002  Q toggles             0.302     0.382     0.095         0.287
u_pms              g_ram[*].u_ram.p1_rdata       2      64    0.0162  enable net            0.257     0.329     0.048         0.280
u_forward_slice    out_data                      1      52    0.0244  Q toggles             0.252     0.300     0.042         0.258
u_packer           counter[*]                    3      48    0.0015  Q toggles             0.226     0.290     0.036         0.254
u_forward_slice    skid_data                     1      52    0.0848  enable net            0.246     0.284     0.045         0.239
u_bundle_mux       u_closed_queue.desc_next[*]   32     160   0.3822  Q toggles/enable net  0.636     0.494     0.255         0.239
u_reverse_slice_1  skid_data                     1      46    0.0210  Q toggles             0.223     0.274     0.036         0.238
u_reverse_slice_0  out_data                      1      46    0.0271  Q toggles             0.225     0.272     0.036         0.235
u_reverse_slice_1  out_data                      1      46    0.0271  Q toggles             0.223     0.271     0.036         0.235
u_pcs              g_ram[*].u_ram.p1_rdata       2      64    0.2215  enable net            0.273     0.267     0.057         0.210
u_extractor        u_assembly.save_state         1      32    0.0019  Q toggles             0.152     0.196     0.024         0.172
=================  ============================  =====  ====  ======  ====================  ========  ========  ============  ======

Candidates (net saving at least 0.2 mW): 24, 14.219 mW together.

Generated tables of release 2.1
-------------------------------

The tables below are generated by scripts/power_groups.py from run release-2.1a::

   python3 scripts/power_groups.py build/signoff/amux_core100_lp --run release-2.1a --gated \
     --sram-lib build/amux_core100/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
     --cell-lib /opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

.. Generated by scripts/power_groups.py from run release-2.1a. Do not edit by hand.

Run release-2.1a: 134.176 mW on the workload at tt, of which 9 x 6.000 mW is the fixed SRAM allowance added by the sign-off and 80.176 mW comes from the power table.

Sign-off groups
~~~~~~~~~~~~~~~

=============  =========  =======
group          instances  mW
=============  =========  =======
clock          3889       41.443
sequential     15761      30.491
combinational  533529     5.665
macro          9          56.577
total          553188     134.176
=============  =========  =======

SRAM clock pins
~~~~~~~~~~~~~~~

The Liberty view charges 13.8084 pJ on every clk0 and clk1 edge, whatever csb is. The port duty is 1 - P(csb = 1) on the workload. Each pin is gated by its port select.

=============================  ====  ===========  =======  =========
macro                          pin   edges (M/s)  edge mW  port duty
=============================  ====  ===========  =======  =========
u_pcs.g_ram[0].u_ram.u_macro   clk0  18.1         0.249    0.0903
u_pcs.g_ram[0].u_ram.u_macro   clk1  43.8         0.605    0.2191
u_pcs.g_ram[1].u_ram.u_macro   clk0  17.2         0.237    0.0860
u_pcs.g_ram[1].u_ram.u_macro   clk1  44.8         0.618    0.2239
u_pms.g_ram[0].u_ram.u_macro   clk0  4.1          0.057    0.0207
u_pms.g_ram[0].u_ram.u_macro   clk1  3.7          0.052    0.0187
u_pms.g_ram[1].u_ram.u_macro   clk0  3.1          0.043    0.0156
u_pms.g_ram[1].u_ram.u_macro   clk1  2.7          0.038    0.0137
u_pool.g_ram[0].u_ram.u_macro  clk0  7.6          0.105    0.0381
u_pool.g_ram[0].u_ram.u_macro  clk1  7.0          0.096    0.0349
u_pool.g_ram[1].u_ram.u_macro  clk0  6.8          0.094    0.0340
u_pool.g_ram[1].u_ram.u_macro  clk1  6.3          0.087    0.0314
u_pool.g_ram[2].u_ram.u_macro  clk0  3.8          0.052    0.0189
u_pool.g_ram[2].u_ram.u_macro  clk1  3.5          0.048    0.0173
u_pool.g_ram[3].u_ram.u_macro  clk0  0.0          0.000    0.0000
u_pool.g_ram[3].u_ram.u_macro  clk1  0.0          0.000    0.0000
u_tpl.g_ram[0].u_ram.u_macro   clk0  0.6          0.008    0.0028
u_tpl.g_ram[0].u_ram.u_macro   clk1  1.1          0.015    0.0054
=============================  ====  ===========  =======  =========

SRAM group
~~~~~~~~~~

The fixed allowance is 6.000 mW per macro, the difference between power_mw and the power table.

===============  ======
part             mW
===============  ======
clock edges      2.405
dout switching   0.013
leakage          0.160
fixed allowance  54.000
total            56.577
===============  ======

Mean port duty 0.0484; measured edge power 2.405 mW on 18 gated pins.

Clock gate cost on clk_core
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Internal power and leakage of one gate whose CLK toggles every cycle. The fit is over the existing gates' enable probability.

===============================================================  ====
source                                                           uW
===============================================================  ====
sdlclkp_2 (Liberty, CLK at 0.140 ns)                             2.72
sdlclkp_4 (Liberty, CLK at 0.140 ns)                             2.74
sdlclkp_4 in the table (1618 on clk_core), fit at enable duty 0  2.74
sdlclkp_4 in the table, extra per unit of enable duty            5.37
===============================================================  ====

Clock network by stage
~~~~~~~~~~~~~~~~~~~~~~

Switching is the clock nets' own, booked to the cell that drives them, so the register and SRAM clock pin loads are in the stage above them. The clock pins' internal power stays with the registers and the macros.

==============  =====  ===========  ============  ==========  ========
stage           cells  internal mW  switching mW  leakage uW  total mW
==============  =====  ===========  ============  ==========  ========
root and trunk  57     0.798        2.338         0.001       3.137
taps            286    4.654        6.723         0.004       11.377
clock gates     2022   5.293        0.442         0.027       5.735
leaves          531    8.527        7.875         0.007       16.402
SRAM feeds      72     0.718        0.479         0.001       1.197
delay cells     921    2.388        1.208         0.004       3.596
total           3889   22.378       19.066        0.042       41.443
==============  =====  ===========  ============  ==========  ========

Clock network by domain
~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  ========
domain                cells  total mW
====================  =====  ========
clk_cell              172    0.975
clk_core              1350   30.924
clk_pkt               225    2.262
clk_ring              48     0.350
gates and SRAM feeds  2094   6.933
====================  =====  ========

Registers by unit
~~~~~~~~~~~~~~~~~

A register is gated when its clock pin hangs on an sdlclkp, and ungated when it hangs on a leaf.

=================  =====  ========  =======  ==========
unit               gated  gated mW  ungated  ungated mW
=================  =====  ========  =======  ==========
amux               0      0.000     340      1.605
u_builder          0      0.000     847      3.893
u_bundle_mux       1440   0.000     2007     9.246
u_cell_in_fifo     844    0.043     78       0.315
u_cell_out_fifo    844    0.038     78       0.210
u_cell_rx          0      0.000     61       0.136
u_cell_tx          0      0.000     82       0.180
u_cfg_bus          0      0.000     243      1.125
u_extractor        1645   1.485     592      2.834
u_forward_slice    0      0.000     106      0.507
u_matcher          864    0.029     397      1.904
u_packer           1168   0.070     465      2.297
u_pcs              0      0.000     136      0.561
u_pkt_in_fifo      1152   0.044     100      0.413
u_pkt_out_fifo     1152   0.038     100      0.346
u_pkt_rx           0      0.000     96       0.329
u_pkt_tx           0      0.000     100      0.342
u_pms              0      0.000     68       0.273
u_pool             0      0.000     136      0.549
u_reverse_slice_0  0      0.000     94       0.456
u_reverse_slice_1  0      0.000     94       0.457
u_ring_node        0      0.000     358      0.483
u_rst_cell_sync    0      0.000     2        0.003
u_rst_core_sync    0      0.000     2        0.009
u_rst_pkt_sync     0      0.000     2        0.006
u_rst_ring_sync    0      0.000     2        0.002
u_tpl              0      0.000     66       0.263
total              9109   1.748     6652     28.743
=================  =====  ========  =======  ==========

Combinational cells by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Repair buffers and inverters count with the unit whose registers they feed.

===================  ======  ======
unit                 cells   mW
===================  ======  ======
u_packer             6163    1.049
u_bundle_mux         14500   0.748
u_extractor          8233    0.687
u_pkt_rx             458     0.503
u_matcher            5289    0.354
u_pkt_out_fifo       2471    0.299
u_pkt_in_fifo        2200    0.292
u_ring_node          834     0.288
u_builder            7482    0.268
u_pkt_tx             288     0.211
u_cell_out_fifo      1493    0.187
u_reverse_slice_0    499     0.158
u_cell_in_fifo       1571    0.146
u_pcs                481     0.100
u_cfg_bus            1484    0.092
u_cell_tx            189     0.071
u_reverse_slice_1    235     0.059
u_pool               397     0.047
u_cell_rx            181     0.042
u_forward_slice      307     0.033
u_pms                193     0.015
amux                 1332    0.013
u_tpl                228     0.002
reset tree           744     0.000
u_rst_cell_sync      6       0.000
u_rst_pkt_sync       6       0.000
unconnected buffers  60      0.000
u_rst_core_sync      3       0.000
u_rst_ring_sync      3       0.000
fill and tap cells   476002  0.000
antenna diodes       197     -0.000
total                533529  5.665
===================  ======  ======

Partial-cell store port 1
~~~~~~~~~~~~~~~~~~~~~~~~~

Edge power removed if no scan read were left: 0.928 mW (2.762 mW x 0.3359). Armed connections 26.2 on average, 14.88 M ticks/s (6.7 core cycles a tick), cu_timeout 1500 ticks.

============================  ================================  ======
instance                      signal                            duty
============================  ================================  ======
u_pcs.g_ram[0].u_ram.u_macro  csb1                              0.2191
u_pcs.g_ram[1].u_ram.u_macro  csb1                              0.2239
u_packer                      pcs_p1_en                         0.4431
u_packer                      send reads (1 - P(read_scan[0]))  0.1072
u_packer                      timer scan reads                  0.3359
============================  ================================  ======

Per-register power in u_packer: gated g_conn registers 0.04 uW (512), ungated registers 4.94 uW (465); combinational cells 0.17 uW (6163).

Ungated banks with a load enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

621 banks of 5062 registers in 445 registers of the RTL; the 25 with the largest net saving. The duty comes from the enable net for 212 banks and from the busiest bit's Q toggles (a lower bound) for 409. A gate serves up to 8 registers and costs 2.74 + 5.37 x duty uW plus 3.05 uW for its input on a tap net, at 100 MHz. The saving is each register's clock share (1565 still registers give the energy per edge) and its pin's share of the leaf net, times 1 - duty. Hold muxes are not counted.

=================  ============================  =====  ====  ======  ====================  ========  ========  ============  ======
unit               register                      banks  bits  duty    duty from             power mW  saved mW  gate cost mW  net mW
=================  ============================  =====  ====  ======  ====================  ========  ========  ============  ======
u_builder          sequence_number[*]            16     256   0.0000  Q toggles             1.207     1.526     0.185         1.341
u_bundle_mux       bundle_deadline[*]            16     272   0.0874  Q toggles/enable net  1.283     1.479     0.300         1.178
u_bundle_mux       bundle_bytes[*]               16     160   0.0003  Q toggles             0.755     0.973     0.185         0.787
u_bundle_mux       u_free_list.page_free         1      128   0.0001  Q toggles             0.530     0.668     0.093         0.576
u_pool             g_ram[*].u_ram.p1_rdata       4      128   0.0209  enable net            0.516     0.662     0.094         0.568
u_bundle_mux       bundle_last_page[*]           16     112   0.1603  Q toggles/enable net  0.528     0.562     0.106         0.455
u_builder          buffer_data[*]                4      128   0.1584  Q toggles/enable net  0.515     0.553     0.106         0.447
u_bundle_mux       u_closed_queue.queue_head[*]  16     80    0.0000  Q toggles             0.377     0.482     0.093         0.390
u_bundle_mux       u_closed_queue.queue_tail[*]  16     80    0.0576  Q toggles/enable net  0.377     0.452     0.098         0.354
u_packer           conn_enable                   1      64    0.0000  Q toggles             0.302     0.392     0.046         0.346
u_pcs              g_ram[*].u_ram.p0_rdata       2      64    0.0000  enable net            0.254     0.349     0.046         0.303
u_bundle_mux       bundle_pages[*]               16     64    0.0002  Q toggles             0.302     0.383     0.093         0.291
u_pms              g_ram[*].u_ram.p1_rdata       2      64    0.0112  Q toggles/enable net  0.257     0.336     0.047         0.289
u_bundle_mux       bundle_first_page[*]          16     112   0.3816  Q toggles/enable net  0.528     0.412     0.125         0.286
u_bundle_mux       buffer_data[*]                2      64    0.0132  Q toggles             0.261     0.314     0.047         0.267
u_forward_slice    out_data                      1      52    0.0244  Q toggles             0.252     0.301     0.041         0.259
u_packer           counter[*]                    3      48    0.0015  Q toggles             0.226     0.289     0.035         0.255
u_forward_slice    skid_data                     1      52    0.0848  enable net            0.246     0.283     0.044         0.240
u_reverse_slice_1  skid_data                     1      46    0.0210  Q toggles             0.222     0.269     0.035         0.234
u_reverse_slice_0  out_data                      1      46    0.0271  Q toggles             0.224     0.268     0.036         0.232
u_reverse_slice_1  out_data                      1      46    0.0271  Q toggles             0.225     0.267     0.036         0.231
u_pcs              g_ram[*].u_ram.p1_rdata       2      64    0.2215  enable net            0.274     0.267     0.056         0.211
u_extractor        u_assembly.save_state         1      32    0.0019  Q toggles             0.151     0.195     0.023         0.172
u_packer           cfg_pending_wdata             1      32    0.0021  enable net            0.151     0.194     0.023         0.171
u_packer           pcs_p0_wdata                  1      32    0.0289  Q toggles             0.159     0.193     0.024         0.169
=================  ============================  =====  ====  ======  ====================  ========  ========  ============  ======

Candidates (net saving at least 0.2 mW): 22, 9.540 mW together.
