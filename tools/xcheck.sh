#!/bin/sh
# Four-state reset check in poppy

# Usage: tools/xcheck.sh rtl | netlist FILE.v | selftest
# XCHECK_BUILD names the work folder (default build/segmenter/checks/xcheck), XCHECK_PHASES the pclk phases in ns,
# XCHECK_BENCH the bench (default tb/reset_xcheck_tb.sv; a changed copy's for an ECO'd layout).
set -eu
cd "$(dirname "$0")/.."

mode=${1:-}
work=${XCHECK_BUILD:-build/segmenter/checks/xcheck}
phases=${XCHECK_PHASES:-3.1 13.7}
bench=${XCHECK_BENCH:-tb/reset_xcheck_tb.sv}
bad_patch=tests/cases/xcheck_bad.patch

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

# Find the simulator, the kit's models and the bench
command -v poppy >/dev/null || fail "poppy is not on PATH"
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for file in $models $bench design.json; do
  test -r "$file" || fail "missing $file"
done

rtl_files() {
  python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' "$1"
}

# Run the bench once for each phase: $1 run name, then the design files
run() {
  name=$1
  shift
  for file in "$@"; do
    test -r "$file" || fail "missing $file"
  done
  mkdir -p "$work/$name"
  status=0
  for phase in $phases; do
    log="$work/$name/phase_$phase.log"
    echo "xcheck: $name, pclk phase $phase ns"
    poppy sim --top reset_xcheck_tb --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 \
      +phase_ns="$phase" $models "$@" "$bench" > "$log" 2>&1 || true
    if grep -q '^XCHECK PASS' "$log"; then
      grep -E '^(samples|XCHECK)' "$log" | sed 's/^/  /'
    else
      status=1
      if grep -q 'XCHECK FAIL' "$log"; then
        grep -E 'fault: |^samples|XCHECK' "$log" | head -14 | sed 's/^/  /'
      else
        echo "  the bench gave no verdict; the log ends:"
        tail -15 "$log" | sed 's/^/  /'
      fi
    fi
  done
  return $status
}

case "$mode" in
  rtl)
    run rtl $(rtl_files .) && echo "XCHECK PASS: RTL" || fail "RTL"
    ;;

  netlist)
    netlist=${2:-}
    test -n "$netlist" || fail "no netlist named"
    test -r "$netlist" || fail "missing netlist $netlist"
    name=$(basename "$netlist" .v)
    run "netlist_$name" "$netlist" && echo "XCHECK PASS: $netlist" || fail "$netlist"
    ;;

  selftest)
    # Copy the RTL, remove one reset and expect the check to fail
    test -r "$bad_patch" || fail "missing $bad_patch"
    copy="$work/bad_rtl"
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/"
    patch -s -p1 -d "$copy" < "$bad_patch" || fail "$bad_patch no longer applies to rtl/"
    if run bad_rtl $(rtl_files "$copy"); then
      fail "self-test: the check passed on the RTL without a reset of rec_tvalid"
    fi
    grep -q 'XCHECK FAIL' "$work"/bad_rtl/phase_*.log || fail "self-test: the bad copy ended without a verdict"
    echo "XCHECK PASS: self-test, the check failed on $bad_patch as it must"
    ;;

  *)
    fail "usage: tools/xcheck.sh rtl | netlist FILE.v | selftest"
    ;;
esac
