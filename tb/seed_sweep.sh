#!/usr/bin/env bash
# Usage: seed_sweep.sh BENCH SEEDS JOBS OUT_DIR [PLUSARG ...]
# Exit 0 when every run passes, 1 when any run fails, 2 when the sweep cannot run.
set -uo pipefail

bench=$1
seed_count=$2
jobs=$3
out=$4
shift 4
extra_args="$*"

if [[ ! -x $bench ]]; then
  echo "seed-sweep: no bench at $bench"
  exit 2
fi
tests=$(jq -r '.bench.plusargs[]' design.json | sed -n 's/.*+test=\([a-z_]*\).*/\1/p' | sort -u)
period=$(jq -r '.clocks[0].period_ns' design.json)
if [[ -z $tests || -z $period ]]; then
  echo "seed-sweep: no runs or clock period in design.json"
  exit 2
fi
rm -rf "$out/runs"
mkdir -p "$out/runs"

# ONE RUN
# A run passes when its last line is BENCH PASS, as in sign-off. A hang of more than five
# minutes, a crash or a missing log is a failure.
run_one() {
  local test=$1 seed=$2 log start stop status verdict
  log=$out/runs/$test.$seed.log
  start=$(date +%s%N)
  timeout 300 "$bench" +verilator+seed+1 +test="$test" +seed="$seed" +period_ns="$period" \
    $extra_args > "$log" 2>&1
  status=$?
  stop=$(date +%s%N)
  verdict=FAIL
  if [[ $status -eq 0 ]] && [[ $(grep -v '^$' "$log" | grep -v '^- ' | tail -n 1) == "BENCH PASS" ]]; then
    verdict=pass
  fi
  printf '%s %s %s %d.%02d\n' "$test" "$seed" "$verdict" $(( (stop - start) / 1000000000 )) \
    $(( (stop - start) / 10000000 % 100 )) > "$out/runs/$test.$seed.result"
}
export -f run_one
export bench out period extra_args

# RUNS
for test in $tests; do
  for seed in $(seq 1 "$seed_count"); do
    echo "$test $seed"
  done
done | xargs -P "$jobs" -n 2 bash -c 'run_one "$@"' _

# TABLE
cat "$out"/runs/*.result 2>/dev/null | sort -k1,1 -k2,2n > "$out/results.txt"
expected=$(( $(echo "$tests" | wc -w) * seed_count ))
found=$(wc -l < "$out/results.txt")
printf '%-14s %6s %6s %8s %8s  %s\n' run seeds passed "mean s" "max s" "failed seeds" > "$out/table.txt"
awk '
  { runs[$1]++; time[$1] += $4; if ($4 > worst[$1]) worst[$1] = $4
    if ($3 == "pass") passed[$1]++; else failed[$1] = failed[$1] " " $2 }
  END {
    for (t in runs)
      printf "%-14s %6d %6d %8.2f %8.2f  %s\n", t, runs[t], passed[t], time[t] / runs[t], worst[t],
        (failed[t] == "") ? "none" : failed[t]
  }' "$out/results.txt" | sort >> "$out/table.txt"
cat "$out/table.txt"
failures=$(awk '$3 != "pass"' "$out/results.txt" | wc -l)
echo "seed-sweep: $found of $expected runs finished, $failures failed, commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- . || echo ' with local changes')" | tee -a "$out/table.txt"
if [[ $found -ne $expected ]]; then
  exit 2
fi
if [[ $failures -ne 0 ]]; then
  exit 1
fi
exit 0
