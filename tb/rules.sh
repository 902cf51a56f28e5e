#!/usr/bin/env bash
# Usage: rules.sh [SRC_DIR]
# Exit 0 when every run passes, 1 when any run fails, 2 when the bench cannot be built.
set -uo pipefail
cd "$(dirname "$0")/.."

src=${1:-.}
out=${RULES_OUT:-build/rules}
jobs=${RULES_JOBS:-4}
seeds=${RULES_SEEDS:-1 2 3 4 5 6 7 8}
egress_seeds=${RULES_EGRESS_SEEDS:-1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16}
random_seeds=${RULES_EGRESS_RANDOM_SEEDS:-$(seq -s " " 1 64) 75 106 122 157 173 283}
order_seeds=${RULES_CU_ORDER_SEEDS:-1 2 3 4 5 6 7 8 9 10 11 12}
own_order_seeds=${RULES_OWN_ORDER_SEEDS:-1 2 3 4 5 6 7 8}
tests=${RULES_TESTS:-ring_local cu_timeout_write egress_rate egress_random egress_rate_mixed egress_lockstep pad_order cu_overload cu_order cu_own_order}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# A patched copy (build/amux_core100/src) brings its own model and clk_core period.
design=design.json
[[ -f $src/design.json ]] && design=$src/design.json
model=model/amux_ref_pkg.sv
[[ -f $src/model/amux_ref_pkg.sv ]] && model=$src/model/amux_ref_pkg.sv
period=${RULES_PERIOD:-$(python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"))' "$design")}
rtl_files=$(python3 -c 'import json, os, sys; print(" ".join(sys.argv[2] + "/rtl/" + os.path.basename(f) for f in json.load(open(sys.argv[1]))["files"]))' design.json "$src")
bench_files="tb/sram_model.sv $model tb/cell_sink.sv tb/cell_source.sv tb/pkt_sink.sv tb/pkt_source.sv tb/ring_master.sv tb/rules_tb.sv"

# BUILD
mkdir -p "$out"
echo "rules: building on $src/rtl with $model, clk_core $period ns"
verilator --binary --timing -j "$jobs" --top-module rules_tb --timescale 1ns/1ps \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Itb --Mdir "$out/obj" -o bench \
  "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" $rtl_files $bench_files \
  > "$out/build.log" 2>&1 || { grep -m 20 '%Error' "$out/build.log"; exit 2; }

# RUNS
# The egress runs have their own seed lists, because the egress fault they look for shows on
# few draws. Seeds 75 to 283 of egress_random are draws above 64 that idle cell_out when the
# packer has no copy buffer. cu_order takes about a second a draw and has a list of its own.
seeds_of() {
  case $1 in
    egress_rate|egress_rate_mixed) echo $egress_seeds ;;
    egress_random) echo $random_seeds ;;
    cu_order) echo $order_seeds ;;
    cu_own_order) echo $own_order_seeds ;;
    *) echo $seeds ;;
  esac
}

# A run passes when it exits 0 and its last line is BENCH PASS, the simulator's own closing
# lines aside.
run_one() {
  local test=$1 seed=$2 log start stop status verdict
  log=$out/runs/$test.$seed.log
  start=$(date +%s)
  timeout 600 "$out/obj/bench" +verilator+seed+1 +test="$test" +seed="$seed" +period_ns="$period" \
    > "$log" 2>&1
  status=$?
  stop=$(date +%s)
  verdict=FAIL
  if [[ $status -eq 0 ]] && [[ $(grep -v '^$' "$log" | grep -v '^- ' | tail -n 1) == "BENCH PASS" ]]; then
    verdict=pass
  fi
  printf '%s %s %s %d\n' "$test" "$seed" "$verdict" $(( stop - start )) > "$out/runs/$test.$seed.result"
}
export -f run_one
export out period

rm -rf "$out/runs" "$out/listed_misses.txt" "$out/listed_passing.txt"
mkdir -p "$out/runs"
for test in $tests; do
  for seed in $(seeds_of "$test"); do
    echo "$test $seed"
  done
done | xargs -P "$jobs" -n 2 bash -c 'run_one "$@"' _

# TABLE
# A run that fails while tb/pending lists it (key rules.COPY.TEST.SEED, COPY being the name of the
# output folder) is printed as a listed miss and does not fail the bench. A listed run that passes
# fails it, so that its row is taken out.
pending=${RULES_PENDING:-tb/pending}
copy=$(basename "$out")
listed() {
  [[ -f $pending ]] && grep -q -E "^rules\.$copy\.$1\.$2[[:space:]]" "$pending"
}

expected=0
for test in $tests; do
  expected=$(( expected + $(seeds_of "$test" | wc -w) ))
done
for test in $tests; do
  for seed in $(seeds_of "$test"); do
    result=$out/runs/$test.$seed.result
    if [[ -f $result ]]; then
      read -r _ _ verdict seconds < "$result"
    else
      verdict=FAIL
      seconds=-
    fi
    if listed "$test" "$seed"; then
      if [[ $verdict == pass ]]; then
        verdict="pass, but listed in $pending"
        echo "$test $seed" >> "$out/listed_passing.txt"
      else
        verdict="FAIL, listed in $pending"
        echo "$test $seed" >> "$out/listed_misses.txt"
      fi
    fi
    printf '%-18s seed %-4s %-5s %4s s\n' "$test" "$seed" "$verdict" "$seconds"
    grep -h '^FIGURE' "$out/runs/$test.$seed.log" 2>/dev/null | sed 's/^/    /'
    grep -h -m 3 '^BENCH ERROR' "$out/runs/$test.$seed.log" 2>/dev/null | sed 's/^/    /'
  done
done > "$out/table.txt"
cat "$out/table.txt"
passed=$(cat "$out"/runs/*.result 2>/dev/null | awk '$3 == "pass"' | wc -l)
misses=$( [[ -f $out/listed_misses.txt ]] && wc -l < "$out/listed_misses.txt" || echo 0)
stale=$( [[ -f $out/listed_passing.txt ]] && wc -l < "$out/listed_passing.txt" || echo 0)
failed=$(( expected - passed - misses + stale ))
echo "rules: $(( passed - stale )) passed, $misses listed misses, $failed failed"
[[ $failed -eq 0 ]]
