#!/bin/sh
# Builds and runs the reverse-path unit testbench at 32, 16 and 48 bundles.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD_DIR:-$ROOT/build/reverse}
RTL=${RTL_DIR:-$ROOT/rtl}
SOURCES="$ROOT/tb/sram_model.sv $ROOT/tests/unit/common/sdlclkp_model.sv
  $RTL/sram_512x32.sv $RTL/sram_bank.sv $RTL/clock_gate.sv $RTL/pipe_slice.sv
  $RTL/bundle_matcher.sv $RTL/matcher_hec.sv $RTL/matcher_port_table.sv $RTL/cell_packer.sv
  $ROOT/tests/unit/reverse/tb_reverse.sv"
mkdir -p "$BUILD"
status=0
for bundles in 32 16 48; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_reverse \
    -GBUNDLES=$bundles -Mdir "$BUILD/obj_$bundles" -o tb_reverse $SOURCES > "$BUILD/build_$bundles.log" 2>&1
  "$BUILD/obj_$bundles/tb_reverse" "$@" | tee "$BUILD/run_$bundles.log" | grep -E "^PASS|^FAIL|^ERROR|FIGURE" || true
  grep -q "^PASS" "$BUILD/run_$bundles.log" || status=1
done
exit $status
