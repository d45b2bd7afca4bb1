#!/bin/bash
# usage: tb/run.sh [-s verilator|four-state] [-j jobs] [plusargs ...]
# With no plusargs every run of the design description is made. The four-state
# simulator's command comes from FOUR_STATE_SIM, by default as tools/tools.mk
# defines it.
set -u
cd "$(dirname "$0")/.."

simulator=verilator
jobs=4
while getopts "s:j:" option; do
  case $option in
    s) simulator=$OPTARG ;;
    j) jobs=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

build=${BENCH_BUILD:-build/saca_tile_tb}
period=1.111
mkdir -p "$build"

# file list: the RTL of the design description, then the macro models and the bench
python3 -c 'import json; print("\n".join(json.load(open("designs/saca_tile.json"))["files"]))' > "$build/files.f" || exit 1
cat tb/files.f >> "$build/files.f"

if [ $# -gt 0 ]; then
  printf '%s\n' "$@" > "$build/runs.txt"
else
  python3 -c 'import json; print("\n".join(json.load(open("designs/saca_tile.json"))["bench"]["plusargs"]))' > "$build/runs.txt" || exit 1
fi

case $simulator in
  verilator)
    echo "building the bench"
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      --x-initial unique --x-assign unique -CFLAGS -O1 -j "$jobs" \
      --top-module saca_tile_tb -Mdir "$build/obj" -o bench -f "$build/files.f" > "$build/build.log" 2>&1 \
      || { grep -m 5 "%Error" "$build/build.log"; echo "the bench does not build, see $build/build.log"; exit 1; }
    command=("$build/obj/bench")
    ;;
  four-state)
    if [ -z "${FOUR_STATE_SIM:-}" ]; then
      FOUR_STATE_SIM=$(make -s --no-print-directory -f tools/tools.mk \
        --eval 'four-state-command: ; @echo "$(FOUR_STATE_SIM)"' four-state-command) || exit 1
    fi
    [ -n "$FOUR_STATE_SIM" ] || { echo "no four-state simulator command in tools/tools.mk"; exit 1; }
    read -r -a command <<< "$FOUR_STATE_SIM"
    command+=(-f "$build/files.f" --top saca_tile_tb)
    ;;
  *)
    echo "unknown simulator $simulator"
    exit 2
    ;;
esac

# one run: its log, its verdict and its time
run_one() {
  local plusargs=$1
  local name
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  local log="$build/run.$name.log"
  local start end verdict
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "${command[@]}" $plusargs +period_ns=$period > "$log" 2>&1
  end=$(date +%s.%N)
  verdict=FAIL
  if [ "$(grep -v '^FIGURE \|^- \|^ *$' "$log" | grep -v 'warning' | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL\|%Error\|%Fatal\|Assertion failed\|error:" "$log"; then
    verdict=PASS
  fi
  printf '%-28s %s %6.1f s  %s\n' "$name" "$verdict" "$(echo "$end - $start" | bc)" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
}
export -f run_one
export build period
export command_line="${command[*]}"

start=$(date +%s.%N)
results=$(while read -r plusargs; do echo "$plusargs"; done < "$build/runs.txt" \
  | xargs -P "$jobs" -I {} bash -c 'command=($command_line); run_one "{}"')
end=$(date +%s.%N)
echo "$results" | sort
echo "wall time $(echo "$end - $start" | bc) s with $jobs runs at a time"
passed=$(echo "$results" | grep -c " PASS ")
failed=$(echo "$results" | grep -c " FAIL ")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
