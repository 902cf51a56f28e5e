#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/bundle
RTL=$ROOT/rtl
SOURCES="$ROOT/tb/sram_model.sv $RTL/sram_512x32.sv $RTL/sram_bank.sv
  $RTL/bundle_mux.sv $RTL/bundle_free_list.sv $RTL/bundle_first_set.sv $RTL/bundle_argmax.sv
  $RTL/bundle_closed_queue.sv $RTL/packet_builder.sv $RTL/builder_arbiter.sv
  $ROOT/tests/unit/bundle/tb_bundle.sv"
status=0
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_closed_queue \
  -Mdir "$BUILD/obj_queue" -o tb_closed_queue $RTL/bundle_closed_queue.sv $RTL/bundle_first_set.sv \
  $ROOT/tests/unit/bundle/tb_closed_queue.sv > "$BUILD/build_queue.log" 2>&1
"$BUILD/obj_queue/tb_closed_queue" "$@" | tee "$BUILD/run_queue.log" | grep -E "PASS|FAIL|ERROR|closes" || true
grep -q "^PASS" "$BUILD/run_queue.log" || status=1
for bundles in 32 16 48; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_bundle \
    -GBUNDLES=$bundles -Mdir "$BUILD/obj_$bundles" -o tb_bundle $SOURCES > "$BUILD/build_$bundles.log" 2>&1
  if [ "$bundles" = 32 ]; then
    plus="+quick=0"
  else
    plus="+quick=1"
  fi
  "$BUILD/obj_$bundles/tb_bundle" $plus "$@" | tee "$BUILD/run_$bundles.log" | grep -E "PASS|FAIL|ERROR|done|CLOSE|free pages|mc_ready|lost|PACKETS" || true
  grep -q "^PASS" "$BUILD/run_$bundles.log" || status=1
done
exit $status
