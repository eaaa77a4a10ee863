#!/usr/bin/env bash
# =============================================================================
# run_bench.sh : build the testbench and run every listed run
# =============================================================================
set -u
shopt -s nullglob
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
period_ns=1.0
mkdir -p "$build"

# build
sources=(tb/models/*.sv rtl/common/*.sv rtl/channel/*.sv rtl/top/*.sv tb/rtsa_tb.sv)
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module rtsa_tb \
    --Mdir "$build/obj" -o rtsa_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# runs
failed=0
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/run.$name.log"
  "$build/obj/rtsa_tb" +verilator+seed+1 $plusargs +period_ns=$period_ns > "$log" 2>&1
  verdict=$(grep -v -E '^- |^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1)
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  grep '^FIGURE ' "$log"
  echo "$name: $verdict (${seconds:-?} s)"
  if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    grep -m 3 '^ERROR' "$log"
    failed=1
  fi
done < tb/runs.txt

exit $failed
