include = "signoff/amux.limits.toml"
design = "build/length_field/src/design.json"

# Release 1.2: the control word's length field, as an ECO on release 1.1's final layout
# (eco/length_field.mk). The reference netlist is the patched RTL synthesized with release
# 1.1's settings, and the design file names the patched copy of the RTL, model and bench.
[files]
synth = "build/length_field/reference.v"
def = "build/length_field/final/amux.def"
gds = "build/length_field/final/amux.gds"

# FROZEN LAYOUT
# The start is release 1.1's final layout as make rebuilds it. The change takes out no cell: it
# keeps the six multiplexers of control_high[5:0] and joins their load pins to the new gates, and
# the buffers and inverters that fed them from the template store stay in place without a load.
# Fill is not counted, and the fill cells taken out to make room are listed in
# build/length_field/reports/length_field.change.tcl.
[frozen]
start = "build/amux/final/amux.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = []
reason = "the change takes out no cell: the six multiplexers are kept and rewired, and the dead buffer chains stay in place"

# Fill taken out to make room for the new gates, as the stage lists it in
# build/length_field/reports/length_field.change.tcl. The frozen check counts no fill, and a name
# in except that matches no change fails it (seen in a trial run), so the names stand here.
#   FILLER_420_11403 FILLER_405_11390 FILLER_419_11417 FILLER_414_11371 FILLER_404_11294
#   FILLER_404_11302 FILLER_415_11384 FILLER_419_11389 FILLER_417_11386 FILLER_414_11379
#   FILLER_418_11387 FILLER_418_11395 FILLER_417_11378 FILLER_413_11382 FILLER_418_11379
#   FILLER_413_11529 FILLER_417_11370 FILLER_402_11283 FILLER_402_11291 FILLER_402_11299
#   FILLER_419_11373 FILLER_419_11381 FILLER_412_11523 FILLER_412_11531 FILLER_407_11297
#   FILLER_407_11305 FILLER_409_11289 FILLER_409_11297 FILLER_400_11275 FILLER_400_11283
#   FILLER_400_11291 FILLER_416_11359 FILLER_422_11387 FILLER_399_11269 FILLER_416_11343
#   FILLER_416_11351 FILLER_412_11371 FILLER_412_11379 FILLER_399_11303 FILLER_399_11311
#   FILLER_411_11366 FILLER_411_11374 FILLER_419_11349 FILLER_419_11357 FILLER_419_11365
#   FILLER_403_11306 FILLER_403_11314 FILLER_422_11379 FILLER_414_11387 FILLER_414_11395
#   FILLER_414_11403 FILLER_414_11354 FILLER_414_11362 FILLER_415_11401 FILLER_415_11409

# Targets of the change, from the reference netlist's difference (runs/length_field.rst):
# 19 gates added and 59 nets changed, added or removed, of which twice may stand in the layout.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 38

[[goal]]
figure = "nets_rerouted"
max = 118

# MACROS
# The layout was made with a run-time copy of the SRAM LEF that gives each input an antenna gate
# area, which the kit's LEF lacks (make views).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/amux/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_model.sv"]

# The macro view limits address and mask slew to 0.04 ns, which no cell drives; the constraints
# hold these pins to the data-path limit of clk_core instead.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns slew limit on address and mask pins is below what any kit cell drives"

# HAND-OFF VIEWS
# The committed abstract and timing models of release 1.2 (make length-field-views) against those
# built from the change's layout. The abstract is release 1.1's, since no pin or outline moves.
[[rebuilt]]
committed = "views/amux.lef"
built = "build/length_field/handoff/amux.lef"

[[rebuilt]]
committed = "views/length_field/amux_ss_100C_1v60.lib"
built = "build/length_field/handoff/amux_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/length_field/amux_ff_n40C_1v95.lib"
built = "build/length_field/handoff/amux_ff_n40C_1v95.lib"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# The specification gives the functional budgets (locked). Scan ports have none from it, so the
# constraints give them 20% of the 12 ns core period in func and every port 8 ns in shift.
[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.4]
output_ns = [0.0, 2.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# CROSSINGS
# Functional mode only, because scan_mode bypasses the reset synchronizers' outputs in test.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cell_n", "rst_pkt_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_*_fifo.wr_ptr_gray", "u_*_fifo.rd_ptr_gray"]
reason = "Gray-coded FIFO pointers, which change one bit per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_*xing.req_out", "u_*xing.ack_out"]
reason = "four-phase crossing reset handshake, where each level is held until the far side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cfg_req", "u_cfg_bus.ring_ack"]
reason = "four-phase ring access handshake, where the request is held until the acknowledge is seen and the acknowledge until the request drops"

[[crossing]]
scheme = "qualified"
from = ["u_cell_*_fifo.g_slot*.g_word*.row_word", "u_cell_*_fifo.g_slot*.g_word*.g_conn.row_conn", "u_pkt_*_fifo.g_entry*.entry_word"]
reason = "FIFO rows and entries are written before the Gray write pointer moves, and read only once the synchronized pointer shows them full"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_write", "u_ring_node.cfg_addr", "u_ring_node.cfg_wdata"]
reason = "the ring node holds the request's address and data while cfg_req is high, and the bus samples them once on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bus.ring_rdata"]
reason = "the bus holds the read data from before ring_ack rises until the request drops, and the ring node samples it on the synchronized acknowledge"

# POWER
# The chip's grid joins every met5 strap at the west and east edges, so each strap is fed at both
# ends, half its width inside the die. Generated by scripts/power_sources.py from
# build/amux/pdn.def, whose grid the final layout keeps, and the change too.
[power]
sources.VDD = [
  ["met5", 4.0, 90.64], ["met5", 5852.72, 90.64],
  ["met5", 4.0, 201.04], ["met5", 5852.72, 201.04],
  ["met5", 4.0, 311.44], ["met5", 5852.72, 311.44],
  ["met5", 4.0, 421.84], ["met5", 5852.72, 421.84],
  ["met5", 4.0, 532.24], ["met5", 5852.72, 532.24],
  ["met5", 4.0, 642.64], ["met5", 5852.72, 642.64],
  ["met5", 4.0, 753.04], ["met5", 5852.72, 753.04],
  ["met5", 4.0, 863.44], ["met5", 5852.72, 863.44],
  ["met5", 4.0, 973.84], ["met5", 5852.72, 973.84],
  ["met5", 4.0, 1084.24], ["met5", 5852.72, 1084.24],
]
sources.VSS = [
  ["met5", 4.0, 35.44], ["met5", 5852.72, 35.44],
  ["met5", 4.0, 145.84], ["met5", 5852.72, 145.84],
  ["met5", 4.0, 256.24], ["met5", 5852.72, 256.24],
  ["met5", 4.0, 366.64], ["met5", 5852.72, 366.64],
  ["met5", 4.0, 477.04], ["met5", 5852.72, 477.04],
  ["met5", 4.0, 587.44], ["met5", 5852.72, 587.44],
  ["met5", 4.0, 697.84], ["met5", 5852.72, 697.84],
  ["met5", 4.0, 808.24], ["met5", 5852.72, 808.24],
  ["met5", 4.0, 918.64], ["met5", 5852.72, 918.64],
  ["met5", 4.0, 1029.04], ["met5", 5852.72, 1029.04],
  ["met5", 4.0, 1139.44], ["met5", 5852.72, 1139.44],
]
