#!/usr/bin/env bash
set -euo pipefail

netlist=${1:-build/amux/final/amux.v}
chain_file=${2:-build/amux/final/scan_chains.txt}
work=${SCAN_WORK:-build/checks/scan}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

if [[ ! -r $netlist ]]; then
  echo "scan_shift: cannot read $netlist"
  exit 2
fi
mkdir -p "$work"

# BUILD
# The kit's models put UNIT_DELAY on the state elements of registers and latches only. With no
# delay a register's Q changes in the time step of its clock edge, and a register whose clock
# comes through more buffers of the skewed tree takes the new value in a later step of that same
# time: the shift skips it, by the order in which the simulator takes the events. With 1 ns, Q
# changes after every clock pin has seen the edge, as in the layout, where hold is met.
if ! verilator --binary --timing -j 2 --top-module scan_shift_tb --timescale 1ns/1ps \
    -DFUNCTIONAL '-DUNIT_DELAY=#1' --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style --Mdir "$work" -o scan_shift -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/sram_model.sv "$netlist" \
    tests/scan/scan_shift_tb.sv > "$work/build.log" 2>&1; then
  grep -m 20 '%Error' "$work/build.log" || tail -n 20 "$work/build.log"
  echo "scan_shift: build failed, see $work/build.log"
  exit 2
fi

# RUN
# Start the registers from random values, so that the flush is seen to clear them.
run_args=(+verilator+rand+reset+2 +verilator+seed+1)
if [[ -r $chain_file ]]; then
  run_args+=("+chains=$chain_file")
else
  echo "note: no $chain_file, chain lengths are only measured"
fi
"$work/scan_shift" "${run_args[@]}"
