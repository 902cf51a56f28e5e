#!/bin/sh
# Build and run the infrastructure unit benches with Verilator.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/infra
mkdir -p "$out"
rtl=${RTL_DIR:-$root/rtl}
primitives="$rtl/sync_bit.sv $rtl/reset_sync.sv $rtl/clock_gate.sv $root/tests/unit/common/sdlclkp_model.sv"
seed=${SEED:-1}
status=0

run_bench() {
  name=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$name" \
    -Mdir "$out/$name" -o "$name" "$root/tests/unit/infra/$name.sv" $primitives "$@" > "$out/$name.build.log" 2>&1 \
    || { echo "FAIL $name (build, see $out/$name.build.log)"; status=1; return; }
  "$out/$name/$name" +seed=$seed ${PLUSARGS:-} > "$out/$name.log" 2>&1 || true
  if grep -q "^PASS" "$out/$name.log"; then
    grep "^PASS" "$out/$name.log"
  else
    echo "FAIL $name (see $out/$name.log)"
    status=1
  fi
}

benches=${*:-"tb_cell_path tb_pkt_path tb_ring tb_pipe_slice"}
for bench in $benches; do
  case $bench in
    tb_cell_path) run_bench tb_cell_path $rtl/xing_reset.sv $rtl/cell_fifo.sv $rtl/cell_rx.sv $rtl/cell_tx.sv ;;
    tb_pkt_path)  run_bench tb_pkt_path $rtl/xing_reset.sv $rtl/pkt_fifo.sv $rtl/pkt_rx.sv $rtl/pkt_tx.sv ;;
    tb_ring)      run_bench tb_ring $rtl/xing_reset.sv $rtl/ring_node.sv $rtl/cfg_bus.sv ;;
    tb_pipe_slice) run_bench tb_pipe_slice $rtl/pipe_slice.sv ;;
  esac
done
exit $status
