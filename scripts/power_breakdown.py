#!/usr/bin/env python3
"""Power of a layout by group, by unit and by cell class.

Reads a table of instance power (sign-off's power/instances.tsv, or the
flow's estimate from flow/power_estimate.tcl, in the same columns) and the
layout's DEF, and prints:

* the groups of the power report (sign-off's report.json figures, or the
  estimate's power.rpt), where one is given;
* power by unit (the instance name's first level; cells that layout added
  have none and are listed by class);
* power by cell class: clock-tree buffers, SRAM clock lead buffers, clock
  gates, registers, repair buffers by the cause in their name (slew,
  capacitance, fanout, setup, port), hold buffers, tie cells, SRAMs,
  decoupling and filler cells, spare cells and the rest;
* registers by the clock gate that drives their branch of the tree (the
  clock port for registers behind no gate), with the gate's enable duty where
  an activity file of sign-off's (activity/activity.tcl) is given.

Every instance of the table must be classed, and every class and unit is
summed from the table alone; an unreadable line fails the run.

    power_breakdown.py --instances T.tsv --def L.def [--report report.json|power.rpt]
                       [--activity activity.tcl] [--json out.json]
"""

import argparse
import collections
import csv
import json
import re
import sys

REPAIR = [
    ("load_slew", "repair, slew"),
    ("max_cap", "repair, capacitance"),
    ("max_length", "repair, wire length"),
    ("fanout", "repair, fanout"),
    ("split", "repair, setup"),
    ("rebuffer", "repair, setup"),
    ("wire", "repair, wire length"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("scan_port_buffer", "port buffers"),
]
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


def fail(text):
    sys.exit(f"power_breakdown: {text}")


def cell_class(name, cell):
    if cell.startswith("RM_"):
        return "SRAMs"
    if name.startswith("sram_clock"):
        return "SRAM clock lead buffers"
    if "clkbuf" in name or "clkload" in name or name.startswith("clknet"):
        return "clock-tree buffers"
    if re.match(r"sg13g2_s?lgcp", cell):
        return "clock gates"
    if re.match(r"sg13g2_s?df", cell):
        return "registers (with clock pins)"
    if name.startswith("spare_"):
        return "spare cells"
    if cell.startswith("sg13g2_tie"):
        return "tie cells"
    if cell.startswith(("sg13g2_decap", "sg13g2_fill")):
        return "decoupling and filler cells"
    if name.startswith("hold"):
        return "hold buffers"
    for prefix, label in REPAIR:
        if re.match(prefix + r"\d", name) or name.startswith(prefix + "_"):
            return label
    return "the rest (logic)"


def read_instances(path):
    rows = []
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        head = next(reader, None)
        if head != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected head {head}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                fail(f"{path}:{number}: {len(row)} fields")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                fail(f"{path}:{number}: a value is not a number")
            rows.append((row[0].replace("\\", ""), row[1], *values))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_def(path):
    text = open(path).read()
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    nets_start, nets_end = text.find("\nNETS"), text.find("END NETS")
    if min(start, end, nets_start, nets_end) < 0:
        fail(f"{path} has no COMPONENTS or NETS section")
    cells = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        cells[match.group(1).replace("\\", "")] = match.group(2)
    pin_net, driver, loads = {}, {}, collections.defaultdict(list)
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", text[nets_start:nets_end], re.M | re.S):
        net = match.group(1).replace("\\", "")
        body = re.split(r"\+ (ROUTED|USE|SOURCE|FIXED|COVER)", match.group(2))[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            inst = inst.replace("\\", "")
            pin_net[(inst, pin)] = net
            if inst != "PIN" and (pin in OUTPUT_PINS or pin.startswith("A_DOUT")):
                driver[net] = inst
            elif inst != "PIN":
                loads[net].append((inst, pin))
    return cells, pin_net, driver, loads


def net_class(inst, cells, pin_net, loads):
    """What a buffer's tree drives in the end: reset, scan enable, scan chain, clock gate enable, SRAM or data"""
    seen, todo, pins = set(), [inst], set()
    while todo and len(seen) < 2000:
        current = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        for load, pin in loads.get(pin_net.get((current, "X"), pin_net.get((current, "Y"))), []):
            if re.match(r"sg13g2_(buf|inv|dlygate)", cells.get(load, "")):
                todo.append(load)
            else:
                pins.add((cells.get(load, "")[:3] == "RM_", pin))
    kinds = {pin for _, pin in pins}
    if "RESET_B" in kinds:
        return "reset"
    if kinds and kinds <= {"SCE", "GATE"} and "SCE" in kinds:
        return "scan enable"
    if kinds == {"SCD"}:
        return "scan chain"
    if "GATE" in kinds:
        return "clock gate enable"
    if any(macro for macro, _ in pins):
        return "SRAM inputs"
    if not pins:
        return "ports or open"
    return "data"


def gate_of(inst, cells, pin_net, driver):
    """The clock gate, or the clock port's net, at the head of a register's branch."""
    for _ in range(64):
        cell = cells.get(inst, "")
        if re.match(r"sg13g2_s?lgcp", cell):
            return inst.replace(".u_cell", "")
        net = pin_net.get((inst, "CLK" if re.match(r"sg13g2_s?df", cell) else "A"))
        if net is None:
            return "(no clock)"
        if net not in driver:
            return net
        inst = driver[net]
    return "(loop)"


def read_groups(path):
    if path.endswith(".json"):
        figures = json.load(open(path)).get("figures", {})
        names = ["clock", "sequential", "combinational", "macro", "pad", "internal", "switching", "leakage"]
        groups = {name: figures.get(f"{name}_power_mw") for name in names}
        groups["total"] = figures.get("power_mw")
        if None in groups.values():
            fail(f"{path} lacks a power figure")
        return groups
    groups = {}
    for line in open(path):
        match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            values = [float(value) * 1e3 for value in match.groups()[1:]]
            groups[match.group(1).lower()] = values[3]
            if match.group(1) == "Total":
                groups.update(internal=values[0], switching=values[1], leakage=values[2])
    if "total" not in groups:
        fail(f"{path} has no Total line")
    return groups


def read_activity(path):
    duty = {}
    for line in open(path):
        match = re.match(r'^set "::so::activity\((.*)\.GATE\)" \{(\S+) (\S+)\}', line)
        if match:
            duty[match.group(1).replace("\\", "").replace(".u_cell", "")] = float(match.group(3))
    return duty


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report")
    parser.add_argument("--activity")
    parser.add_argument("--json")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    cells, pin_net, driver, loads = read_def(args.def_path)
    missing = [row[0] for row in rows if row[0] not in cells and not row[0].startswith("PIN")]
    if len(missing) > len(rows) // 100:
        fail(f"{len(missing)} instances of the table are not in the DEF, such as {missing[:3]}")
    total = sum(row[5] for row in rows) * 1e3
    result = {"total_mw": total, "groups": {}, "units": {}, "classes": {}, "gating": {}}

    if args.report:
        result["groups"] = read_groups(args.report)
        print("Groups (mW)")
        for name, value in result["groups"].items():
            print(f"  {name:16s} {value:8.3f}")
        print()

    by_unit = collections.defaultdict(lambda: [0, 0.0])
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, power in rows:
        unit = name.split(".")[0] if "." in name and name.startswith("u_") else "(none: added in layout)"
        by_unit[unit][0] += 1
        by_unit[unit][1] += power * 1e3
        label = cell_class(name, cell)
        entry = by_class[label]
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += power * 1e3
    print(f"Total of the instances: {total:.3f} mW, {len(rows)} instances")
    print()
    print("By unit (mW)")
    for unit, (count, power) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        print(f"  {unit:26s} {count:7d} {power:8.3f} {100 * power / total:5.1f}%")
        result["units"][unit] = {"instances": count, "mw": power}
    print()
    print("By cell class (mW): instances, internal, switching, total")
    for label, (count, internal, switching, power) in sorted(by_class.items(), key=lambda item: -item[1][3]):
        print(f"  {label:30s} {count:7d} {internal:8.3f} {switching:8.3f} {power:8.3f} {100 * power / total:5.1f}%")
        result["classes"][label] = {"instances": count, "internal_mw": internal, "switching_mw": switching,
                                    "mw": power}
    print()

    repairs = collections.defaultdict(lambda: [0, 0.0])
    for name, cell, _, _, _, power in rows:
        label = cell_class(name, cell)
        if label.startswith("repair") or label == "hold buffers":
            key = (label, net_class(name, cells, pin_net, loads))
            repairs[key][0] += 1
            repairs[key][1] += power * 1e3
    print("Repair and hold buffers by cause and by what their tree drives: buffers, mW")
    for (label, kind), (count, power) in sorted(repairs.items(), key=lambda item: (item[0][0], -item[1][0])):
        print(f"  {label:22s} {kind:20s} {count:6d} {power:8.3f}")
        result.setdefault("repairs", {})[f"{label}: {kind}"] = {"buffers": count, "mw": power}
    print()

    duty = read_activity(args.activity) if args.activity else {}
    gating = collections.defaultdict(lambda: [0, 0.0])
    for name, cell, _, _, _, power in rows:
        if re.match(r"sg13g2_s?df", cell) and not name.startswith("spare_"):
            head = gate_of(name, cells, pin_net, driver)
            gating[head][0] += 1
            gating[head][1] += power * 1e3
    print("Registers by the gate at the head of their clock branch: registers, mW, enable duty")
    for head, (count, power) in sorted(gating.items(), key=lambda item: -item[1][1]):
        shown = f"{duty[head]:.3f}" if head in duty else "-"
        print(f"  {head:44s} {count:6d} {power:8.3f} {shown:>6s}")
        result["gating"][head] = {"registers": count, "mw": power, "enable_duty": duty.get(head)}
    if args.json:
        json.dump(result, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
