#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/build/amux_core100_lp/src/rtl}
out=$root/build/sram_gate
variant=good
if [ "${1:-}" = bad ]; then
  variant=bad
  shift
fi
seeds=${*:-1}

# BROKEN COPY
# The bad case registers both port selects and feeds the registered copies to the gates, so
# every macro clock arrives one cycle after its select.
wrapper=$rtl/sram_512x32.sv
if [ $variant = bad ]; then
  mkdir -p "$out/bad"
  wrapper=$out/bad/sram_512x32.sv
  sed -e 's/^\(  *\.enable  *\)(p\([01]\)_en),$/\1(p\2_en_late),/' \
    -e '/^  \/\/ PORT CLOCK GATES$/i\
  logic p0_en_late;\
  logic p1_en_late;\
\
  always_ff @(posedge clk) begin\
    p0_en_late <= p0_en;\
    p1_en_late <= p1_en;\
  end\
' "$rtl/sram_512x32.sv" > "$wrapper"
  if [ "$(grep -c '(p[01]_en_late)' "$wrapper")" -ne 2 ]; then
    echo "FAIL tb_sram_gate: the late-enable copy of $rtl/sram_512x32.sv was not made"
    exit 1
  fi
fi

# BUILD
# Unknowns are drawn at random at run time, so a capture of the macro's undriven dout shows up as
# a data mismatch instead of a quiet zero.
obj=$out/$variant
mkdir -p "$obj"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --top-module tb_sram_gate -Mdir "$obj/obj" -o tb_sram_gate \
  "$root/tb/sram_model.sv" "$root/tests/unit/common/sdlclkp_model.sv" "$rtl/clock_gate.sv" "$wrapper" \
  "$root/tests/unit/sram_gate/tb_sram_gate.sv" > "$obj/build.log" 2>&1 \
  || { echo "FAIL tb_sram_gate (build, see $obj/build.log)"; exit 1; }

# RUN
status=0
for seed in $seeds; do
  log=$obj/seed_$seed.log
  "$obj/obj/tb_sram_gate" +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1 || true
  if [ $variant = good ]; then
    if grep -q "^PASS" "$log"; then
      grep "^PASS" "$log"
    else
      grep "^FAIL" "$log" || echo "FAIL tb_sram_gate: no result, see $log"
      status=1
    fi
    continue
  fi

  # Both checks must see the late enable on their own, so each count is tested.
  if grep -q "^PASS" "$log"; then
    grep "^PASS" "$log"
    echo "FAIL tb_sram_gate: the bench passed the late-enable copy (seed $seed)"
    status=1
  elif summary=$(grep "^FAIL tb_sram_gate: [0-9]* data mismatches" "$log"); then
    grep -m 2 "^FAIL cycle.*macro clk" "$log" || true
    grep -m 2 "^FAIL cycle.*rdata" "$log" || true
    echo "$summary"
    data=$(echo "$summary" | sed 's/^FAIL tb_sram_gate: \([0-9]*\) data.*/\1/')
    clock=$(echo "$summary" | sed 's/.* \([0-9]*\) clock mismatches.*/\1/')
    if [ "$data" -gt 0 ] && [ "$clock" -gt 0 ]; then
      echo "the bench failed on the late enable as it must (seed $seed: data check $data, clock-edge check $clock)"
    else
      echo "FAIL tb_sram_gate: only one check caught the late enable (seed $seed: data $data, clock $clock)"
      status=1
    fi
  else
    echo "FAIL tb_sram_gate: no result on the late-enable copy, see $log"
    status=1
  fi
done
exit $status
