kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# IR analysis load of each SRAM
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# FUNCTIONAL CLOCKS
# The 100 MHz speed grade with its power recovered: clk_core at 10.0 ns; the neighbors' clocks,
# the scan shift clock, the port budgets, the throughput goals and the outline are those of the
# 83.33 MHz block.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_cell"
modes = ["func"]
period_ns = 25.72
uncertainty_ns = [0.05, 0.772]

[[timing.clock]]
name = "clk_pkt"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORT BUDGETS
[[timing.port]]
name = "cell_*"
modes = ["func"]
input_ns = [0.4, 11.6]
output_ns = [0.0, 11.6]

[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 7.2]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# THROUGHPUT
[[goal]]
figure = "bench_ingress_cell_cycles"
max = 26

[[goal]]
figure = "bench_egress_cell_cycles"
max = 26

# OUTLINE AT RTL FREEZE
# Die 5,856.72 x 1,172.32 um, from 45% starting utilization of the frozen netlist; the speed
# grade keeps the outline.
[[goal]]
figure = "die_area_um2"
max = 6865950

# POWER ON THE WORKLOAD
# At the typical corner on the workload run of the bench, at 10.0 ns, with the 6 mW of each SRAM
# above counted in. The 100 MHz grade draws 186.6 mW there, of it 49.7 mW on the edges of the 18
# SRAM clock pins, which are clocked on every core cycle.
[[goal]]
figure = "power_mw"
max = 145
