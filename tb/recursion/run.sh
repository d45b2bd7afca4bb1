#!/bin/bash
# usage: tb/recursion/run.sh [plusargs ...]
# Builds the partition bench in Verilator and runs each plusargs entry from the
# repository root; with no arguments it runs every entry listed below.
set -u
cd "$(dirname "$0")/../.."

build=${BENCH_BUILD:-build/recursion_tb}
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -f tb/recursion/files.f tb/recursion/saca_recursion_tb.sv \
  --top-module saca_recursion_tb --Mdir "$build" -o saca_recursion_tb > "$build/build.log" 2>&1 \
  || { echo "build failed, see $build/build.log"; exit 1; }

if [ $# -gt 0 ]; then
  runs=("$*")
else
  runs=(
    "+test=directed"
    "+test=random +seed=1"
    "+test=random +seed=2"
    "+test=contention"
    "+test=blocks"
    "+test=budget"
    "+test=reset"
    "+test=workload"
    "+test=exhaustive"
  )
fi

status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  read -r -a arguments <<< "$run"
  "$build/saca_recursion_tb" "${arguments[@]}" +period_ns=1.111 > "$build/$name.log" 2>&1
  if [ "$(grep -v '^- ' "$build/$name.log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL\|%Error" "$build/$name.log"; then
    echo "$run: BENCH PASS"
  else
    echo "$run: BENCH FAIL (see $build/$name.log)"
    status=1
  fi
done
exit $status
