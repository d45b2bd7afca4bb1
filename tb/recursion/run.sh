#!/bin/bash
# usage: tb/recursion/run.sh [-c] [plusargs ...]
# Builds the partition bench in Verilator and runs each plusargs entry from the
# repository root. With -c the engines' step checker is bound in. With no
# plusargs it runs every entry below, and the first three again with the checker.
set -u
cd "$(dirname "$0")/../.."

checked_only=0
while getopts "c" option; do
  case $option in
    c) checked_only=1 ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

build=${BENCH_BUILD:-build/recursion_tb}
mkdir -p "$build"

# the bench alone, and the bench with the step checker bound into each engine
verilator_bench() {
  local name=$1
  shift
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -f tb/recursion/files.f tb/recursion/saca_recursion_tb.sv "$@" \
    --top-module saca_recursion_tb --Mdir "$build/$name" -o saca_recursion_tb > "$build/$name.log" 2>&1 \
    || { echo "build of $name failed, see $build/$name.log"; exit 1; }
}

verilator_bench plain
verilator_bench checked tb/recursion/saca_engine_step_check.sv

if [ $# -gt 0 ]; then
  if [ $checked_only -eq 1 ]; then
    runs=("checked $*")
  else
    runs=("plain $*")
  fi
else
  runs=(
    "plain +test=directed"
    "plain +test=random +seed=1"
    "plain +test=random +seed=2"
    "plain +test=contention"
    "plain +test=blocks"
    "plain +test=budget"
    "plain +test=reset"
    "plain +test=workload"
    "plain +test=names"
    "plain +test=counts"
    "plain +test=exhaustive"
    "checked +test=directed"
    "checked +test=random +seed=1"
    "checked +test=contention"
  )
fi

status=0
for run in "${runs[@]}"; do
  read -r -a words <<< "$run"
  bench=${words[0]}
  arguments=("${words[@]:1}")
  name=$bench-$(echo "${arguments[*]}" | tr -d '+' | tr ' =' '_-')
  "$build/$bench/saca_recursion_tb" "${arguments[@]}" +period_ns=1.111 > "$build/$name.log" 2>&1
  if [ "$(grep -v '^- ' "$build/$name.log" | grep -v '^engine step check' | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL\|%Error" "$build/$name.log"; then
    echo "$bench ${arguments[*]}: BENCH PASS"
  else
    echo "$bench ${arguments[*]}: BENCH FAIL (see $build/$name.log)"
    status=1
  fi
done
exit $status
