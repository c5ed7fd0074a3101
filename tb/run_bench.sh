#!/bin/sh
# Testbench build and runs
#
# Usage: tb/run_bench.sh [RUN_NUMBER ...]   (from any folder; no number runs every line of tb/runs.txt)
# BENCH_RTL names the design files (default rtl/*.sv); BENCH_BUILD the build folder (default build/bench).
set -eu
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rtl=${BENCH_RTL:-$(ls rtl/*.sv)}
mkdir -p "$build"

# Kit models: SRAM macros as the simulator is given them, and the clock-gate cell
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for file in $models; do
  test -r "$file" || { echo "missing kit model $file"; exit 1; }
done

# Build as sign-off does: two-state with unique initial values, -O1
echo "building the bench into $build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module segmenter_tb -Irtl -Itb --Mdir "$build" -o segmenter_tb --build-jobs 4 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  $models $rtl tb/segmenter_tb.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# Runs, one per line of tb/runs.txt, with the core clock period added last as sign-off does
number=0
failed=0
total=0
while read -r plusargs; do
  number=$((number + 1))
  if [ $# -gt 0 ] && ! echo " $* " | grep -q " $number "; then
    continue
  fi
  log="$build/run$number.log"
  start=$(date +%s.%N)
  "$build/segmenter_tb" +verilator+seed+1 $plusargs +period_ns=7.3 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  test -n "$verdict" || verdict="no verdict"
  case "$verdict" in
    "BENCH PASS") ;;
    *) failed=$((failed + 1)) ;;
  esac
  printf '%2d  %-45s %6.1f s  %s\n' "$number" "$plusargs" "$seconds" "$(echo "$verdict" | cut -c1-150)"
  grep '^FIGURE' "$log" | sed 's/^/      /' || true
done < tb/runs.txt
printf 'total %.1f s, %d failed\n' "$total" "$failed"
test "$failed" -eq 0
