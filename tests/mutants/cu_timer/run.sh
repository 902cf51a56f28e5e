#!/usr/bin/env bash
# Usage: tests/mutants/cu_timer/run.sh NAME...
set -uo pipefail
cd "$(dirname "$0")/../../.."

for name in "$@"; do
  work=build/mutants/cu_timer/$name
  rm -rf "$work"
  mkdir -p "$work/src"
  cp -r rtl "$work/src/rtl"
  patch -s -p1 -d "$work/src" < "tests/mutants/cu_timer/$name.patch" || exit 2

  # The output folder is named rtl, so that tb/pending's rules.rtl rows apply to the copy.
  start=$(date +%s)
  RULES_OUT=$work/rtl RULES_JOBS=4 nice -n 19 tb/rules.sh "$work/src" > "$work/rules.log" 2>&1
  echo "rules exit $? $(( $(date +%s) - start )) s" > "$work/verdict.txt"

  start=$(date +%s)
  RTL_DIR=$PWD/$work/src/rtl BUILD_DIR=$PWD/$work/reverse nice -n 19 sh tests/unit/reverse/run.sh +seed=1 \
    > "$work/reverse.log" 2>&1
  echo "reverse exit $? $(( $(date +%s) - start )) s" >> "$work/verdict.txt"
  echo "$name: $(tr '\n' ' ' < "$work/verdict.txt")"
done
