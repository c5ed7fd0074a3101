#!/bin/sh
# Closing-pass queue test

# Usage: tests/overlap/run.sh [RTL_FOLDER]   (default rtl/); OVERLAP_BUILD names the build folder (default build/overlap)
set -eu
cd "$(dirname "$0")/../.."
rtl=${1:-rtl}
build=${OVERLAP_BUILD:-build/overlap}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

# Write the cases through the model
echo "writing the cases into $build/vectors"
rm -rf "$build/vectors"
python3 tests/overlap/make_overlap.py --out "$build/vectors"

# Build as the bench does
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for file in $models; do
  test -r "$file" || { echo "missing kit model $file"; exit 1; }
done
test -r "$rtl/region_labeler.sv" || { echo "no RTL in $rtl"; exit 1; }
# The C++ is compiled at -O0, which builds in under a minute where -O2 takes half an hour, and the cases
# still run in seconds
echo "building the testbench from $rtl"
rm -rf "$build/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module overlap_tb -I"$rtl" --Mdir "$build/obj" -o overlap_tb --build-jobs 4 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  $models $(ls "$rtl"/*.sv) tests/overlap/overlap_tb.sv > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "OVERLAP FAIL: build"; exit 1; }

# Run each case
failed=0
total=0
for path in "$build"/vectors/*.beats; do
  name=$(basename "$path" .beats)
  total=$((total + 1))
  log="$build/$name.log"
  "$build/obj/overlap_tb" +case="$build/vectors/$name" > "$log" 2>&1 || true
  verdict=$(grep -E "^OVERLAP (PASS|FAIL)" "$log" | tail -1)
  test -n "$verdict" || verdict="no verdict"
  echo "$name: $verdict"
  { grep -E "^FAIL" "$log" | head -4; grep -E "^FAIL a closing|records checked|^queue ends" "$log"; } | sed 's/^/    /'
  test "$verdict" = "OVERLAP PASS" || failed=$((failed + 1))
done
if [ "$failed" -ne 0 ]; then
  echo "OVERLAP FAIL: $failed of $total cases"
  exit 1
fi
echo "OVERLAP PASS"
