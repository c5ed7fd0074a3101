#!/usr/bin/env python3
"""Spare cell check of a segmenter layout"""

import argparse
import os
import re
import sys
import tempfile
from collections import defaultdict

# Clusters of each region
REGIONS = {"west": 8, "chan_a": 3, "chan_b": 3, "chan_c": 36, "east": 6, "corridor": 6}

# Cells of one cluster
GATES = {
    "sdfrbpq_1": "sg13g2_sdfrbpq_1",
    "mux2_1": "sg13g2_mux2_1",
    "xnor2_1": "sg13g2_xnor2_1",
    "buf_4": "sg13g2_buf_4",
    "and2_1": "sg13g2_and2_1",
    "or2_1": "sg13g2_or2_1",
    "a21oi_1": "sg13g2_a21oi_1",
    "o21ai_1": "sg13g2_o21ai_1",
    "nand2_1": "sg13g2_nand2_1",
    "nor2_1": "sg13g2_nor2_1",
    "inv_1_0": "sg13g2_inv_1",
    "inv_1_1": "sg13g2_inv_1",
}
TIES = {"tielo_0": "sg13g2_tielo", "tielo_1": "sg13g2_tielo", "tielo_2": "sg13g2_tielo", "tiehi_0": "sg13g2_tiehi"}
TIE_OUTPUT = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
TIE_FANOUT = 8
SPARE = re.compile(r"^spare_(west|chan_a|chan_b|chan_c|east|corridor)_(\d+)_(\w+)$")


class Failure(Exception):
    pass


def say(text):
    print(f"check_spares: {text}", flush=True)


def read_lef(path):
    """Direction of every signal pin of every cell"""
    if not os.path.isfile(path):
        raise Failure(f"missing LEF {path}")
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        pins = {}
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", match.group(2), re.S):
            direction = re.search(r"DIRECTION (\w+)", pin.group(2))
            use = re.search(r"USE (\w+)", pin.group(2))
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
        cells[match.group(1)] = pins
    if not cells:
        raise Failure(f"no MACRO in {path}")
    return cells


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Failure(f"{path}: no {name} section")
    body = match.group(2)
    parts = [part.strip() for part in re.split(r";\s*$", body, flags=re.M)]
    parts = [part for part in parts if part]
    stray = [part for part in parts if not part.startswith("-")]
    if stray:
        raise Failure(f"{path}: cannot read '{stray[0][:60]}' in {name}")
    if len(parts) != int(match.group(1)):
        raise Failure(f"{path}: {name} declares {match.group(1)} entries, {len(parts)} read")
    return parts


def read_def(path):
    """Components and the connections of each signal net"""
    if not os.path.isfile(path):
        raise Failure(f"missing DEF {path}")
    text = open(path).read()
    components = {}
    for statement in section(text, "COMPONENTS", path):
        fields = statement.split()
        if len(fields) < 3:
            raise Failure(f"{path}: cannot read component '{statement[:60]}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)", statement)
        components[fields[1]] = {"master": fields[2], "status": place.group(1) if place else "UNPLACED"}
    nets = {}
    pin_net = {}
    for statement in section(text, "NETS", path):
        head = statement.split("+", 1)[0]
        fields = head.split()
        if len(fields) < 2:
            raise Failure(f"{path}: cannot read net '{statement[:60]}'")
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        nets[fields[1]] = connections
        for instance, pin in connections:
            pin_net[(instance, pin)] = fields[1]
    return components, nets, pin_net


def check(def_path, lef_path):
    """Return the list of faults; print the table of spares"""
    cells = read_lef(lef_path)
    say(f"reading {def_path}")
    components, nets, pin_net = read_def(def_path)
    say(f"{len(components)} components, {len(nets)} nets")
    faults = []

    # Expected spares and their cells
    expected = {}
    for region, count in REGIONS.items():
        for index in range(count):
            for slot, master in list(GATES.items()) + list(TIES.items()):
                expected[f"spare_{region}_{index}_{slot}"] = master
    found = {name: c for name, c in components.items() if name.startswith("spare_")}
    for name, master in expected.items():
        if name not in found:
            faults.append(f"{name} ({master}) is missing")
        elif found[name]["master"] != master:
            faults.append(f"{name} is {found[name]['master']}, expected {master}")
        elif found[name]["status"] != "FIXED":
            faults.append(f"{name} is {found[name]['status']}, not FIXED")
    for name in sorted(set(found) - set(expected)):
        faults.append(f"{name} ({found[name]['master']}) is not an expected spare")
    for master in set(expected.values()):
        if master not in cells:
            raise Failure(f"{master} is not in {lef_path}")

    # Table of spares by region and cell
    table = defaultdict(lambda: defaultdict(int))
    for name, component in found.items():
        match = SPARE.match(name)
        region = match.group(1) if match else "other"
        table[region][component["master"].replace("sg13g2_", "")] += 1
    columns = sorted({master for row in table.values() for master in row})
    say("spare cells by region and cell")
    say(f"{'region':<10}" + "".join(f"{column:>11}" for column in columns) + f"{'total':>8}")
    for region in list(REGIONS) + sorted(set(table) - set(REGIONS)):
        row = table.get(region, {})
        say(f"{region:<10}" + "".join(f"{row.get(column, 0):>11}" for column in columns) + f"{sum(row.values()):>8}")
    totals = {column: sum(row.get(column, 0) for row in table.values()) for column in columns}
    say(f"{'total':<10}" + "".join(f"{totals[column]:>11}" for column in columns) + f"{sum(totals.values()):>8}")

    # Inputs tied by their own cluster's tie cells, outputs open
    tie_loads = defaultdict(int)
    for name, component in sorted(found.items()):
        master = component["master"]
        if master not in cells:
            continue
        match = SPARE.match(name)
        prefix = f"spare_{match.group(1)}_{match.group(2)}_" if match else "spare_"
        if master in TIE_OUTPUT:
            continue
        for pin, direction in cells[master].items():
            net = pin_net.get((name, pin))
            if direction == "OUTPUT":
                if net is not None:
                    faults.append(f"output {pin} of {name} is on net {net}")
                continue
            if net is None:
                faults.append(f"input {pin} of {name} is on no net")
                continue
            drivers = []
            for instance, other_pin in nets[net]:
                if instance == "PIN":
                    drivers.append(f"port {other_pin}")
                    continue
                other = components.get(instance)
                if other is None:
                    raise Failure(f"net {net} names {instance}, which is no component")
                if cells.get(other["master"], {}).get(other_pin) in ("OUTPUT", "INOUT"):
                    drivers.append(f"{instance}/{other_pin}")
            tie = [d for d in drivers if d.startswith(prefix) and components[d.split("/")[0]]["master"] in TIE_OUTPUT]
            if len(drivers) != 1 or len(tie) != 1:
                faults.append(f"input {pin} of {name} is on net {net}, driven by {', '.join(drivers) or 'nothing'}, "
                              f"not by a tie cell of its cluster alone")
            else:
                tie_loads[tie[0]] += 1

    # Every tie cell drives at least one spare input and at most the fanout limit
    for name, component in sorted(found.items()):
        pin = TIE_OUTPUT.get(component["master"])
        if pin is None:
            continue
        net = pin_net.get((name, pin))
        loads = [c for c in nets.get(net, []) if c != (name, pin)]
        if net is None or not loads:
            faults.append(f"tie cell {name} drives nothing")
        elif len(loads) > TIE_FANOUT:
            faults.append(f"tie cell {name} drives {len(loads)} inputs on {net}, above {TIE_FANOUT}")
        elif len(loads) != tie_loads.get(f"{name}/{pin}", 0):
            faults.append(f"tie cell {name} drives {len(loads)} pins on {net}, "
                          f"{tie_loads.get(f'{name}/{pin}', 0)} of them spare inputs")
    gates = sum(1 for c in found.values() if c["master"] not in TIE_OUTPUT)
    clusters = {SPARE.match(name).group(1, 2) for name in found if SPARE.match(name)}
    say(f"{gates} spare cells and {len(found) - gates} tie cells in {len(clusters)} clusters")
    return faults


def run(def_path, lef_path):
    try:
        faults = check(def_path, lef_path)
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        say(f"FAIL could not check: {type(error).__name__}: {error}")
        return 1, [f"could not check: {error}"]
    for fault in faults[:20]:
        say(f"FAIL {fault}")
    if len(faults) > 20:
        say(f"FAIL ... and {len(faults) - 20} more")
    say(f"{'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return (1 if faults else 0), faults


def self_test(def_path, lef_path):
    """Connect one spare output to a new net in a copy, and require the check to fail there only"""
    say(f"self-test: real layout {def_path}")
    status, _ = run(def_path, lef_path)
    if status != 0:
        say("FAIL self-test: the real layout does not pass")
        return 1
    text = open(def_path).read()
    victim = "spare_west_0_nand2_1"
    if not re.search(rf"^\s*- {victim} ", text, re.M):
        say(f"FAIL self-test: {victim} not found in {def_path}")
        return 1
    bad_text, count = re.subn(r"^NETS (\d+) ;\n",
                              lambda m: f"NETS {int(m.group(1)) + 1} ;\n    - spare_self_test ( {victim} Y ) + USE SIGNAL ;\n",
                              text, count=1, flags=re.M)
    if count != 1:
        say(f"FAIL self-test: no NETS section in {def_path}")
        return 1
    expected = f"output Y of {victim} is on net spare_self_test"
    with tempfile.TemporaryDirectory() as folder:
        bad_path = os.path.join(folder, "spare_output_connected.def")
        with open(bad_path, "w") as output:
            output.write(bad_text)
        say(f"self-test: copy with {victim}/Y on a net, {bad_path}")
        status, faults = run(bad_path, lef_path)
    if status != 1 or expected not in faults:
        say(f"FAIL self-test: the bad copy gave exit {status} and not '{expected}'")
        return 1
    say(f"PASS self-test: the bad copy failed with '{expected}', the real layout passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the block, placed or later")
    default_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
    parser.add_argument("--lef", default=default_lef, help="LEF of the standard cells")
    parser.add_argument("--self-test", action="store_true", help="also require a copy with one spare output connected to fail")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.def_file, arguments.lef)
    return run(arguments.def_file, arguments.lef)[0]


if __name__ == "__main__":
    sys.exit(main())
