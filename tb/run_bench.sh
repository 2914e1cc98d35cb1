#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_bench.sh : build the testbench and run every plusargs line
# ---------------------------------------------------------------------------
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

build="${BENCH_BUILD:-build/bench}"
period_ns="${PERIOD_NS:-0.943}"
mkdir -p "$build"

# Sources
# A generated copy of the RTL and bench is run with its own lists, and its
# runs come from the plusargs file beside its bench list.
rtl_list="${RTL_LIST:-rtl/files.f}"
bench_list="${BENCH_LIST:-tb/files.f}"
plusargs_list="$(dirname "$bench_list")/plusargs.txt"
for list in "$rtl_list" "$bench_list" "$plusargs_list"; do
  if [ ! -f "$list" ]; then
    echo "run_bench: $list is missing"
    exit 1
  fi
done
rtl_files=()
while read -r line; do
  [ -n "$line" ] && rtl_files+=("$line")
done < <(grep -v '^\s*#' "$rtl_list")
bench_files=()
while read -r line; do
  [ -n "$line" ] && bench_files+=("$line")
done < <(grep -v '^\s*#' "$bench_list")

# Build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
  --top-module pge_tb -j 4 --Mdir "$build/obj" -o pge_tb \
  sim/*.sv "${rtl_files[@]}" "${bench_files[@]}" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 '%Error' "$build/build.log"
  echo "run_bench: build failed, see $build/build.log"
  exit 1
fi

# Runs
failures=0
runs=0
total_start=$(date +%s.%N)
while read -r args; do
  [ -z "$args" ] && continue
  runs=$((runs + 1))
  name="$(echo "$args" | sed -e 's/^+//' -e 's/ +/,/g')"
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/pge_tb" +verilator+seed+1 $args "+period_ns=$period_ns" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last="$(grep -v -e '^FIGURE ' -e '^- ' -e '^\s*$' "$log" | tail -n 1)"
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf 'PASS  %-24s %6.2f s\n' "$name" "$seconds"
  else
    printf 'FAIL  %-24s %6.2f s  %s\n' "$name" "$seconds" "$(grep -m 1 -e 'ERROR' -e 'BENCH FAIL' "$log")"
    failures=$((failures + 1))
  fi
  grep '^FIGURE ' "$log" | sed 's/^/      /'
done < "$plusargs_list"
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'total %.2f s, %d failed\n' "$total" "$failures"
if [ $runs -eq 0 ]; then
  echo "run_bench: no runs in $plusargs_list"
  exit 1
fi

[ $failures -eq 0 ]
