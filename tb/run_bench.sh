#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_bench.sh: builds the testbench and plays every run
# ------------------------------------------------------------------

# Usage: tb/run_bench.sh [run ...]   (all runs when none is named)
# BENCH_OUT and BENCH_RTL select another build folder and RTL folder.

set -u
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench}
rtl_dir=${BENCH_RTL:-rtl}
period_ns=1.25
all_runs=(smoke access arith hazards axi workload backpressure swap latency reset_core reset_swap reset_cfg reset_cfg_swap reset_order)
runs=("$@")
if [ $# -eq 0 ]; then
  runs=("${all_runs[@]}")
fi

mkdir -p "$out"

# Build
rtl=("$rtl_dir/mvu_pkg.sv" $(ls "$rtl_dir"/*.sv | grep -v '/mvu_pkg.sv$'))
bench=(tb/mvu_tb_pkg.sv $(ls tb/mvu_tb_*.sv | grep -v '^tb/mvu_tb_pkg.sv$') tb/mvu_tb.sv)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
     -j 2 --output-split 3000 --output-split-cfuncs 300 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     --top-module mvu_tb --Mdir "$out/obj" -o bench \
     tb/models/*.v "${rtl[@]}" "${bench[@]}" > "$out/build.log" 2>&1; then
  grep -m 5 '%Error' "$out/build.log"
  echo "build failed; see $out/build.log"
  exit 1
fi

# Runs
passed=0
failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log="$out/$run.log"
  run_start=$(date +%s.%N)
  "$out/obj/bench" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v -E '^- |^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1)
  printf '%-14s %6.2f s  %s\n' "$run" "$seconds" "$last"
  grep '^FIGURE ' "$log" | sed 's/^/               /'
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
total=$(echo "$(date +%s.%N) - $start" | bc)

printf '%d passed, %d failed (%.1f s)\n' "$passed" "$failed" "$total"
[ "$failed" -eq 0 ]
