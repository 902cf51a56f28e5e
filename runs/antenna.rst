antenna: buffers at the SRAM inputs
===================================

antenna is the layout of signoff4's placement and clock trees (BUNDLES 16, four threads,
`build/amux`), taken again through `make final` on the working tree of d8ab0ee with the changes
below. It was judged by `signoff run signoff/amux.toml --only electrical,antenna,slack,routing`
and by `make check-sram-antenna`. The whole sign-off was not run.

Cause
-----

signoff4's one antenna fault was net20655, which joins rebuffer20655/Y to two loads 250 um apart:
rebuffer49400/A at x = 742 um and u_pms.g_ram[1] din0[15] at x = 988.7 um, on the macro's top edge.
The pin itself is entered by a 0.6 um met4 stub from a via on met3. The met4 that sign-off counts is
elsewhere on the net: a 49 um vertical run at x = 993 um from the logic row at y = 596 um down to
547 um, and two short pieces near the other load, 16.6 um2 in all. It is joined to the pin through
met3 and met2.

Sign-off's check gives the macro input its own gate area from the LEF copy (0.06 um2) and nothing
else: neither the inverter's gate on the same net nor the diode that the repair stage had put beside
the pin. The diode was therefore no fix. The router's own antenna check found nothing on the same
wires, so it judges a macro input differently. We did not trace how.

::

   Pin:   u_pms.g_ram\[1\].u_ram.u_macro/din0[15] (sky130_sram_2kbyte_1rw1r_32x512_8)
     Layer: met4
       Partial area ratio: 1516.40
       Required ratio:  400.00 (Side area) (VIOLATED)

The same rule applied to every SRAM input of signoff4 (`scripts/sram_antenna.py`, below) finds 73
of the 531 inputs over 400, up to 5,203 on u_pcs.g_ram[1] addr0[5]. Sign-off flagged one of them, so
it joins metal to a macro input differently from this script in the other 72 cases. We did not
trace how. The script is the stricter of the two, because it counts every wire at or above the
pin's layer that is joined to the pin through that layer and those below, and no diffusion at all.

Fix
---

- flow/route.tcl gives each SRAM input a buf_2 of its own before global routing, placed 7 um
  outside the macro edge that holds the pin (the halo and one row). An input whose net already
  has one load and a driver within 15 um keeps its net. The buffers and their output nets are
  dont_touch, so repair can neither move nor rebuffer them. Of 513 signal inputs, 282 got a buffer.
  A first try placed the buffer above or below the macro for every pin, which put the buffers of
  the address and control pins on the side edges up to 180 um away (49 inputs still over by the
  script, and 47 SRAM pins and buffer outputs over the slew limit in the layout's own report). The buffers now go out from the pin's own
  edge.
- The diodes beside the SRAM inputs in flow/eco.tcl are removed, since the check does not credit
  them. This takes 390 diodes and one detailed route out of the repair stage.
- The last slew step of flow/eco.tcl runs up to three rounds of driver sizing, each routed and
  extracted again, and gives each far load of a slow constant net a tie cell of its own. This
  mended the reset synchronizer of clk_cell, whose D input was 280 um from its tie cell (2.1 ns
  against 1.5). A version that also moved far repeaters and split long nets left 944 routing
  violations in the channel beside the template store and was dropped.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff4
     - antenna
   * - sign-off antenna faults
     - 1 net (net20655, ratio 1,516 against 400)
     - none
   * - SRAM inputs over 400 by `make check-sram-antenna`
     - 73 of 531
     - 1 of 531 (u_pcs.g_ram[1] clk1, clock feed macro_clock_3, 3,114)
   * - buffers at SRAM inputs, diodes beside them
     - 0, 390
     - 282, 0
   * - slew misses at ss (limit 0.5 ns, 1.5 ns on the flop inputs)
     - 16 pins, all on clk_core tree nets
     - 42 pins: 15 on clock tree nets, 27 on data nets, worst 1.62 ns
   * - capacitance and fanout misses
     - none
     - none
   * - worst setup slack, both modes, every corner
     - +0.367 ns
     - +0.176 ns (u_cfg_bus.bus_addr[5] to u_matcher.cfg_rdata[12])
   * - worst hold slack
     - +0.052 ns
     - +0.040 ns
   * - global route overflow
     - 7,392
     - 8,122
   * - routing check
     - clean
     - clean, 5.96 m of wire

::

   FAIL  antenna      1 of 2 items passed, 134 s
           fail pending/nets: nothing fails under the pending row amux:antenna:nets: remove the row
   OPEN  electrical   13 of 19 items passed, 281 s
           fail slew/func/ss_100C_1v60: 42 pins over; worst rebuffer62868/A 1.46 ns (at most 0.5)
   PASS  slack        45 of 45 items passed, 282 s
   PASS  routing      6 of 6 items passed, 510 s

The antenna check fails only because its pending row has nothing under it. The row
amux:antenna:nets in signoff/pending must be removed.

What is left
------------

- 27 slew misses on data nets. All but two lie on nets that the routed repair drew out of the
  channel east of the template store (x about 5,100 um), two-pin nets of several hundred microns,
  up to 850 um, driven by buf_4 to buf_16. Some repeaters stand hundreds of microns off the way
  between their driver and load (load_slew72323 at 4,898/432 um between 5,084/1,083 and
  5,085/636). Sizing does not cure them. In signoff4 the same repair left one pin over. Here its
  rounds went another way (the first taken back, the second kept with 202 pins over), most likely
  because of the 282 new cells. They need the routed repair to keep its repeaters on the way, or
  more room in that channel.
- 15 misses on clock tree nets (clk_core and the gated tree of _00863_), against 16 in signoff4.
- The script flags the clock feed of u_pcs.g_ram[1] clk1 (34.6 um2 of met4 on met3 and met4, the
  clock layers), which sign-off passes. It belongs to the clock stage, and `make checks` fails on
  it until it is fixed there.
- Setup slack fell from +0.367 to +0.176 ns, on a path that does not reach an SRAM. The SRAM
  input paths were not looked at one by one.
- The whole sign-off, the project's other checks, equivalence and the gate-level runs were not run
  on this layout. The 282 buffers and the tie cells change the netlist, so equivalence and the
  gate-level bench must be run again.
- The script reads the DEF in the orientations N, S, FN and FS only, and stops (exit 2) on others.
  It counts no metal of the macro itself, which the LEF does not give.

Repair rounds after the SRAM input buffers
------------------------------------------

Run antenna2 takes antenna's routed layout (`route.odb`, same commit) through `make eco` again
with the routed repair given eight rounds instead of four. Nothing else was changed. Only the
repair stage ran, so the figures below come from the layout tool's own reports at the slow corner
with the maximum RC. The final layout and sign-off were not run.

On entry to the routed repair, antenna's layout was already 0.086 ns short of the setup target
that the repair keeps in hand, with 206 pins at or over the limits less their margin. In signoff4
the same step began at +0.262 ns with 170 pins. Because setup was short, the first round also
worked on setup. It added 72 repeaters, lost setup on the new wires and was taken back whole. The
second round mended setup and left the limits as they were, so only two of the four rounds worked
on slew. They took the count from 202 to 50, and the stage ended with this message:

::

   [INFO RCX-0970] The rounds end short of the target (limits), since all were made. -rounds gives more.

With eight rounds the first four go exactly as before. The later rounds take turns on the worst
nets, far apart, and add only 3 to 24 repeaters each, so they do not crowd the channel east of
the template store.

.. list-table::
   :header-rows: 1

   * - figure (repair stage, ss, maximum RC)
     - antenna, 4 rounds
     - antenna2, 8 rounds
   * - pins at or over the limits less margin, after the last round
     - 50
     - 20
   * - pins past the library limit, after the last round
     - 14
     - 2 (worst rebuffer47355/A)
   * - setup slack held by the repair
     - +0.147 ns
     - +0.128 ns
   * - slew violators before the last slew step
     - 44 pins, 21 nets
     - 19 pins, 10 nets
   * - slew violators before the third sizing round
     - 26 pins, 12 nets
     - 3 pins, 2 nets, all data nets, worst load_slew72325/A 0.17 ns over
   * - drivers sized up by the last slew step
     - 41
     - 18
   * - routing and antenna violations at the end of the stage
     - none
     - none

The three pins left lie on repeaters that the routed repair itself added, and the third sizing
round was made on them without a report after it. The stage took 801 s, against 294 s with four
rounds. We did not measure how many pins sign-off would flag at ss, or what setup and hold become
after final extraction. The final layout and `signoff run --only electrical,antenna,slack,routing`
on it are still to be run. The stage was checked for antenna and routing violations by the layout
tool only.
