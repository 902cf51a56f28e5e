signoff3: stopped sign-off of the margined repair
=================================================

signoff3 was `make signoff` at commit bb581ca, after the repair stage gained its margins, leaf
twins, SRAM input diodes and driver sizing. It was stopped after 10 minutes, before DRC and LVS,
because every check that reads the final netlist could not run:

::

   ERROR rtl          error run: yosys exited with 1: final.v:184126: ERROR: Cannot add cell
                      `\clock_twin_0' because a signal with the same name was already created
   FAIL  parasitics   3 of 76315 loaded nets have no or partial parasitics: clock_twin_0,
                      clock_twin_2, clock_twin_3

The repair stage named each leaf twin and its new net alike, which a DEF allows and a Verilog
netlist does not. The net is now named clock_twin_net_N.

What did run showed the margins at work: setup and clock pin slew were met in every mode and
corner (their pending rows were removed), 16 slew misses were left at ss (worst 0.729 ns, down
from 23 and 1.119 ns), and the antenna fault into u_pms.g_ram[1] din0[15] stayed at a ratio of
1,516 although a diode now sits beside the pin. The antenna check counts only the met4 wire that
reaches the pin on met4, about 54 um here, against the 0.06 um2 gate area of the LEF copy, and
gives no credit for the diode or the driver below it. A buffer beside the pin, so that the
met4 wire into it is short, is the next thing to try; it was not run.
