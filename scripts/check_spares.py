#!/usr/bin/env python3
"""Spare cell check of a segmenter layout"""

import argparse
import glob
import math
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

# Column revision: macros that bound its regions, and each region's grid (columns by rows)
# The grid points take the clusters above in order.
COLUMN_MACROS = {
    "lb0": "u_site0.u_sram.u_macro", "lb1": "u_site1.u_sram.u_macro", "lb2": "u_site2.u_sram.u_macro",
    "lb4": "u_site4.u_sram.u_macro", "lb6": "u_site6.u_sram.u_macro", "rec": "u_labeler.u_rec.u_macro",
    "acc0": "u_accum.u_acc0.u_macro", "acc1": "u_accum.u_acc1.u_macro", "acc2": "u_accum.u_acc2.u_macro",
}
COLUMN_GRIDS = {"west_strip": (3, 8), "channel_a": (1, 8), "channel_b": (1, 8),
                "channel_c1": (1, 6), "labeler_area": (4, 4)}
SPARE_REACH_UM = 80.0
EMPTY_REGIONS = "regions without area, so the macros are not in the column's tiers"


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
        location = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[clean(fields[1])] = {"master": fields[2], "status": place.group(1) if place else "UNPLACED",
                                        "x": int(location.group(1)) if location else None,
                                        "y": int(location.group(2)) if location else None,
                                        "orient": location.group(3) if location else None}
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


def read_sizes(paths):
    """Size of every cell and site in the LEF files, um"""
    cells, sites = {}, {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"missing LEF {path}")
        text = open(path).read()
        for kind, found in (("MACRO", cells), ("SITE", sites)):
            for match in re.finditer(rf"^{kind}\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
                if size:
                    found[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return cells, sites


def tcl_round(value):
    """Round half away from zero, as Tcl's round() does"""
    return math.floor(value + 0.5) if value >= 0 else -math.floor(-value + 0.5)


def column_points(def_path, components, sizes, sites):
    """Regions and named grid points of the column revision, derived from the macros as the spare script does"""
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Failure(f"{def_path}: no UNITS")
    scale = int(units.group(1))
    rows = [(int(x), int(y), int(count), int(step), site) for site, x, y, count, step in re.findall(
        r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    if not rows:
        raise Failure(f"{def_path}: no ROW statements")
    site = rows[0][4]
    if site not in sites:
        raise Failure(f"site {site} of the rows is in no LEF")
    row_height = tcl_round(sites[site][1] * scale)
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + row_height)
    row_left = min(r[0] for r in rows)
    site_width = rows[0][3]

    # Boxes of the macros that bound the regions
    box = {}
    for key, name in COLUMN_MACROS.items():
        component = components.get(name)
        if component is None:
            raise Failure(f"macro {name} not found")
        if component["x"] is None:
            raise Failure(f"macro {name} is not placed")
        if component["master"] not in sizes:
            raise Failure(f"{component['master']} is in no LEF")
        width, height = (tcl_round(value * scale) for value in sizes[component["master"]])
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        box[key] = (component["x"], component["y"], component["x"] + width, component["y"] + height)

    # Line-buffer tier's west strip and channels, north tier's channel C1 and labeler area
    lb_top = box["lb1"][3]
    north_tier = box["acc0"][1]
    regions = [
        ("west_strip", (core[0], core[1], box["lb0"][0], lb_top)),
        ("channel_a", (box["lb0"][2], core[1], box["lb2"][0], lb_top)),
        ("channel_b", (box["lb4"][2], core[1], box["lb6"][0], lb_top)),
        ("channel_c1", (box["acc0"][2], north_tier, box["acc1"][0], core[3])),
        ("labeler_area", (box["acc2"][2], north_tier, box["rec"][0], core[3])),
    ]
    empty = [f"{region} ({(x2 - x1) / scale:.2f} x {(y2 - y1) / scale:.2f} um)"
             for region, (x1, y1, x2, y2) in regions if x2 <= x1 or y2 <= y1]
    if empty:
        raise Failure(f"{EMPTY_REGIONS}: {', '.join(empty)}")
    regions = [(region, area, COLUMN_GRIDS[region]) for region, area in regions]

    # Grid points at the centre of each grid cell, snapped as the spare script snaps them
    points = []
    for region, (x1, y1, x2, y2), (count_x, count_y) in regions:
        index = 0
        for row in range(count_y):
            for column in range(count_x):
                x = x1 + (x2 - x1) * (column + 0.5) / count_x
                y = y1 + (y2 - y1) * (row + 0.5) / count_y
                x = row_left + tcl_round((x - row_left) / site_width) * site_width
                points.append((region, index, x, tcl_round(y)))
                index += 1
    names = [f"{region}_{index}" for region, count in REGIONS.items() for index in range(count)]
    if len(points) != len(names):
        raise Failure(f"{len(points)} grid points in {len(regions)} regions for {len(names)} clusters")
    return scale, regions, dict(zip(names, points))


def check_column(def_path, components, sizes, sites):
    """Every spare cell near its cluster's grid point, and each region holding its grid's count"""
    scale, regions, points = column_points(def_path, components, sizes, sites)
    faults = []
    farthest = {region: 0.0 for region, _, _ in regions}
    held = defaultdict(int)
    boxes = {region: box for region, box, _ in regions}
    for cluster, (region, index, x0, y0) in points.items():
        centres = []
        for slot, master in list(GATES.items()) + list(TIES.items()):
            name = f"spare_{cluster}_{slot}"
            component = components.get(name)
            if component is None or component["x"] is None or master not in sizes:
                faults.append(f"{name} has no position to measure")
                continue
            width, height = (value * scale for value in sizes[master])
            x = component["x"] + width / 2
            y = component["y"] + height / 2
            distance = (abs(x - x0) + abs(y - y0)) / scale
            farthest[region] = max(farthest[region], distance)
            centres.append((x, y))
            if distance > SPARE_REACH_UM + 1e-6:
                faults.append(f"{name} is {distance:.1f} um from its grid point "
                              f"({x0 / scale:.2f}, {y0 / scale:.2f}), {region} point {index}")
        if centres:
            x = sum(c[0] for c in centres) / len(centres)
            y = sum(c[1] for c in centres) / len(centres)
            x1, y1, x2, y2 = boxes[region]
            if x1 <= x <= x2 and y1 <= y <= y2:
                held[region] += 1
            else:
                faults.append(f"spare_{cluster} centres at ({x / scale:.2f}, {y / scale:.2f}) um, outside {region}")
    say("column regions and their clusters")
    for region, (x1, y1, x2, y2), (count_x, count_y) in regions:
        say(f"{region:<11} {x1 / scale:9.2f} {y1 / scale:9.2f} {x2 / scale:9.2f} {y2 / scale:9.2f} um, "
            f"grid {count_x}x{count_y}, {held[region]:>2} clusters, farthest cell {farthest[region]:5.1f} um")
        if held[region] != count_x * count_y:
            faults.append(f"region {region} holds {held[region]} clusters, its grid {count_x * count_y}")
    say(f"{len(points)} clusters on the column's grid, farthest cell {max(farthest.values()):.1f} um "
        f"from its grid point (limit {SPARE_REACH_UM:.0f} um)")
    return faults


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


def check(def_path, lef_path, patch_path=None, start_path=None, regions="base", sram_lefs=()):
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

    # Positions on the column's own grid
    if regions == "column":
        sizes, sites = read_sizes([lef_path] + list(sram_lefs))
        faults += check_column(def_path, components, sizes, sites)

    # Spares that the patch uses
    if used:
        say(f"spares used by the patch ({len(used)} in {len(used_clusters)} clusters)")
        say(f"{'cell':<24}{'master':<14}{'cluster':<12}{'region':<9}{'pins':>5}  function")
        for name, spare in sorted(used.items()):
            master = found.get(name, {}).get("master", "missing").replace("sg13g2_", "")
            pins = sum(1 for cell, _ in connects if cell == name)
            say(f"{name:<24}{master:<14}{spare['cluster']:<12}{spare['region']:<9}{pins:>5}  {spare['function']}")
    return faults


def run(def_path, lef_path, patch_path=None, start_path=None, regions="base", sram_lefs=()):
    try:
        faults = check(def_path, lef_path, patch_path, start_path, regions, sram_lefs)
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


def moved_copy(text, victim, east, north, whole_name=False):
    """DEF text with the components whose names begin with victim, or are victim, moved"""
    name = re.escape(victim) + ("" if whole_name else r"\S*")
    return re.subn(rf"^(\s*- {name} \S+ \+ \w+ \( )(-?\d+) (-?\d+)",
                   lambda m: f"{m.group(1)}{int(m.group(2)) + east} {int(m.group(3)) + north}", text, flags=re.M)


def self_test(def_path, lef_path, patch_path=None, start_path=None, regions="base", sram_lefs=()):
    """Require the real layout to pass and bad copies of the layout or the patch to fail"""
    say(f"self-test: real layout {def_path}")
    status, _ = run(def_path, lef_path, patch_path, start_path, regions, sram_lefs)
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
        status, faults = run(bad_path, lef_path, patch_path, start_path, regions, sram_lefs)
    if status != 1 or expected not in faults:
        say(f"FAIL self-test: the bad copy gave exit {status} and not '{expected}'")
        return 1
    say(f"self-test: the bad layout failed with '{expected}'")

    # Move one spare 200 um north, a whole cluster 1,000 um east, LB2 400 um west and REC 600 um west,
    # in copies of the column's layout
    if regions == "column":
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        scale = int(units.group(1)) if units else 0
        cluster = "spare_west_1_"
        count_x, count_y = COLUMN_GRIDS["west_strip"]
        for moved, east, north, count, expected in (
                (victim, 0, 200, 1, f"{victim} is "),
                (cluster, 1000, 0, len(GATES) + len(TIES), f"region west_strip holds {count_x * count_y - 1} clusters"),
                (COLUMN_MACROS["lb2"], -400, 0, 1, f"could not check: {EMPTY_REGIONS}: channel_a"),
                (COLUMN_MACROS["rec"], -600, 0, 1, f"could not check: {EMPTY_REGIONS}: labeler_area")):
            whole_name = moved.endswith("_macro")
            shown = moved if whole_name else f"{moved}*"
            moved_text, found = moved_copy(text, moved, east * scale, north * scale, whole_name)
            if found != count or not scale:
                say(f"FAIL self-test: {found} components {shown} moved in {def_path}, {count} expected")
                return 1
            with tempfile.TemporaryDirectory() as folder:
                bad_path = os.path.join(folder, "spare_moved.def")
                with open(bad_path, "w") as output:
                    output.write(moved_text)
                say(f"self-test: copy with {shown} moved {east} um east and {north} um north, {bad_path}")
                status, faults = run(bad_path, lef_path, patch_path, start_path, regions, sram_lefs)
            seen = [fault for fault in faults if fault.startswith(expected)]
            if status != 1 or not seen:
                say(f"FAIL self-test: the moved copy gave exit {status} and not '{expected}'")
                return 1
            say(f"self-test: the moved layout failed with '{seen[0]}'")
    if not patch_path and regions == "column":
        say("PASS self-test: the bad copies failed, the real layout passed")
        return 0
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
        status, faults = run(def_path, lef_path, bad_patch, start_path, regions, sram_lefs)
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
    parser.add_argument("--regions", choices=("base", "column"), default="base",
                        help="regions of the clusters: the base's (names only) or the column's grid, "
                             "derived from the DEF's macros, with every spare within 80 um of its grid point")
    default_sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    parser.add_argument("--sram-lef", action="append", default=[],
                        help="LEF of the SRAMs, for the column's regions (default: the kit's 256-word SRAMs)")
    parser.add_argument("--self-test", action="store_true",
                        help="also require a copy with one spare output connected to fail and, with --patch, "
                             "a copy of the patch without one used spare")
    arguments = parser.parse_args()
    if arguments.start_def and not arguments.patch:
        parser.error("--start-def needs --patch")
    sram_lefs = arguments.sram_lef or sorted(glob.glob(os.path.join(default_sram, "RM_IHPSG13_1P_256x*_c2_bm_bist.lef")))
    if arguments.regions == "column" and not sram_lefs:
        say(f"FAIL could not check: no SRAM LEF in {default_sram}")
        return 1
    if arguments.self_test:
        try:
            return self_test(arguments.def_file, arguments.lef, arguments.patch, arguments.start_def,
                             arguments.regions, sram_lefs)
        except (Failure, OSError) as error:
            say(f"FAIL self-test could not run: {error}")
            return 1
    return run(arguments.def_file, arguments.lef, arguments.patch, arguments.start_def, arguments.regions, sram_lefs)[0]


if __name__ == "__main__":
    sys.exit(main())
