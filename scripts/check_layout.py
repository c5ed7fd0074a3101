#!/usr/bin/env python3
"""Layout check of the segmenter's placed design against its floorplan and scan targets"""

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]
SIGNAL_VIAS = ("Via1", "Via2", "Via3", "Via4")
HALO_PIN_SIDE = 4.8
HALO_OTHER = 1.9
CORRIDOR_MIN = 45.0
CHAIN_COUNT = 8
CORE_CHAINS = 7
CHAIN_BALANCE = 0.10
SPARE_PREFIX = "spare_"
NOT_CELLS = r"sg13g2_(decap|fill)_|.*tap"

# Macro name patterns
MACROS = {
    "LB": r"^u_site([0-7])\.u_sram\.u_macro$",
    "ACC": r"^u_accum\.u_acc([0-2])\.u_macro$",
    "REC": r"^u_labeler\.u_rec\.u_macro$",
    "PAR": r"^u_labeler\.u_par\.u_macro$",
}
# Column, row and DEF orientation of each macro (W is R90 with pins east, E is R270 with pins west)
LAYOUT = {
    "LB0": (1, "south", "W"), "LB1": (1, "north", "W"),
    "LB2": (2, "south", "E"), "LB3": (2, "north", "E"),
    "LB4": (3, "south", "W"), "LB5": (3, "north", "W"),
    "LB6": (4, "south", "E"), "LB7": (4, "north", "E"),
    "ACC0": (5, "south", "W"), "ACC1": (5, "north", "W"),
    "ACC2": (6, "south", "E"), "REC": (6, "north", "E"),
    "PAR": (None, "north", "N"),
}
PIN_SIDE_OF_ORIENT = {"W": "east", "E": "west", "N": "south", "S": "north", "FS": "north", "FN": "south"}

# Column revision: line-buffer columns west to east (south, north, DEF orientation), then the north tier
COLUMN_LINE_BUFFERS = [("LB0", "LB1", "W"), ("LB2", "LB3", "E"), ("LB4", "LB5", "W"), ("LB6", "LB7", "E")]
COLUMN_NORTH_TIER = [("ACC0", "W"), ("ACC1", "E"), ("ACC2", "W"), ("REC", "E")]
COLUMN_PAR = ("PAR", "N")
COLUMN_EAST_STRIP = 20.16

# Channel C1 between the first two macros of the north tier, and channel C2
# east of the tier's third, where the labeler's area begins, um
COLUMN_CHANNEL_C1 = 130.08
COLUMN_CHANNEL_C2 = 100.32

# Narrowest channel or space that a pin edge may face, um
CHANNEL_MIN = 45.0

# Edge of each port group in the column revision, and the base's edge whose order it keeps
COLUMN_EDGE_OF_BASE = {"west": "south", "east": "north", "south": "west"}
COLUMN_LAYER = {"south": "Metal2", "north": "Metal2", "west": "Metal3"}


class Failure(Exception):
    pass


def normal(name):
    return name.replace("\\", "").replace("/", ".")


def read_lef(paths):
    """Size, class and pin directions of every cell"""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)(?: (\w+))?", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            cells[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "",
                "subclass": (kind.group(2) or "") if kind else "",
                "pins": pins,
            }
    return cells


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) (\d+) ;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(3)
    return found


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()]}
    rows = [
        (int(x) / scale, int(y) / scale, int(count_x), int(step_x) / scale, site)
        for site, x, y, count_x, step_x in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)
    ]
    if not rows:
        raise Failure(f"{path}: no ROW statements")
    design["rows"] = rows
    found = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in found:
            raise Failure(f"{path}: no {name} section")

    # Components
    components = {}
    for statement in statements(found["COMPONENTS"]):
        fields = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[fields[1]] = {
            "master": fields[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    # Ports
    pins = {}
    for statement in statements(found["PINS"]):
        name = statement.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        special = "+ SPECIAL" in statement or re.search(r"\+ USE (POWER|GROUND)", statement)
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "supply": bool(special),
        }
    design["pins"] = pins

    # Signal nets and their wiring layers
    nets = {}
    layers = defaultdict(set)
    for statement in statements(found["NETS"]):
        name = statement.split()[1]
        head = statement.split("+", 1)[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\S+)", statement):
            layers[layer].add(name)
        for via in re.findall(r"\) (\S*[Vv]ia\S*)", statement):
            layers[via].add(name)
    design["nets"] = nets
    design["net_layers"] = layers

    # Supply wiring
    supply = defaultdict(list)
    for statement in statements(found.get("SPECIALNETS", "")):
        name = statement.split()[1]
        for layer, width, points in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) (\S+) (\d+) \+ SHAPE \w+ ((?:\( [-\d* ]+ \) ?)+)", statement):
            coordinates = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
            supply[name].append((layer, int(width) / scale, coordinates, scale))
    design["supply"] = supply

    # Placement blockages
    # Soft and partial ones keep out only the initial placement, and later
    # repair may fill them, so they count as open.
    blockages = []
    for match in re.finditer(r"- PLACEMENT([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", found.get("BLOCKAGES", "")):
        if not re.search(r"\+ (SOFT|PARTIAL)", match.group(1)):
            blockages.append([int(value) / scale for value in match.groups()[1:]])
    design["blockages"] = blockages
    return design


def box_of(component, cells):
    cell = cells[component["master"]]
    width, height = cell["width"], cell["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def covered(box, covers):
    """Whether the union of covers holds every point of box, tested on a 0.5 um lattice"""
    step = 0.5
    x = box[0] + step / 2
    while x < box[2]:
        y = box[1] + step / 2
        while y < box[3]:
            if not any(c[0] <= x <= c[2] and c[1] <= y <= c[3] for c in covers):
                return False
            y += step
        x += step
    return True


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, ok, label, detail):
        print(f"check_layout: {'PASS' if ok else 'FAIL'} {label}: {detail}")
        if not ok:
            self.failures += 1


def find_macros(design, cells):
    macros = {}
    strays = []
    for name, component in design["components"].items():
        if cells.get(component["master"], {}).get("class") != "BLOCK":
            continue
        key = None
        for kind, pattern in MACROS.items():
            match = re.match(pattern, normal(name))
            if match:
                key = kind + (match.group(1) if match.groups() else "")
        if key is None:
            strays.append(name)
        else:
            macros[key] = dict(component, name=name, box=box_of(component, cells))
    return macros, strays


def check_floorplan(check, design, cells, arguments):
    core = core_box(design, cells)
    macros, strays = find_macros(design, cells)
    check.result(not strays and len(macros) == len(LAYOUT), "macros",
                 f"{len(macros)} of {len(LAYOUT)} found" + (f", unknown {strays}" if strays else ""))
    missing = [key for key in LAYOUT if key not in macros]
    if missing:
        raise Failure(f"macros missing: {missing}")

    # Orientation, status and pin side
    wrong = [f"{key} {macros[key]['orient']} (want {orient})" for key, (_, _, orient) in LAYOUT.items()
             if macros[key]["orient"] != orient]
    check.result(not wrong, "macro orientation", ", ".join(wrong) or "all 13 face their channels")
    loose = [key for key in LAYOUT if macros[key]["status"] not in ("FIXED", "FIRM", "COVER")]
    check.result(not loose, "macros fixed", ", ".join(loose) or "all fixed")

    # Columns west to east, two macros each, with the corridor between them
    columns = defaultdict(dict)
    for key, (column, row, _) in LAYOUT.items():
        if column:
            columns[column][row] = macros[key]["box"]
    problems = []
    for column in range(1, 7):
        south, north = columns[column]["south"], columns[column]["north"]
        if abs(south[0] - north[0]) > 0.01:
            problems.append(f"column {column} not aligned")
        corridor = north[1] - south[3]
        if corridor < CORRIDOR_MIN:
            problems.append(f"column {column} corridor {corridor:.1f} um")
        if column > 1 and south[0] <= columns[column - 1]["south"][2]:
            problems.append(f"column {column} not east of column {column - 1}")
    par = macros["PAR"]["box"]
    if not (columns[5]["north"][2] < par[0] and par[2] < columns[6]["north"][0] and abs(par[3] - core[3]) < 1.0):
        problems.append("PAR is not at the north end of channel C")
    corridor = columns[1]["north"][1] - columns[1]["south"][3]
    check.result(not problems, "columns", ", ".join(problems) or f"six columns, corridor {corridor:.2f} um, PAR north in channel C")
    channel_c = columns[6]["south"][0] - columns[5]["south"][2]
    east_strip = core[2] - columns[6]["south"][2]
    print(f"check_layout: figures: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"channel C {channel_c:.2f} um, east strip {east_strip:.2f} um")
    if arguments.channel_c is not None:
        check.result(abs(channel_c - arguments.channel_c) < 0.01, "channel C width",
                     f"{channel_c:.2f} um against {arguments.channel_c:.2f}")
    check_keepouts(check, design, cells, core, macros)
    return core, macros


def check_keepouts(check, design, cells, core, macros):
    """No standard cell within a macro's halo, and placement blockages over each halo"""
    halos = []
    uncovered = []
    for key, macro in macros.items():
        box = macro["box"]
        side = PIN_SIDE_OF_ORIENT[macro["orient"]]
        grow = {"west": HALO_OTHER, "east": HALO_OTHER, "south": HALO_OTHER, "north": HALO_OTHER}
        grow[side] = HALO_PIN_SIDE
        halo = [max(core[0], box[0] - grow["west"]), max(core[1], box[1] - grow["south"]),
                min(core[2], box[2] + grow["east"]), min(core[3], box[3] + grow["north"])]
        halos.append((key, halo))
        strips = [[halo[0], halo[1], box[0], halo[3]], [box[2], halo[1], halo[2], halo[3]],
                  [box[0], halo[1], box[2], box[1]], [box[0], box[3], box[2], halo[3]]]
        others = design["blockages"] + [m["box"] for m in macros.values()]
        for strip in strips:
            if strip[2] - strip[0] > 1e-6 and strip[3] - strip[1] > 1e-6 and not covered(strip, others):
                uncovered.append(f"{key} {side if strip is strips[0] else ''}".strip())
                break
    check.result(not uncovered, "halo blockages", ", ".join(uncovered) or f"{len(halos)} halos covered")
    intruders = []
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None or cell["class"] != "CORE" or component["x"] is None:
            continue
        box = box_of(component, cells)
        for key, halo in halos:
            if overlaps(box, halo):
                intruders.append(f"{name} in {key}")
                break
    check.result(not intruders, "keep-outs", ", ".join(intruders[:5]) or "no cell inside a halo")


def core_box(design, cells):
    rows = design["rows"]
    return [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + cells_row_height(cells, rows)]


def facing_space(key, macros, core):
    """Free space in front of a macro's pin edge, up to the next macro across from it or the core edge"""
    box = macros[key]["box"]
    side = PIN_SIDE_OF_ORIENT.get(macros[key]["orient"], "unknown")
    others = [m["box"] for other, m in macros.items() if other != key]
    if side in ("north", "south"):
        across = [o for o in others if o[0] < box[2] - 1e-6 and box[0] < o[2] - 1e-6]
    elif side in ("east", "west"):
        across = [o for o in others if o[1] < box[3] - 1e-6 and box[1] < o[3] - 1e-6]
    else:
        return side, None
    if side == "north":
        return side, min([o[1] for o in across if o[1] >= box[3] - 1e-6] + [core[3]]) - box[3]
    if side == "south":
        return side, box[1] - max([o[3] for o in across if o[3] <= box[1] + 1e-6] + [core[1]])
    if side == "east":
        return side, min([o[0] for o in across if o[0] >= box[2] - 1e-6] + [core[2]]) - box[2]
    return side, box[0] - max([o[2] for o in across if o[2] <= box[0] + 1e-6] + [core[0]])


def back_to_back(row):
    """Neighbouring pairs of a row, west to east, whose pin edges face away from each other"""
    return [(west, east) for (west, west_orient), (east, east_orient) in zip(row, row[1:])
            if PIN_SIDE_OF_ORIENT[west_orient] == "west" and PIN_SIDE_OF_ORIENT[east_orient] == "east"]


def check_column_floorplan(check, design, cells):
    """Floorplan of the column revision: line buffers in four columns at the south, ACC0-2 and REC at the north"""
    core = core_box(design, cells)
    wanted = {}
    for south, north, orient in COLUMN_LINE_BUFFERS:
        wanted[south] = wanted[north] = orient
    wanted.update(COLUMN_NORTH_TIER + [COLUMN_PAR])
    macros, strays = find_macros(design, cells)
    check.result(not strays and len(macros) == len(wanted), "macros",
                 f"{len(macros)} of {len(wanted)} found" + (f", unknown {strays}" if strays else ""))
    missing = [key for key in wanted if key not in macros]
    if missing:
        raise Failure(f"macros missing: {missing}")
    box = {key: macro["box"] for key, macro in macros.items()}

    # Orientation and status
    wrong = [f"{key} {macros[key]['orient']} (want {orient})" for key, orient in wanted.items()
             if macros[key]["orient"] != orient]
    check.result(not wrong, "macro orientation", ", ".join(wrong) or "all 13 face their channels")
    loose = [key for key in wanted if macros[key]["status"] not in ("FIXED", "FIRM", "COVER")]
    check.result(not loose, "macros fixed", ", ".join(loose) or "all fixed")

    # Macros inside the core
    outside = [key for key, found in box.items()
               if found[0] < core[0] - 1e-3 or found[1] < core[1] - 1e-3
               or found[2] > core[2] + 1e-3 or found[3] > core[3] + 1e-3]
    check.result(not outside, "macros inside the core", ", ".join(outside) or "no macro crosses the core edge")

    # Line-buffer columns
    problems = []
    south_row = [south for south, _, _ in COLUMN_LINE_BUFFERS]
    north_row = [north for _, north, _ in COLUMN_LINE_BUFFERS]
    for number, (south, north, _) in enumerate(COLUMN_LINE_BUFFERS, 1):
        if abs(box[south][0] - box[north][0]) > 0.01:
            problems.append(f"column {number} not aligned ({south} at x {box[south][0]:.2f}, {north} at {box[north][0]:.2f} um)")
        if box[north][1] < box[south][3] - 1e-6:
            problems.append(f"{north} not north of {south}")
    for name, row in (("south", south_row), ("north", north_row)):
        heights = [box[key][1] for key in row]
        if max(heights) - min(heights) > 0.01:
            problems.append(f"{name} row not aligned (" + ", ".join(f"{key} at y {box[key][1]:.2f}" for key in row) + ")")
    low = [key for key in south_row if abs(box[key][1] - core[1]) > 0.01]
    if low:
        problems.append(f"{', '.join(low)} not on the core's south edge {core[1]:.2f} um")
    for number, (west, east) in enumerate(zip(south_row, south_row[1:]), 1):
        if box[east][0] < box[west][2] - 1e-6:
            problems.append(f"column {number + 1} not east of column {number}")
    west_strip = box["LB0"][0] - core[0]
    channel_a = box["LB2"][0] - box["LB0"][2]
    channel_b = box["LB6"][0] - box["LB4"][2]
    east_strip = core[2] - box["LB6"][2]
    row_gap = box["LB1"][1] - box["LB0"][3]
    if abs(channel_a - channel_b) > 0.01:
        problems.append(f"channel A {channel_a:.2f} um, channel B {channel_b:.2f} um")
    if abs(east_strip - COLUMN_EAST_STRIP) > 0.01:
        problems.append(f"column 4 ends {east_strip:.2f} um from the core's east edge, not {COLUMN_EAST_STRIP:.2f}")
    check.result(not problems, "line-buffer tier", ", ".join(problems)
                 or f"four columns on the south edge, rows {row_gap:.2f} um apart, channels A and B {channel_a:.2f} um, "
                    f"column 4 {east_strip:.2f} um from the east edge")

    # North tier, west to east along the north edge, from the west core edge to the east
    problems = []
    tier = [key for key, _ in COLUMN_NORTH_TIER]
    high = [key for key in tier if abs(box[key][3] - core[3]) > 0.01]
    if high:
        problems.append(", ".join(f"{key} top at {box[key][3]:.2f} um" for key in high) + f", core edge {core[3]:.2f} um")
    for west, east in zip(tier, tier[1:]):
        if box[east][0] < box[west][2] - 1e-6:
            problems.append(f"{east} not east of {west}")
    if abs(box[tier[0]][0] - core[0]) > 0.01:
        problems.append(f"{tier[0]} at x {box[tier[0]][0]:.2f} um, not on the core's west edge {core[0]:.2f} um")
    if abs(box[tier[-1]][2] - core[2]) > 0.01:
        problems.append(f"{tier[-1]} ends at x {box[tier[-1]][2]:.2f} um, not on the core's east edge {core[2]:.2f} um")
    channel_c1 = box[tier[1]][0] - box[tier[0]][2]
    if abs(channel_c1 - COLUMN_CHANNEL_C1) > 0.01:
        problems.append(f"channel C1 {channel_c1:.2f} um, not {COLUMN_CHANNEL_C1:.2f}")
    labeler_west = box[tier[2]][2] + COLUMN_CHANNEL_C2
    labeler_area = box[tier[-1]][0] - labeler_west
    check.result(not problems, "north tier", ", ".join(problems)
                 or f"{', '.join(tier)} west to east on the north edge from core edge to core edge, "
                    f"channel C1 {channel_c1:.2f} um, labeler area {labeler_area:.2f} um past channel C2")

    # Line-buffer tier wholly south of the north tier
    lb_top = max(box[key][3] for key in south_row + north_row)
    tier_bottom = min(box[key][1] for key in tier)
    check.result(tier_bottom >= lb_top - 1e-6, "tiers",
                 f"band of {tier_bottom - lb_top:.2f} um between the line-buffer tier (top {lb_top:.2f} um) "
                 f"and the north tier (bottom {tier_bottom:.2f} um)")

    # Pin edge of each macro facing a channel
    faults = []
    spaces = []
    for key in wanted:
        side, space = facing_space(key, macros, core)
        if space is None or space < CHANNEL_MIN:
            faults.append(f"{key} pins {side} face {'nothing' if space is None else f'{space:.2f} um'}")
        else:
            spaces.append(space)
    check.result(not faults, "pin edges", ", ".join(faults)
                 or f"every pin edge faces {min(spaces):.2f} um or more (channel minimum {CHANNEL_MIN:.0f} um)")

    # Gaps back to back and between the rows, blocked for placement
    gaps = []
    for west, east in back_to_back([(south, orient) for south, _, orient in COLUMN_LINE_BUFFERS]):
        north_west, north_east = north_row[south_row.index(west)], north_row[south_row.index(east)]
        gaps.append((f"{west}/{east}", [box[west][2], min(box[west][1], box[east][1]), box[east][0],
                                        max(box[north_west][3], box[north_east][3])]))
    for south, north in zip(south_row, north_row):
        gaps.append((f"{south}/{north}", [max(box[south][0], box[north][0]), box[south][3],
                                          min(box[south][2], box[north][2]), box[north][1]]))
    for west, east in back_to_back(COLUMN_NORTH_TIER):
        gaps.append((f"{west}/{east}", [box[west][2], max(box[west][1], box[east][1]), box[east][0],
                                        min(box[west][3], box[east][3])]))
    covers = design["blockages"] + list(box.values())
    open_gaps = [f"{pair} ({gap[2] - gap[0]:.2f} x {gap[3] - gap[1]:.2f} um)" for pair, gap in gaps
                 if gap[2] - gap[0] > 1e-6 and gap[3] - gap[1] > 1e-6 and not covered(gap, covers)]
    widths = sorted({f"{min(gap[2] - gap[0], gap[3] - gap[1]):.2f}" for _, gap in gaps})
    check.result(not open_gaps, "macro gaps", ", ".join(open_gaps)
                 or f"{len(gaps)} gaps back to back and between rows blocked, {' and '.join(widths)} um wide")

    # Parent table centred in the labeler area, at the north tier's mid-height on the row grid
    par = box[COLUMN_PAR[0]]
    labeler_east = box[tier[-1]][0]
    row_height = cells_row_height(cells, design["rows"])
    problems = []
    if par[0] < box[tier[2]][2] - 1e-3 or par[2] > labeler_east + 1e-6:
        problems.append(f"x {par[0]:.2f} to {par[2]:.2f} um, outside {tier[2]} to {tier[-1]} "
                        f"({box[tier[2]][2]:.2f} to {labeler_east:.2f} um)")
    west_margin = par[0] - labeler_west
    east_margin = labeler_east - par[2]
    if abs(west_margin - east_margin) > 0.48 + 1e-3:
        problems.append(f"not centred ({west_margin:.2f} um west, {east_margin:.2f} um east)")
    if par[1] < tier_bottom - 1e-6 or par[3] > core[3] + 1e-6:
        problems.append(f"y {par[1]:.2f} to {par[3]:.2f} um, outside the north tier {tier_bottom:.2f} to {core[3]:.2f} um")
    rows_up = (par[1] - core[1]) / row_height
    if abs(rows_up - round(rows_up)) > 1e-3:
        problems.append(f"y {par[1]:.2f} um off the row grid")
    middle = (par[1] + par[3]) / 2
    tier_middle = (tier_bottom + core[3]) / 2
    if abs(middle - tier_middle) > row_height + 1e-3:
        problems.append(f"middle at y {middle:.2f} um, the north tier's at {tier_middle:.2f} um")
    check.result(not problems, "parent table", ", ".join(problems)
                 or f"PAR centred in the labeler area ({west_margin:.2f} and {east_margin:.2f} um), "
                    f"{middle - tier_middle:+.2f} um from the north tier's middle")
    print(f"check_layout: figures: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"west strip {west_strip:.2f} um, labeler area {labeler_area:.2f} um, band {tier_bottom - lb_top:.2f} um")
    check_keepouts(check, design, cells, core, macros)
    return core, macros


def cells_row_height(cells, rows):
    heights = [cell["height"] for cell in cells.values() if cell["class"] == "CORE" and cell["subclass"] == ""]
    return min(heights) if heights else 3.78


def check_utilization(check, design, cells, core, macros, arguments):
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in cells})
    if unknown:
        raise Failure(f"cells without a LEF: {unknown[:5]}")
    unplaced = [name for name, c in design["components"].items() if c["status"] == "UNPLACED"]
    check.result(not unplaced, "placed", f"{len(unplaced)} unplaced" + (f", e.g. {unplaced[:3]}" if unplaced else ""))
    # Spare cells count as cells; decap and filler cells do not
    cell_area = 0.0
    spare_area = 0.0
    spare_count = 0
    for name, component in design["components"].items():
        cell = cells[component["master"]]
        master = component["master"]
        if cell["class"] == "CORE" and not re.match(NOT_CELLS, master):
            area = cell["width"] * cell["height"]
            cell_area += area
            if name.startswith(SPARE_PREFIX):
                spare_area += area
                spare_count += 1
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * cell_area / (core_area - macro_area)
    print(f"check_layout: figures: cell area {cell_area:.0f} um2, macro area {macro_area:.0f} um2, "
          f"core area {core_area:.0f} um2")
    print(f"check_layout: figures: utilization {utilization:.2f}% with {spare_count} spare and tie cells "
          f"({spare_area:.0f} um2), {100.0 * (cell_area - spare_area) / (core_area - macro_area):.2f}% without")
    check.result(abs(utilization - arguments.utilization) <= arguments.tolerance, "utilization",
                 f"{utilization:.1f}% against {arguments.utilization:.1f}% +- {arguments.tolerance:.1f}")


def pin_side(pin, die):
    if abs(pin["x"] - die[0]) < 2.0:
        return "west"
    if abs(pin["x"] - die[2]) < 2.0:
        return "east"
    if abs(pin["y"] - die[1]) < 2.0:
        return "south"
    if abs(pin["y"] - die[3]) < 2.0:
        return "north"
    return "inside"


def wanted_side(name):
    base = name.split("[")[0]
    if base.startswith("pix_") or base in ("clk", "rst_n"):
        return "west"
    if base.startswith("rec_"):
        return "east"
    if base.startswith(("apb_", "scan_")) or base in ("pclk", "presetn"):
        return "south"
    return None


def bit_order(name):
    match = re.match(r"(.*?)(?:\\?\[(\d+)\\?\])?$", name)
    return (match.group(1), int(match.group(2) or -1))


def check_pin_tracks(check, signal, die):
    """Track grid of each pin"""
    off_grid = []
    for name, pin in signal.items():
        side = pin_side(pin, die)
        value, pitch = (pin["y"], 0.42) if side in ("west", "east") else (pin["x"], 0.48)
        if abs(value / pitch - round(value / pitch)) > 1e-3:
            off_grid.append(name)
    check.result(not off_grid, "pin tracks", ", ".join(off_grid[:5]) or "every port on a routing track")


def check_pins(check, design, arguments):
    die = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if not pin["supply"]}
    unplaced = [name for name, pin in signal.items() if pin["x"] is None]
    if unplaced:
        raise Failure(f"ports without a position: {unplaced[:5]}")
    wrong = []
    for name, pin in signal.items():
        side = pin_side(pin, die)
        want = wanted_side(normal(name))
        if want is None or side != want:
            wrong.append(f"{name} {side}")
        elif want == "south" and pin["x"] >= (die[0] + die[2]) / 2:
            wrong.append(f"{name} east of centre")
        if pin["layer"] not in SIGNAL_LAYERS:
            wrong.append(f"{name} on {pin['layer']}")
    check.result(not wrong, "pin sides", ", ".join(wrong[:8]) or f"{len(signal)} ports on their edges, none north")

    check_pin_tracks(check, signal, die)

    # Exact west and south positions, east order, against the base revision
    if arguments.reference_def:
        reference = read_def(arguments.reference_def)
        moved = []
        for name, pin in signal.items():
            side = pin_side(pin, die)
            base = reference["pins"].get(name)
            if base is None or base["x"] is None:
                moved.append(f"{name} not in reference")
            elif side in ("west", "south") and (abs(pin["x"] - base["x"]) > 1e-3 or abs(pin["y"] - base["y"]) > 1e-3 or pin["layer"] != base["layer"]):
                moved.append(f"{name} moved")
        check.result(not moved, "west and south positions", ", ".join(moved[:5]) or "equal to the reference")
        order = [name for name, _ in sorted(((n, p["y"]) for n, p in signal.items() if pin_side(p, die) == "east"), key=lambda item: item[1])]
        base_order = [name for name, _ in sorted(((n, p["y"]) for n, p in reference["pins"].items()
                                                  if p["x"] is not None and not p["supply"] and pin_side(p, reference["die"]) == "east"), key=lambda item: item[1])]
        check.result(order == base_order, "east order", f"{len(order)} ports" + ("" if order == base_order else ", order differs from the reference"))
        shifted = [name for name in order if name in reference["pins"] and (
            abs(signal[name]["y"] - reference["pins"][name]["y"]) > 1e-3 or signal[name]["layer"] != reference["pins"][name]["layer"])]
        check.result(not shifted, "east heights", ", ".join(shifted[:5]) or "every east port at the reference's y and layer")


def column_side(name):
    base = name.split("[")[0]
    if base.startswith("pix_") or base in ("clk", "rst_n"):
        return "south"
    if base.startswith("rec_"):
        return "north"
    if base.startswith(("apb_", "scan_")) or base in ("pclk", "presetn"):
        return "west"
    return None


def edge_position(pin, side):
    return pin["x"] if side in ("south", "north") else pin["y"]


def check_column_pins(check, design, arguments):
    """Pins of the column revision: each group on its edge, in the order of the base's edge it came from"""
    die = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if not pin["supply"]}
    unplaced = [name for name, pin in signal.items() if pin["x"] is None]
    if unplaced:
        raise Failure(f"ports without a position: {unplaced[:5]}")

    # Orders of the base's edges
    reference = read_def(arguments.reference_def)
    base_pins = {name: pin for name, pin in reference["pins"].items() if not pin["supply"]}
    base_edges = defaultdict(list)
    for name, pin in base_pins.items():
        if pin["x"] is None:
            raise Failure(f"{arguments.reference_def}: port {name} has no position")
        base_edges[pin_side(pin, reference["die"])].append(name)
    stray = {side: names for side, names in base_edges.items() if side not in COLUMN_EDGE_OF_BASE}
    if stray:
        raise Failure(f"{arguments.reference_def}: ports off the base's west, east and south edges: {stray}")
    wanted = {}
    for base_side, side in COLUMN_EDGE_OF_BASE.items():
        names = sorted(base_edges[base_side], key=lambda name: edge_position(base_pins[name], base_side))
        wanted[side] = [normal(name) for name in names]
    print(f"check_layout: pin orders from {arguments.reference_def}: " + ", ".join(
        f"{side} edge {len(wanted[side])} ports as the base's {base_side}" for base_side, side in COLUMN_EDGE_OF_BASE.items()))

    # Edges: each group on its own, west pins in the south half, nothing east
    edge_of = {name: side for side, names in wanted.items() for name in names}
    wrong = []
    for name, pin in signal.items():
        side = pin_side(pin, die)
        want = edge_of.get(normal(name))
        if want is None:
            wrong.append(f"{name} not in the reference")
        elif column_side(normal(name)) != want:
            wrong.append(f"{name} named for the {column_side(normal(name))} edge, the reference puts it {want}")
        elif side != want:
            wrong.append(f"{name} {side}")
        elif side == "west" and pin["y"] >= (die[1] + die[3]) / 2:
            wrong.append(f"{name} north of the middle")
    missing = sorted(set(edge_of) - {normal(name) for name in signal})
    wrong += [f"{name} missing" for name in missing]
    counts = {side: sum(1 for pin in signal.values() if pin_side(pin, die) == side) for side in ("south", "north", "west")}
    check.result(not wrong, "pin sides", ", ".join(wrong[:8])
                 or f"{counts['south']} south, {counts['north']} north, {counts['west']} west in its south half, none east")

    # Layers: vertical south and north, horizontal west
    wrong = [f"{name} on {pin['layer']}" for name, pin in signal.items()
             if pin["layer"] != COLUMN_LAYER.get(pin_side(pin, die))]
    check.result(not wrong, "pin layers", ", ".join(wrong[:8]) or "south and north on Metal2, west on Metal3")

    check_pin_tracks(check, signal, die)

    # Order along each edge, west to east or south to north
    for side in ("south", "north", "west"):
        on_edge = sorted((name for name, pin in signal.items() if pin_side(pin, die) == side),
                         key=lambda name: edge_position(signal[name], side))
        order = [normal(name) for name in on_edge]
        problems = []
        for first, second in zip(on_edge, on_edge[1:]):
            if abs(edge_position(signal[first], side) - edge_position(signal[second], side)) < 1e-3:
                problems.append(f"{first} and {second} at one position")
        if order != wanted[side]:
            index = next((i for i, (a, b) in enumerate(zip(order, wanted[side])) if a != b), min(len(order), len(wanted[side])))
            found = order[index] if index < len(order) else "nothing"
            due = wanted[side][index] if index < len(wanted[side]) else "nothing"
            problems.append(f"position {index}: {found} where the base's order has {due}")
        direction = "west to east" if side in ("south", "north") else "south to north"
        check.result(not problems, f"{side} order", ", ".join(problems[:4])
                     or f"{len(order)} ports {direction} in the reference's order")


def drivers_and_loads(design, cells):
    """Map each net to its driver and its loads, and each instance pin to its net"""
    pin_net = {}
    driver = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                port = design["pins"].get(pin, {})
                if port.get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = design["components"][instance]["master"]
            direction = cells[master]["pins"].get(pin, "INOUT")
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    return pin_net, driver, loads


def pass_through(design, cells, instance):
    """Input pin of a buffer, inverter or clock gate, else None"""
    master = design["components"][instance]["master"]
    pins = cells[master]["pins"]
    if re.search(r"lgcp", master):
        return "CLK"
    inputs = [p for p, d in pins.items() if d == "INPUT"]
    outputs = [p for p, d in pins.items() if d == "OUTPUT"]
    if len(inputs) == 1 and len(outputs) == 1 and re.search(r"buf|inv|dlygate", master):
        return inputs[0]
    return None


def trace_back(net, design, cells, pin_net, driver):
    for _ in range(64):
        source = driver.get(net)
        if source is None:
            return None
        instance, pin = source
        if instance == "PIN":
            return pin
        through = pass_through(design, cells, instance)
        if through is None or (instance, through) not in pin_net:
            return None
        net = pin_net[(instance, through)]
    return None


def reachable(net, design, cells, pin_net, loads, wanted, driver=None):
    """Loads of the given pin name on a net and behind its buffers"""
    found = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for instance, pin in loads.get(current, []):
            if instance == "PIN" or pin == wanted:
                if (instance == "PIN") == (wanted == "PIN"):
                    found.append((instance, pin))
                continue
            master = design["components"][instance]["master"]
            gate = wanted == "PIN" and driver is not None and re.match(r"sg13g2_and2_", master) and pin in ("A", "B") \
                and trace_back(pin_net.get((instance, "B" if pin == "A" else "A")), design, cells, pin_net, driver) == "scan_mode"
            if gate or pass_through(design, cells, instance) == pin and not re.search(r"lgcp", master):
                outputs = [p for p, d in cells[design["components"][instance]["master"]]["pins"].items() if d == "OUTPUT"]
                if (instance, outputs[0]) in pin_net:
                    pending.append(pin_net[(instance, outputs[0])])
    return found


def check_scan(check, design, cells):
    components = design["components"]
    pin_net, driver, loads = drivers_and_loads(design, cells)
    # Spare flops are tied off and stay out of the chains
    flops = {name for name, c in components.items() if re.match(r"sg13g2_sdf", c["master"]) and not name.startswith(SPARE_PREFIX)}
    spares = sum(1 for name, c in components.items() if re.match(r"sg13g2_sdf", c["master"]) and name.startswith(SPARE_PREFIX))
    if spares:
        print(f"check_layout: figures: {spares} spare scan flops left out of the scan checks")
    plain = [name for name, c in components.items() if re.match(r"sg13g2_df", c["master"])]
    check.result(not plain and flops, "scan flops", f"{len(flops)} scan flops, {len(plain)} flops without scan")
    clock = {flop: trace_back(pin_net.get((flop, "CLK")), design, cells, pin_net, driver) for flop in flops}
    enabled = [flop for flop in flops if trace_back(pin_net.get((flop, "SCE")), design, cells, pin_net, driver) != "scan_en"]
    check.result(not enabled, "scan enable", f"{len(enabled)} scan flops not on scan_en" if enabled else "every scan flop on scan_en")

    # Follow each chain from scan_in[n] to scan_out[n]
    chains = []
    seen = set()
    problems = []
    for index in range(CHAIN_COUNT):
        in_name = next((p for p in design["pins"] if normal(p) in (f"scan_in[{index}]",)), None)
        out_name = next((p for p in design["pins"] if normal(p) in (f"scan_out[{index}]",)), None)
        if in_name is None or out_name is None:
            problems.append(f"chain {index} has no ports")
            chains.append([])
            continue
        chain = []
        net = pin_net.get(("PIN", in_name))
        while net is not None:
            if ("PIN", out_name) in reachable(net, design, cells, pin_net, loads, "PIN", driver):
                break
            step = [instance for instance, pin in reachable(net, design, cells, pin_net, loads, "SCD") if instance in flops]
            if len(step) != 1 or step[0] in seen:
                problems.append(f"chain {index} breaks after {len(chain)} flops")
                break
            seen.add(step[0])
            chain.append(step[0])
            net = pin_net.get((step[0], "Q"))
        if net is None:
            problems.append(f"chain {index} does not reach {out_name}")
        chains.append(chain)
    check.result(not problems, "chains stitched", ", ".join(problems[:4]) or f"{CHAIN_COUNT} chains from scan_in to scan_out")
    outside = len(flops - seen)
    check.result(outside == 0, "chain coverage", f"{outside} scan flops in no chain")

    # Scan outputs held low outside test mode
    ungated = []
    for index in range(CHAIN_COUNT):
        out_name = next((p for p in design["pins"] if normal(p) == f"scan_out[{index}]"), None)
        source = driver.get(pin_net.get(("PIN", out_name)))

        # Step back over the port buffer
        while source is not None and source[0] != "PIN" and re.search(r"_buf_", components[source[0]]["master"]):
            source = driver.get(pin_net.get((source[0], pass_through(design, cells, source[0]))))
        if source is None or source[0] == "PIN" or not re.match(r"sg13g2_and2_", components[source[0]]["master"]) \
                or "scan_mode" not in [trace_back(pin_net.get((source[0], pin)), design, cells, pin_net, driver) for pin in ("A", "B")]:
            ungated.append(f"scan_out[{index}]")
    check.result(not ungated, "scan_out gating", ", ".join(ungated) or "every scan_out is gated by scan_mode")

    # Clock of each chain and balance of the core chains
    mixed = []
    for index, chain in enumerate(chains):
        want = "pclk" if index == CORE_CHAINS else "clk"
        others = [flop for flop in chain if clock[flop] != want]
        if others:
            mixed.append(f"chain {index}: {len(others)} flops not on {want}")
    check.result(not mixed, "chain clocks", ", ".join(mixed) or "chains 0-6 on clk, chain 7 on pclk")
    lengths = [len(chain) for chain in chains[:CORE_CHAINS]]
    spread = (max(lengths) - min(lengths)) / max(max(lengths), 1)
    check.result(spread <= CHAIN_BALANCE and min(lengths) > 0, "chain balance",
                 f"lengths {lengths} + {len(chains[CORE_CHAINS])} on pclk, spread {100 * spread:.1f}%")

    # No chain ends on a synchronizer's first stage
    risky = []
    for index, chain in enumerate(chains):
        if not chain:
            continue
        last = chain[-1]
        source = driver.get(pin_net.get((last, "D")))
        if source is None or source[0] == "PIN" or re.match(r"sg13g2_tie", components[source[0]]["master"]) \
                or (source[0] in clock and clock[source[0]] != clock[last]):
            risky.append(f"chain {index} ends on {last}")
    check.result(not risky, "chain ends", ", ".join(risky) or "no chain ends on a synchronizer's first stage")


def check_layers(check, design, arguments):
    settings = dict(item.split("=", 1) for item in arguments.setting)
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if key not in settings:
            raise Failure(f"setting {key} not given")
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    ok = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
    check.result(ok and high == "Metal5", "routing layers", f"flow routes {low} to {high}")
    used = [layer for layer in design["net_layers"] if layer not in SIGNAL_LAYERS and not layer.startswith(SIGNAL_VIAS)]
    check.result(not used, "signal wiring", ", ".join(used) or "signal wires only on Metal1-Metal5")
    supply_layers = {wire[0] for wires in design["supply"].values() for wire in wires}
    extra = sorted(layer for layer in supply_layers if layer not in SUPPLY_LAYERS)
    check.result(not extra, "supply wiring", ", ".join(extra) or f"supply on {', '.join(sorted(supply_layers))}")
    straps = {net: sum(1 for wire in wires if wire[0] == "TopMetal1") for net, wires in design["supply"].items()}
    check.result(straps.get("VDD", 0) > 0 and straps.get("VSS", 0) > 0, "supply pins",
                 f"TopMetal1 straps: VDD {straps.get('VDD', 0)}, VSS {straps.get('VSS', 0)}")


def top_straps(design, net):
    straps = []
    for layer, width, points, scale in design["supply"].get(net, []):
        if layer != "TopMetal1" or len(points) < 2:
            continue
        x1, y1 = points[0]
        x2, y2 = points[1]
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = (int(v) / scale for v in (x1, y1, x2, y2))
        if abs(x1 - x2) < 1e-6 and abs(y2 - y1) > 100.0:
            straps.append((x1, min(y1, y2), max(y1, y2)))
    return sorted(set(straps))


def write_sources(design, path, pitch, offsets):
    lines = ["[power]"]
    for net, offset in offsets.items():
        points = []
        for x, low, high in top_straps(design, net):
            y = offset
            while y < high:
                if y > low:
                    points.append(f'["TopMetal1", {x:.2f}, {y:.2f}]')
                y += pitch
        if not points:
            raise Failure(f"no TopMetal1 strap of {net} crosses the chip's TopMetal2 straps")
        lines.append(f"sources.{net} = [\n  " + ",\n  ".join(points) + "\n]")
        print(f"check_layout: {len(points)} feed points on {net}")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def missed_failures(output, expected):
    """Expected failures not in the output; a line 'label: text' also needs text in that check's detail"""
    failed = defaultdict(list)
    for label, detail in re.findall(r"^check_layout: FAIL ([^:(]+): (.*)$", output, re.M):
        failed[label].append(detail)
    missed = []
    for line in expected:
        label, _, wanted = (part.strip() for part in line.partition(":"))
        if label not in failed or not any(wanted in detail for detail in failed[label]):
            missed.append(line)
    return missed


def self_test():
    """Run the check on the bad case and require each expected failure"""
    case = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "layout_bad")
    expected_path = os.path.join(case, "expected_failures.txt")
    if not os.path.isfile(expected_path):
        print(f"check_layout: FAIL self-test: missing {expected_path}")
        return 1
    expected = [line.strip() for line in open(expected_path) if line.strip()]
    command = [sys.executable, os.path.abspath(__file__), "--def", os.path.join(case, "placed.def"),
               "--setting", "MIN_ROUTING_LAYER=Metal2", "--setting", "MAX_ROUTING_LAYER=Metal5"]
    print(f"check_layout: self-test on {case}")
    run = subprocess.run(command, capture_output=True, text=True)
    print(run.stdout, end="")
    missed = missed_failures(run.stdout, expected)
    if run.returncode != 1 or missed:
        print(f"check_layout: FAIL self-test: exit {run.returncode}, expected failures not seen: {missed}")
        return 1
    print(f"check_layout: PASS self-test: the bad case failed on {', '.join(expected)}")

    # A reference whose south pin scan_en lies one track east: the pin comparison must fail,
    # and an unchanged reference must pass it
    with open(os.path.join(case, "placed.def")) as source:
        text = source.read()
    moved, count = re.subn(r"(- scan_en .*?\+ FIXED \( )60000( 0 \))", r"\g<1>61920\2", text, count=1, flags=re.S)
    if count != 1:
        print("check_layout: FAIL self-test: scan_en not found in the bad case's DEF")
        return 1
    with tempfile.TemporaryDirectory() as folder:
        verdicts = {}
        for label, reference_text in (("moved", moved), ("same", text)):
            reference = os.path.join(folder, f"reference_{label}.def")
            with open(reference, "w") as output:
                output.write(reference_text)
            run = subprocess.run(command + ["--reference-def", reference], capture_output=True, text=True)
            found = re.findall(r"^check_layout: (PASS|FAIL) west and south positions: (.*)$", run.stdout, re.M)
            verdicts[label] = found[0] if found else ("none", "")
    if verdicts["moved"][0] != "FAIL" or "scan_en moved" not in verdicts["moved"][1] or verdicts["same"][0] != "PASS":
        print(f"check_layout: FAIL self-test: reference pin check gave {verdicts}")
        return 1
    print(f"check_layout: PASS self-test: a south pin moved in the reference failed ({verdicts['moved'][1]}), "
          "an unchanged reference passed")
    return self_test_column()


def swap_pins(text, first, second):
    """DEF text with the positions of two ports exchanged"""
    spans = []
    for name in (first, second):
        match = re.search(rf"^- {re.escape(name)} .*?\+ FIXED \( (-?\d+ -?\d+) \)", text, re.S | re.M)
        if not match:
            raise Failure(f"port {name} not found")
        spans.append((match.start(1), match.end(1), match.group(1)))
    (start_a, end_a, place_a), (start_b, end_b, place_b) = sorted(spans)
    return text[:start_a] + place_b + text[end_a:start_b] + place_a + text[end_b:]


def self_test_column():
    """Run the column check on its bad case, then on copies with the pins in order and without a reference"""
    case = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "layout_bad_column")
    paths = {name: os.path.join(case, name) for name in ("placed.def", "reference.def", "expected_failures.txt")}
    absent = [path for path in paths.values() if not os.path.isfile(path)]
    if absent:
        print(f"check_layout: FAIL self-test: missing {', '.join(absent)}")
        return 1
    expected = [line.strip() for line in open(paths["expected_failures.txt"]) if line.strip()]
    command = [sys.executable, os.path.abspath(__file__), "--revision", "column",
               "--setting", "MIN_ROUTING_LAYER=Metal2", "--setting", "MAX_ROUTING_LAYER=Metal5"]
    print(f"check_layout: self-test on {case}")
    run = subprocess.run(command + ["--def", paths["placed.def"], "--reference-def", paths["reference.def"]],
                         capture_output=True, text=True)
    print(run.stdout, end="")
    missed = missed_failures(run.stdout, expected)
    if run.returncode != 1 or missed:
        print(f"check_layout: FAIL self-test: exit {run.returncode}, expected failures not seen: {missed}")
        return 1
    print(f"check_layout: PASS self-test: the bad column case failed on {len(expected)} expected failures")

    # Put the three swapped pairs back in order: every order check must pass
    text = open(paths["placed.def"]).read()
    try:
        for first, second in (("clk", "pix_tvalid"), ("rec_tready", "rec_tdata[0]"), ("presetn", "pclk")):
            text = swap_pins(text, first, second)
    except Failure as error:
        print(f"check_layout: FAIL self-test: {error} in the bad column case")
        return 1
    with tempfile.TemporaryDirectory() as folder:
        ordered = os.path.join(folder, "placed_in_order.def")
        with open(ordered, "w") as output:
            output.write(text)
        run = subprocess.run(command + ["--def", ordered, "--reference-def", paths["reference.def"]],
                             capture_output=True, text=True)
        verdicts = re.findall(r"^check_layout: (PASS|FAIL) (\w+ order):", run.stdout, re.M)
        if sorted(verdicts) != [("PASS", "north order"), ("PASS", "south order"), ("PASS", "west order")]:
            print(f"check_layout: FAIL self-test: the copy with its pins in order gave {verdicts}")
            return 1

        # Without the base's DEF the orders are unknown, so the check must not pass
        run = subprocess.run(command + ["--def", ordered], capture_output=True, text=True)
        if run.returncode != 1 or "could not check" not in run.stdout:
            print(f"check_layout: FAIL self-test: the column check without a reference gave exit {run.returncode}: "
                  f"{run.stdout.strip()[-200:]}")
            return 1
    print("check_layout: PASS self-test: a copy with its pins in order passed the three order checks, "
          "and the column check without a reference could not check")
    return 0


def main():
    if sys.argv[1:] == ["--self-test"]:
        return self_test()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true",
                        help="run on tests/cases/layout_bad and layout_bad_column and require them to fail")
    parser.add_argument("--def", dest="def_file", required=True, help="placed (or later) DEF of the block")
    parser.add_argument("--revision", choices=("base", "narrow", "column"), default="base",
                        help="floorplan and pin rule: six macro columns (base, narrow) or the column's two tiers")
    parser.add_argument("--lef", action="append", default=[], help="LEF files (default: the kit's cells and SRAMs)")
    parser.add_argument("--utilization", type=float, default=52.0, help="target in percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="allowed distance from the target, in points")
    parser.add_argument("--channel-c", type=float, help="expected channel C width in um")
    parser.add_argument("--reference-def", help="DEF of the base revision, for pin positions and order")
    parser.add_argument("--setting", action="append", default=[], help="flow setting NAME=VALUE")
    parser.add_argument("--power-sources", help="write the TopMetal2 crossing points to this TOML file")
    parser.add_argument("--chip-pitch", type=float, default=151.2, help="pitch of each net's chip TopMetal2 straps")
    arguments = parser.parse_args()
    if arguments.revision == "column" and arguments.channel_c is not None:
        parser.error("the column revision has no channel C")

    lefs = arguments.lef
    if not lefs:
        platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2"))
        sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
        lefs = [os.path.join(platform, "lef/sg13g2_stdcell.lef")] + glob.glob(os.path.join(sram, "RM_IHPSG13_1P_256x*_c2_bm_bist.lef"))
    check = Checker()
    try:
        if arguments.revision == "column" and not arguments.reference_def:
            raise Failure("the column's pin orders come from the base's DEF: give --reference-def")
        for path in lefs + [arguments.def_file] + ([arguments.reference_def] if arguments.reference_def else []):
            if not os.path.isfile(path):
                raise Failure(f"missing input {path}")
        print(f"check_layout: reading {arguments.def_file}")
        cells = read_lef(lefs)
        design = read_def(arguments.def_file)
        print(f"check_layout: {len(design['components'])} components, {len(design['pins'])} ports, {len(design['nets'])} nets")
        if arguments.revision == "column":
            core, macros = check_column_floorplan(check, design, cells)
        else:
            core, macros = check_floorplan(check, design, cells, arguments)
        check_utilization(check, design, cells, core, macros, arguments)
        if arguments.revision == "column":
            check_column_pins(check, design, arguments)
        else:
            check_pins(check, design, arguments)
        check_scan(check, design, cells)
        check_layers(check, design, arguments)
        if arguments.power_sources:
            write_sources(design, arguments.power_sources, arguments.chip_pitch,
                          {"VDD": arguments.chip_pitch / 2, "VSS": arguments.chip_pitch})
    except (Failure, KeyError, ValueError, IndexError, AttributeError) as error:
        print(f"check_layout: FAIL could not check: {type(error).__name__}: {error}")
        return 1
    print(f"check_layout: {'FAIL' if check.failures else 'PASS'} ({check.failures} failed)")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
