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


def clean(name):
    """Instance or net name without the DEF escapes, as the patch writes it"""
    return name.replace("\\", "")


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
        components[clean(fields[1])] = {"master": fields[2], "status": place.group(1) if place else "UNPLACED"}
    nets = {}
    pin_net = {}
    for statement in section(text, "NETS", path):
        head = statement.split("+", 1)[0]
        fields = head.split()
        if len(fields) < 2:
            raise Failure(f"{path}: cannot read net '{statement[:60]}'")
        connections = [(clean(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        nets[clean(fields[1])] = connections
        for instance, pin in connections:
            pin_net[(instance, pin)] = clean(fields[1])
    return components, nets, pin_net


def read_patch(path):
    """Spare, net and connect statements of a metal patch"""
    if not os.path.isfile(path):
        raise Failure(f"missing patch {path}")
    patch = {"spares": {}, "nets": {}, "connects": []}
    listed = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split("#", 1)[0].split()
        where = f"{path}:{number}"
        if not fields:
            continue
        if fields[0] == "spare" and len(fields) >= 5:
            cell, cluster, region = fields[1:4]
            match = SPARE.match(cell)
            if not match or f"{match.group(1)}_{match.group(2)}" != cluster or match.group(1) != region:
                raise Failure(f"{where}: {cell} is not a spare of cluster {cluster} in region {region}")
            if cell in patch["spares"]:
                raise Failure(f"{where}: spare {cell} used twice")
            patch["spares"][cell] = {"cluster": cluster, "region": region, "function": " ".join(fields[4:])}
        elif fields[0] == "net" and len(fields) >= 2:
            if fields[1] in patch["nets"]:
                raise Failure(f"{where}: net {fields[1]} declared twice")
            patch["nets"][fields[1]] = " ".join(fields[2:])
        elif fields[0] == "connect" and len(fields) == 6 and fields[4] == "was":
            cell, pin, net, old = fields[1], fields[2], fields[3], fields[5]
            if (cell, pin) in listed:
                raise Failure(f"{where}: {cell}/{pin} is also connected on line {listed[(cell, pin)]}")
            listed[(cell, pin)] = number
            patch["connects"].append({"cell": cell, "pin": pin, "net": net, "old": old, "line": number})
        else:
            raise Failure(f"{where}: cannot read '{line.strip()[:60]}'")
    if not patch["spares"] and not patch["connects"]:
        raise Failure(f"{path}: no spare or connect statement")
    return patch


def check(def_path, lef_path, patch_path=None, start_path=None):
    """Return the list of faults; print the table of spares"""
    cells = read_lef(lef_path)
    patch = read_patch(patch_path) if patch_path else {"spares": {}, "nets": {}, "connects": []}
    used = patch["spares"]
    connects = {(c["cell"], c["pin"]): c for c in patch["connects"]}
    if patch_path:
        say(f"patch {patch_path}: {len(used)} spares, {len(patch['nets'])} new nets, {len(connects)} pins")
    start_pin_net = None
    if start_path:
        say(f"reading start layout {start_path}")
        start_components, start_nets, start_pin_net = read_def(start_path)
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
    for name in sorted(set(used) - set(expected)):
        faults.append(f"patch uses {name}, which is not a spare of the layout")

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

    # Resolve the nets that the patch names
    def resolve(reference, where):
        if reference == "open":
            return None
        if not reference.startswith("@"):
            return reference
        cell, _, pin = reference[1:].rpartition("/")
        if not cell:
            raise Failure(f"patch line {where}: cannot read '{reference}'")
        if start_pin_net is not None:
            if (cell, pin) not in start_pin_net:
                raise Failure(f"patch line {where}: {cell}/{pin} is on no net of {start_path}")
            return start_pin_net[(cell, pin)]
        if (cell, pin) in connects:
            raise Failure(f"patch line {where}: '{reference}' names a pin that the patch moves, "
                          f"so its net is known only from the start layout (--start-def)")
        if (cell, pin) not in pin_net:
            raise Failure(f"patch line {where}: {cell}/{pin} is on no net of {def_path}")
        return pin_net[(cell, pin)]

    # Every pin that the patch lists is on the net it names
    planned = defaultdict(set)
    moved_from = defaultdict(set)
    for (cell, pin), connect in connects.items():
        target = resolve(connect["net"], connect["line"])
        planned[target].add((cell, pin))
        if cell not in components:
            faults.append(f"patch line {connect['line']}: {cell} is no component")
            continue
        if pin not in cells.get(components[cell]["master"], {}):
            faults.append(f"patch line {connect['line']}: {components[cell]['master']} has no pin {pin}")
            continue
        net = pin_net.get((cell, pin))
        if net != target:
            faults.append(f"{cell}/{pin} is on net {net or 'none'}, the patch puts it on {target}")
        if start_pin_net is not None:
            before = start_pin_net.get((cell, pin))
            old = resolve(connect["old"], connect["line"])
            if before != old:
                faults.append(f"{cell}/{pin} is on net {before or 'none'} in the start layout, "
                              f"the patch says it was on {old or 'no net'}")
            if before is not None:
                moved_from[before].add((cell, pin))

    # New nets hold exactly the pins that the patch puts on them
    for net in patch["nets"]:
        if start_pin_net is not None and net in start_nets:
            faults.append(f"new net {net} is already in the start layout")
        if net not in nets:
            faults.append(f"new net {net} is not in the layout")
            continue
        actual = set(nets[net])
        for cell, pin in sorted(actual - planned[net]):
            faults.append(f"{cell}/{pin} is on new net {net}, which the patch does not list")
        if not planned[net]:
            faults.append(f"new net {net} has no pin in the patch")

    # Changed nets of the start layout hold its pins less the moved ones, plus the patch's
    if start_pin_net is not None:
        for net in sorted((set(planned) | set(moved_from)) - set(patch["nets"]) - {None}):
            if net not in start_nets:
                faults.append(f"the patch connects to {net}, which is neither in the start layout nor declared")
                continue
            wanted = (set(start_nets[net]) - moved_from[net]) | planned[net]
            actual = set(nets.get(net, []))
            for cell, pin in sorted(actual - wanted):
                faults.append(f"{cell}/{pin} is on net {net}, which the patch and the start layout do not list")
            for cell, pin in sorted(wanted - actual):
                if (cell, pin) not in connects:
                    faults.append(f"{cell}/{pin} has left net {net}, which the patch does not list")

    # Inputs tied by their own cluster's tie cells, outputs open, except the pins that the patch lists
    tie_loads = defaultdict(int)
    for name, component in sorted(found.items()):
        master = component["master"]
        if master not in cells:
            continue
        match = SPARE.match(name)
        prefix = f"spare_{match.group(1)}_{match.group(2)}_" if match else "spare_"
        if master in TIE_OUTPUT and name not in used:
            continue
        for pin, direction in cells[master].items():
            net = pin_net.get((name, pin))
            if (name, pin) in connects:
                if name not in used:
                    faults.append(f"patch line {connects[(name, pin)]['line']} connects {name}/{pin}, "
                                  f"but no 'spare' line uses {name}")
                continue
            if direction == "OUTPUT":
                if net is not None:
                    faults.append(f"output {pin} of {name} is on net {net}")
                continue
            if net is None:
                faults.append(f"input {pin} of {name} is on no net")
                continue
            if start_pin_net is not None and name in used and start_pin_net.get((name, pin)) != net:
                faults.append(f"input {pin} of {name} is on net {net}, "
                              f"on {start_pin_net.get((name, pin))} in the start layout")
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
    used_clusters = {spare["cluster"] for spare in used.values()}
    for name, component in sorted(found.items()):
        pin = TIE_OUTPUT.get(component["master"])
        if pin is None or name in used:
            continue
        net = pin_net.get((name, pin))
        loads = [c for c in nets.get(net, []) if c != (name, pin)]
        patched = sum(1 for load in loads if load in connects)
        match = SPARE.match(name)
        cluster = f"{match.group(1)}_{match.group(2)}" if match else ""
        if net is None or not loads:
            # A tie whose loads all moved is left in place and stays legal
            if cluster in used_clusters and (start_pin_net is None or all(
                    load in connects for load in start_nets.get(start_pin_net.get((name, pin)), [])
                    if load != (name, pin))):
                say(f"tie cell {name} drives nothing now, its loads are used by the patch")
            else:
                faults.append(f"tie cell {name} drives nothing")
        elif len(loads) > TIE_FANOUT:
            faults.append(f"tie cell {name} drives {len(loads)} inputs on {net}, above {TIE_FANOUT}")
        elif len(loads) != tie_loads.get(f"{name}/{pin}", 0) + patched:
            faults.append(f"tie cell {name} drives {len(loads)} pins on {net}, "
                          f"{tie_loads.get(f'{name}/{pin}', 0)} of them spare inputs")
    gates = sum(1 for c in found.values() if c["master"] not in TIE_OUTPUT)
    clusters = {SPARE.match(name).group(1, 2) for name in found if SPARE.match(name)}
    say(f"{gates} spare cells and {len(found) - gates} tie cells in {len(clusters)} clusters")

    # Spares that the patch uses
    if used:
        say(f"spares used by the patch ({len(used)} in {len(used_clusters)} clusters)")
        say(f"{'cell':<24}{'master':<14}{'cluster':<12}{'region':<9}{'pins':>5}  function")
        for name, spare in sorted(used.items()):
            master = found.get(name, {}).get("master", "missing").replace("sg13g2_", "")
            pins = sum(1 for cell, _ in connects if cell == name)
            say(f"{name:<24}{master:<14}{spare['cluster']:<12}{spare['region']:<9}{pins:>5}  {spare['function']}")
    return faults


def run(def_path, lef_path, patch_path=None, start_path=None):
    try:
        faults = check(def_path, lef_path, patch_path, start_path)
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        say(f"FAIL could not check: {type(error).__name__}: {error}")
        return 1, [f"could not check: {error}"]
    for fault in faults[:20]:
        say(f"FAIL {fault}")
    if len(faults) > 20:
        say(f"FAIL ... and {len(faults) - 20} more")
    say(f"{'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return (1 if faults else 0), faults


def connected_copy(text, victim, pin):
    """DEF text with one pin of a spare joined to a new net"""
    return re.subn(r"^NETS (\d+) ;\n",
                   lambda m: f"NETS {int(m.group(1)) + 1} ;\n    - spare_self_test ( {victim} {pin} ) + USE SIGNAL ;\n",
                   text, count=1, flags=re.M)


def self_test(def_path, lef_path, patch_path=None, start_path=None):
    """Require the real layout to pass and bad copies of the layout or the patch to fail"""
    say(f"self-test: real layout {def_path}")
    status, _ = run(def_path, lef_path, patch_path, start_path)
    if status != 0:
        say("FAIL self-test: the real layout does not pass")
        return 1
    text = open(def_path).read()
    used = read_patch(patch_path)["spares"] if patch_path else {}

    # Connect an unused spare output in a copy of the layout
    victim = next(name for name in ("spare_west_0_nand2_1", "spare_west_1_nand2_1", "spare_corridor_0_nand2_1")
                  if name not in used)
    if not re.search(rf"^\s*- {victim} ", text, re.M):
        say(f"FAIL self-test: {victim} not found in {def_path}")
        return 1
    bad_text, count = connected_copy(text, victim, "Y")
    if count != 1:
        say(f"FAIL self-test: no NETS section in {def_path}")
        return 1
    expected = f"output Y of {victim} is on net spare_self_test"
    with tempfile.TemporaryDirectory() as folder:
        bad_path = os.path.join(folder, "spare_output_connected.def")
        with open(bad_path, "w") as output:
            output.write(bad_text)
        say(f"self-test: copy with {victim}/Y on a net, {bad_path}")
        status, faults = run(bad_path, lef_path, patch_path, start_path)
    if status != 1 or expected not in faults:
        say(f"FAIL self-test: the bad copy gave exit {status} and not '{expected}'")
        return 1
    say(f"self-test: the bad layout failed with '{expected}'")
    if not patch_path:
        say("PASS self-test: the bad copy failed, the real layout passed")
        return 0

    # Leave one used spare out of a copy of the patch, with its connect lines
    patch = read_patch(patch_path)
    cells = read_lef(lef_path)
    components, _, pin_net = read_def(def_path)
    dropped = None
    for name in patch["spares"]:
        master = components.get(name, {}).get("master")
        outputs = [pin for pin, direction in cells.get(master, {}).items()
                   if direction == "OUTPUT" and pin_net.get((name, pin))]
        if outputs:
            dropped, pin = name, outputs[0]
            break
    if dropped is None:
        say(f"FAIL self-test: no used spare has a connected output in {def_path}")
        return 1
    lines = open(patch_path).read().splitlines(keepends=True)
    kept = [line for line in lines
            if line.split("#", 1)[0].split()[:2] not in (["spare", dropped], ["connect", dropped])]
    expected = f"output {pin} of {dropped} is on net {pin_net[(dropped, pin)]}"
    with tempfile.TemporaryDirectory() as folder:
        bad_patch = os.path.join(folder, "patch_without_spare.patch")
        with open(bad_patch, "w") as output:
            output.writelines(kept)
        say(f"self-test: copy of the patch without {dropped} ({len(lines) - len(kept)} lines left out), {bad_patch}")
        status, faults = run(def_path, lef_path, bad_patch, start_path)
    if status != 1 or expected not in faults:
        say(f"FAIL self-test: the bad patch gave exit {status} and not '{expected}'")
        return 1
    say(f"self-test: the bad patch failed with '{expected}'")
    say("PASS self-test: the bad layout and the bad patch failed, the real layout passed")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="With --patch, the spares on its 'spare' lines are used: every pin on a 'connect' line must be "
               "on the net that the line names, every other pin of a used spare keeps its cluster's tie "
               "(inputs) or stays open (outputs), nets declared on 'net' lines hold exactly the pins that "
               "the patch puts on them, and every other spare keeps all the checks. '@CELL/PIN' is the net "
               "of that pin in the start layout: give the unpatched DEF as --start-def, which also checks "
               "each 'was' net and the pins of every changed net. Without it, '@CELL/PIN' is the net now "
               "on that pin, and a pin that the patch itself moves cannot be resolved, so the check fails.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the block, placed or later")
    default_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
    parser.add_argument("--lef", default=default_lef, help="LEF of the standard cells")
    parser.add_argument("--patch", help="metal patch whose spares are used in the DEF (eco/*.patch)")
    parser.add_argument("--start-def", help="unpatched DEF, which resolves the patch's '@CELL/PIN' nets")
    parser.add_argument("--self-test", action="store_true",
                        help="also require a copy with one spare output connected to fail and, with --patch, "
                             "a copy of the patch without one used spare")
    arguments = parser.parse_args()
    if arguments.start_def and not arguments.patch:
        parser.error("--start-def needs --patch")
    if arguments.self_test:
        try:
            return self_test(arguments.def_file, arguments.lef, arguments.patch, arguments.start_def)
        except (Failure, OSError) as error:
            say(f"FAIL self-test could not run: {error}")
            return 1
    return run(arguments.def_file, arguments.lef, arguments.patch, arguments.start_def)[0]


if __name__ == "__main__":
    sys.exit(main())
