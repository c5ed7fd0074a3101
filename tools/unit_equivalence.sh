#!/bin/sh
# Unit equivalence against an earlier release's RTL (doc/plan.rst, Speed grade,
# release 1.4): a unit whose change keeps every register is proved equal, register
# by register, to the same unit at an earlier commit.
#
# Usage: tools/unit_equivalence.sh UNIT COMMIT WORK [--bad]
# Both sides are written as references by the synthesis tool (gatesyn ref) from
# the unit's file and the files it instantiates, and compared by eqcheck with
# registers paired and both sides reset. --bad swaps a change into the new side
# (the first 'rec_tready ?' select inverted), so that the check is seen to fail.
set -eu
unit=$1
commit=$2
work=$3
bad=${4:-}
root=$(cd "$(dirname "$0")/.." && pwd)
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
test -r "$lib" || { echo "unit_equivalence: $lib is missing"; exit 1; }
# The unit's own file, and the clock gate that units instantiate
files="rtl/$unit.sv rtl/clock_gate.sv"
rm -rf "$work"
mkdir -p "$work/in/old" "$work/in/new"
for file in $files; do
  git -C "$root" show "$commit:$file" > "$work/in/old/$(basename "$file")"
  cp "$root/$file" "$work/in/new/$(basename "$file")"
done
if [ "$bad" = "--bad" ]; then
  sed -i '0,/rec_tready ? /s//!rec_tready ? /' "$work/in/new/$unit.sv"
  cmp -s "$work/in/new/$unit.sv" "$root/rtl/$unit.sv" && { echo "unit_equivalence: --bad changed nothing"; exit 1; }
fi
# The old side as a word-level reference, the new side synthesized to gates
old_files=$(for file in $files; do echo "$work/in/old/$(basename "$file")"; done)
new_files=$(for file in $files; do echo "$work/in/new/$(basename "$file")"; done)
gatesyn ref --top "$unit" --lib "$lib" -o "$work/in/old.v" --findings "$work/in/old.findings" $old_files \
  > "$work/ref_old.log" 2>&1 || { tail -20 "$work/ref_old.log"; exit 1; }
gatesyn --top "$unit" --lib "$lib" --threads 4 --same-polarity --stages "$work/in/stages" -o "$work/in/new.v" \
  $new_files > "$work/synth_new.log" 2>&1 || { tail -20 "$work/synth_new.log"; exit 1; }
# eqcheck refuses inputs in its working folder and paths through links: run in the real folder
cd "$(realpath "$work")"
cat > job.yml <<JOB
input_paths:
  - ['in/old.v', 'in/old.v.boxes']
  - ['in/new.v', 'in/old.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: ['$lib']
registers: free
mode: reset
coarse_cells: true
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 2
budget_wall_s: 600
report_json: report.json
JOB
status=0
eqcheck --config job.yml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
echo "unit_equivalence: $unit against $commit, exit $status"
exit $status
