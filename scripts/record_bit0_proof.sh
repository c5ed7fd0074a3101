#!/bin/sh
# Check the record port, rec_tvalid and fifo_full of rtl/record_output.sv in
# every cycle from reset on against release 1.2's record output (commit
# 984d6b4), whose bit 0 was decoded
# after the output register (tests/formal/record_bit0_miter.sv). With
# --bad the check runs on a copy whose bit 0 resets to 0, and must fail.
#
#   scripts/record_bit0_proof.sh WORK [--bad] [bmc|prove]
# The bounded check (bmc, the default) runs 24 steps of the formal clock from
# reset, at most 12 rising edges of clk; the unbounded one (prove, PDR) did
# not end within 15 minutes and fails at its time-out.
set -eu
work=$1; shift
bad=0
if [ "${1:-}" = "--bad" ]; then bad=1; shift; fi
task=${1:-bmc}
root=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$work" && mkdir -p "$work/src"
work=$(cd "$work" && pwd)
git -C "$root" show 984d6b4:rtl/record_output.sv | sed 's/^module record_output /module record_output_r12 /' \
  > "$work/src/record_output_r12.sv"
grep -q '^module record_output_r12 ' "$work/src/record_output_r12.sv"
cp "$root/rtl/record_output.sv" "$root/rtl/clock_gate.sv" "$root/tb/cell_models/sg13g2_slgcp_1.v" \
  "$root/tests/formal/record_bit0_miter.sv" "$work/src/"
if [ $bad -eq 1 ]; then
  sed -i "s/rec_tdata  <= 64'd1;/rec_tdata  <= 64'd0;/" "$work/src/record_output.sv"
  ! cmp -s "$root/rtl/record_output.sv" "$work/src/record_output.sv"
fi
files=$(for f in "$work"/src/*; do printf '%s\\n' "$f"; done)
sed "s|@FILES@|$files|" "$root/tests/formal/record_bit0.sby" | sed 's/\\n/\n/g' > "$work/record_bit0.sby"
cd "$work"
set +e
timeout 1800 sby -f record_bit0.sby "$task" > sby.log 2>&1
status=$?
set -e
tail -3 sby.log
if [ $bad -eq 1 ]; then
  if [ $status -eq 0 ]; then echo "record_bit0: FAIL (a reset value of 0 was not found)"; exit 1; fi
  grep -q 'DONE (FAIL' sby.log || { echo "record_bit0: FAIL (no counterexample; status $status)"; exit 1; }
  echo "record_bit0: self-test PASS (the bad copy fails)"
else
  if [ $status -ne 0 ] || ! grep -q 'DONE (PASS' sby.log; then echo "record_bit0: FAIL (status $status)"; exit 1; fi
  echo "record_bit0: PASS ($task)"
fi
