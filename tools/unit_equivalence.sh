#!/bin/sh
# Unit equivalence against an earlier release's RTL

# A unit whose change keeps every register is proved equal, register by
# register, to the same unit at an earlier commit.
# Usage: tools/unit_equivalence.sh UNIT COMMIT WORK [--bad] [--tie PORT=VALUE]... [--new-root DIR]
# Both sides are written as references by the synthesis tool (gatesyn ref) from
# the unit's file and the files it instantiates, and compared by eqcheck with
# registers paired and both sides reset. --bad swaps a change into the new side
# (the first 'rec_tready ?' select inverted), so that the check is seen to fail.
# --tie holds an input that only the new unit has at VALUE (decimal). Both sides
# are then wrapped in UNIT_tied, which has the new unit's ports less the tied
# ones; the old side drives 0 on the outputs that only the new unit has, so the
# check also proves those 0. --new-root takes the new side from a copy of the
# sources in another folder instead of the checkout.
set -eu
unit=$1
commit=$2
work=$3
shift 3
bad=
ties=
new_root=
while [ $# -gt 0 ]; do
  case $1 in
    --bad) bad=--bad ;;
    --tie) ties="$ties $2"; shift ;;
    --new-root) new_root=$2; shift ;;
    *) echo "unit_equivalence: unknown option $1"; exit 1 ;;
  esac
  shift
done
root=$(cd "$(dirname "$0")/.." && pwd)
new_root=$(cd "$root" && cd "${new_root:-.}" && pwd)
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
test -r "$lib" || { echo "unit_equivalence: $lib is missing"; exit 1; }
# The unit's own file, and the clock gate that units instantiate
files="rtl/$unit.sv rtl/clock_gate.sv"
rm -rf "$work"
mkdir -p "$work/in/old" "$work/in/new"
for file in $files; do
  git -C "$root" show "$commit:$file" > "$work/in/old/$(basename "$file")"
  cp "$new_root/$file" "$work/in/new/$(basename "$file")"
done
if [ "$bad" = "--bad" ]; then
  sed -i '0,/rec_tready ? /s//!rec_tready ? /' "$work/in/new/$unit.sv"
  cmp -s "$work/in/new/$unit.sv" "$new_root/rtl/$unit.sv" && { echo "unit_equivalence: --bad changed nothing"; exit 1; }
fi
old_files=$(for file in $files; do echo "$work/in/old/$(basename "$file")"; done)
new_files=$(for file in $files; do echo "$work/in/new/$(basename "$file")"; done)
top=$unit

# Wrap both sides with the tied inputs held
if [ -n "$ties" ]; then
  echo "unit_equivalence: $unit with$ties held, outputs that only the new unit has proved 0"
  mkdir -p "$work/ports"
  for side in old new; do
    side_files=$(for file in $files; do echo "$work/in/$side/$(basename "$file")"; done)
    gatesyn ref --top "$unit" --lib "$lib" -o "$work/ports/$side.v" --findings "$work/ports/$side.findings" \
      $side_files > "$work/ports/$side.log" 2>&1 || { tail -20 "$work/ports/$side.log"; exit 1; }
  done
  top=${unit}_tied
  python3 - "$unit" "$work" $ties <<'WRAP'
import re
import sys

unit, work, ties = sys.argv[1], sys.argv[2], sys.argv[3:]

# Read the top's ports from the reference netlist
def ports(side):
    text = open(f"{work}/ports/{side}.v").read()
    body = re.search(rf"^module {unit}\(.*?^endmodule", text, re.S | re.M).group(0)
    found = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);", body, re.M):
        found[name] = (direction, width)
    return found

old_ports = ports("old")
new_ports = ports("new")
held = dict(tie.split("=") for tie in ties)
for name in held:
    if new_ports.get(name, ("",))[0] != "input" or name in old_ports:
        sys.exit(f"unit_equivalence: {name} is not an input that only the new unit has")
for name in old_ports:
    if old_ports[name] != new_ports.get(name):
        sys.exit(f"unit_equivalence: port {name} differs between the two units")
for name, (direction, width) in new_ports.items():
    if direction == "input" and name not in old_ports and name not in held:
        sys.exit(f"unit_equivalence: new input {name} is neither in the old unit nor tied")

# Write one wrapper for each side
outer = [name for name in new_ports if name not in held]
header = ",\n".join(f"  {new_ports[name][0]:6} logic {new_ports[name][1]:8} {name}" for name in outer)
for side, inner in (("old", old_ports), ("new", new_ports)):
    lines = [f"// {unit} with inputs tied", "", f"module {unit}_tied (", header, ");", ""]
    for name in outer:
        if name not in inner:
            lines.append(f"  assign {name} = '0;")
    connections = []
    for name in inner:
        width = inner[name][1]
        bits = int(width[1:].split(":")[0]) + 1 if width else 1
        value = f"{bits}'d{held[name]}" if name in held else name
        connections.append(f"    .{name} ({value})")
    lines += [f"  {unit} u_unit (", ",\n".join(connections), "  );", "", "endmodule", ""]
    open(f"{work}/in/{side}/{unit}_tied.sv", "w").write("\n".join(lines))
WRAP
  old_files="$old_files $work/in/old/${unit}_tied.sv"
  new_files="$new_files $work/in/new/${unit}_tied.sv"
fi

# The old side as a word-level reference, the new side synthesized to gates
gatesyn ref --top "$top" --lib "$lib" -o "$work/in/old.v" --findings "$work/in/old.findings" $old_files \
  > "$work/ref_old.log" 2>&1 || { tail -20 "$work/ref_old.log"; exit 1; }
gatesyn --top "$top" --lib "$lib" --threads 4 --same-polarity --stages "$work/in/stages" -o "$work/in/new.v" \
  $new_files > "$work/synth_new.log" 2>&1 || { tail -20 "$work/synth_new.log"; exit 1; }
# eqcheck refuses inputs in its working folder and paths through links: run in the real folder
cd "$(realpath "$work")"
cat > job.yml <<JOB
input_paths:
  - ['in/old.v', 'in/old.v.boxes']
  - ['in/new.v', 'in/old.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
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
