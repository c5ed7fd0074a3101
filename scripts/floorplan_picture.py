#!/usr/bin/env python3
"""Floorplan picture of a segmenter layout"""

import argparse
import os
import re
import sys
from collections import defaultdict

import numpy as np

KIT_LEFS = [
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
    "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef",
]

# Plan names of the macros
MACROS = {f"u_site{index}.u_sram.u_macro": f"LB{index}" for index in range(8)}
MACROS.update({f"u_accum.u_acc{index}.u_macro": f"ACC{index}" for index in range(3)})
MACROS["u_labeler.u_rec.u_macro"] = "REC"
MACROS["u_labeler.u_par.u_macro"] = "PAR"

# Units by the first level of the instance name: key, legend text, colour, pattern
UNITS = [
    ("input", "pixel input", "#1f77b4", r"u_input"),
    ("lags", "horizontal lags", "#17becf", r"u_hlags"),
    ("sites", "line-buffer sites", "#ff7f0e", r"u_site\d+"),
    ("texture", "texture unit", "#bcbd22", r"u_texture"),
    ("accum", "accumulator", "#2ca02c", r"u_accum"),
    ("classifier", "classifier", "#9467bd", r"u_classifier"),
    ("labeler", "region labeler", "#d62728", r"u_labeler"),
    ("records", "record output", "#e377c2", r"u_records"),
    ("apb", "APB registers", "#8c564b", r"u_apb"),
    ("settings", "core settings", "#7b4173", r"u_settings"),
    ("clock", "clock tree", "#393b79", r"clkbuf_.*|sram_clock_\d+"),
    ("buffers", "buffers and repair", "#969696",
     r"(load_slew|rebuffer|fanout|hold|remap|max_cap|split|wire|input|output)\d+|scan_port_buffer_\d+"),
    ("other", "resets, scan, other", "#c7b98f", r".*"),
]
UNIT_KEYS = [unit[0] for unit in UNITS]
LOGIC_UNITS = UNIT_KEYS.index("clock")
UNNAMED = re.compile(r"_\d+_(_\d+)?")

# Pins and nets left out when unnamed cells are given a unit
SKIPPED_PINS = {"CLK", "GCLK", "SCD", "SCE", "RESET_B", "SET_B"}
NET_FANOUT_LIMIT = 40

DENSITY_LEVELS = [0.25, 0.50, 0.75]
DENSITY_OPACITY = [0.30, 0.50, 0.70, 0.90]

# Cells that a functional ECO adds, fill and decoupling cells aside
ECO_LOGIC = re.compile(r"sg13g2_(?!fill|decap)\w+")
ECO_COLOUR = "#d7191c"

# Spare cell clusters and the spares that a metal patch uses
SPARE = re.compile(r"spare_(west|chan_a|chan_b|chan_c|east|corridor)_(\d+)_\w+")
CLUSTER_COLOUR = "#7f7f7f"
USED_COLOUR = "#ffd400"


class Failure(Exception):
    pass


def normal(name):
    return name.replace("\\", "").replace("/", ".")


def progress(text):
    print(f"floorplan_picture: {text}", flush=True)


def read_lef(paths):
    cells = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"LEF not found: {path}")
        macro = None
        pin = None
        in_port = False
        in_obstruction = False
        site = None
        with open(path) as stream:
            for line in stream:
                tokens = line.split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                word = tokens[0]

                # Track the block being read
                if macro is None:
                    if word == "MACRO" and len(tokens) == 2:
                        macro = {"name": tokens[1], "size": None, "origin": (0.0, 0.0),
                                 "class": "", "pins": []}
                    elif word == "SITE" and len(tokens) == 2:
                        site = tokens[1]
                    elif site and word == "SIZE":
                        sites[site] = (float(tokens[1]), float(tokens[3]))
                    elif site and word == "END":
                        site = None
                    continue
                if word == "END" and len(tokens) > 1 and tokens[1] == macro["name"]:
                    if macro["size"] is None:
                        raise Failure(f"{path}: macro {macro['name']} has no SIZE")
                    cells[macro["name"]] = macro
                    macro = None
                    continue

                # Read pins and their shapes
                if pin is not None:
                    if word == "PORT":
                        in_port = True
                    elif word == "END" and len(tokens) == 1:
                        in_port = False
                    elif word == "END" and tokens[1] == pin["name"]:
                        macro["pins"].append(pin)
                        pin = None
                    elif word == "USE":
                        pin["use"] = tokens[1]
                    elif word == "DIRECTION":
                        pin["direction"] = tokens[1]
                    elif word == "RECT" and in_port:
                        numbers = [float(token) for token in tokens[1:] if token != ";"][-4:]
                        pin["rects"].append(numbers)
                    continue
                if in_obstruction:
                    if word == "END":
                        in_obstruction = False
                    continue
                if word == "PIN":
                    pin = {"name": tokens[1], "use": "SIGNAL", "direction": "INPUT", "rects": []}
                elif word == "OBS":
                    in_obstruction = True
                elif word == "SIZE":
                    macro["size"] = (float(tokens[1]), float(tokens[3]))
                elif word == "ORIGIN":
                    macro["origin"] = (float(tokens[1]), float(tokens[2]))
                elif word == "CLASS":
                    macro["class"] = " ".join(token for token in tokens[1:] if token != ";")
        if macro is not None:
            raise Failure(f"{path}: macro {macro['name']} not closed")
    return cells, sites


def def_statements(stream):
    """Lines of a DEF section joined into statements up to each ';'"""
    statement = ""
    for line in stream:
        text = line.strip()
        if not statement and text.startswith("END "):
            yield text
            return
        statement += " " + text
        if statement.endswith(";"):
            yield statement
            statement = ""


def read_def(path):
    if not os.path.isfile(path):
        raise Failure(f"DEF not found: {path}")
    layout = {"units": None, "die": None, "rows": [], "components": [], "nets": []}
    declared = {}
    component_pattern = re.compile(
        r"^-\s+(\S+)\s+(\S+)(.*?)\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    connection_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as stream:
        for line in stream:
            tokens = line.split()
            if not tokens:
                continue
            word = tokens[0]
            if word == "UNITS":
                layout["units"] = float(tokens[3])
            elif word == "DIEAREA":
                numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
                xs, ys = numbers[0::2], numbers[1::2]
                layout["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif word == "ROW":
                layout["rows"].append(tokens)
            elif word == "COMPONENTS":
                declared["COMPONENTS"] = int(tokens[1])
                for statement in def_statements(stream):
                    statement = statement.strip()
                    if statement.startswith("END COMPONENTS"):
                        break
                    match = component_pattern.match(statement)
                    if match:
                        name, master, _, _, x, y, orient = match.groups()
                        layout["components"].append((name, master, int(x), int(y), orient))
                    elif re.match(r"^-\s+\S+\s+\S+", statement) and "UNPLACED" in statement:
                        name, master = statement.split()[1:3]
                        layout["components"].append((name, master, None, None, None))
                    else:
                        raise Failure(f"{path}: component not understood: {statement[:120]}")
            elif word == "NETS":
                declared["NETS"] = int(tokens[1])
                header = None
                for line in stream:
                    text = line.strip()
                    if text.startswith("END NETS"):
                        break
                    if text.startswith("- "):
                        header = text
                    elif header is not None and not text.startswith(("+", "NEW")):
                        header += " " + text
                    else:
                        if header is not None:
                            layout["nets"].append(net_connections(header, connection_pattern))
                        header = None
                        continue
                    if re.search(r"(\s\+\s|;\s*$)", header):
                        layout["nets"].append(net_connections(header, connection_pattern))
                        header = None
    if layout["units"] is None or layout["die"] is None:
        raise Failure(f"{path}: no UNITS or DIEAREA, not a DEF that can be read")
    if "COMPONENTS" not in declared:
        raise Failure(f"{path}: no COMPONENTS section")
    if declared["COMPONENTS"] != len(layout["components"]):
        raise Failure(f"{path}: {len(layout['components'])} components read, "
                      f"{declared['COMPONENTS']} declared")
    if "NETS" in declared and declared["NETS"] != len(layout["nets"]):
        raise Failure(f"{path}: {len(layout['nets'])} nets read, {declared['NETS']} declared")
    return layout


def net_connections(header, pattern):
    head = re.split(r"\s\+\s|;\s*$", header)[0]
    return [(instance, pin) for instance, pin in pattern.findall(head) if instance not in ("PIN", "*")]


def read_patch(path):
    """Spares used by a metal patch, by cell name"""
    if not os.path.isfile(path):
        raise Failure(f"patch not found: {path}")
    used = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] == "spare" and len(fields) >= 5:
            match = SPARE.fullmatch(fields[1])
            if not match or fields[2] != f"{match.group(1)}_{match.group(2)}" or fields[3] != match.group(1):
                raise Failure(f"{path}:{number}: {fields[1]} is not a spare of cluster {fields[2]}")
            used[fields[1]] = fields[2]
        elif not ((fields[0] == "net" and len(fields) >= 2) or
                  (fields[0] == "connect" and len(fields) == 6 and fields[4] == "was")):
            raise Failure(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
    if not used:
        raise Failure(f"{path}: no spare line")
    return used


def orient_point(x, y, orient):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def place_macro(cell, x, y, orient):
    """Placed outline and pin edge of a macro in microns"""
    width, height = cell["size"]
    origin_x, origin_y = cell["origin"]
    corners = [orient_point(cx, cy, orient) for cx in (0, width) for cy in (0, height)]
    shift_x = x - min(point[0] for point in corners)
    shift_y = y - min(point[1] for point in corners)
    outline = (x, y, x + max(p[0] for p in corners) - min(p[0] for p in corners),
               y + max(p[1] for p in corners) - min(p[1] for p in corners))

    # Vote for the edge nearest each signal pin
    votes = defaultdict(int)
    for pin in cell["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            px, py = orient_point((x0 + x1) / 2 + origin_x, (y0 + y1) / 2 + origin_y, orient)
            px, py = px + shift_x, py + shift_y
            distances = {"west": px - outline[0], "east": outline[2] - px,
                         "south": py - outline[1], "north": outline[3] - py}
            votes[min(distances, key=distances.get)] += 1
    if not votes:
        raise Failure(f"macro {cell['name']} has no signal pin shapes in its LEF")
    edge = max(votes, key=votes.get)
    return outline, edge, votes[edge] / sum(votes.values())


def core_area(rows, sites, scale):
    boxes = []
    for tokens in rows:
        site, x, y = tokens[2], int(tokens[3]), int(tokens[4])
        if site not in sites:
            raise Failure(f"site {site} of row {tokens[1]} is in no LEF")
        count_x = int(tokens[7]) if len(tokens) > 7 and tokens[6] == "DO" else 1
        count_y = int(tokens[9]) if len(tokens) > 9 and tokens[8] == "BY" else 1
        site_width, site_height = sites[site]
        boxes.append((x / scale, y / scale,
                      x / scale + count_x * site_width, y / scale + count_y * site_height))
    if not boxes:
        raise Failure("the DEF has no rows")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def unit_of_name(name, patterns):
    top = name.split(".")[0]
    if UNNAMED.fullmatch(top):
        return None
    for index, pattern in enumerate(patterns):
        if pattern.fullmatch(top):
            return index
    return len(UNITS) - 1


def spread(reached, frontier, neighbours):
    """Give unreached cells the unit that most of their reached neighbours have, pass by pass"""
    passes = 0
    while frontier:
        votes = defaultdict(lambda: defaultdict(int))
        for cell in frontier:
            for neighbour in neighbours(cell):
                if reached[neighbour] is None:
                    votes[neighbour][reached[cell]] += 1
        frontier = []
        for cell, count in votes.items():
            reached[cell] = max(sorted(count), key=count.get)
            frontier.append(cell)
        passes += 1
    return passes


def attribute_unnamed(names, masters, units, nets, cells):
    """Units of unnamed cells from the netlist"""
    index_of = {name: index for index, name in enumerate(names)}
    outputs = {name: {pin["name"] for pin in cell["pins"] if pin["direction"] == "OUTPUT"}
               for name, cell in cells.items()}
    drivers_of = defaultdict(list)
    members = []
    nets_of = defaultdict(list)
    for connections in nets:
        drivers = []
        loads = []
        for instance, pin in connections:
            cell = index_of.get(normal(instance))
            if cell is None or pin in SKIPPED_PINS:
                continue
            if pin in outputs[masters[cell]]:
                drivers.append(cell)
            else:
                loads.append(cell)
        for load in loads:
            drivers_of[load].extend(drivers)
        group = sorted(set(drivers + loads))
        if 2 <= len(group) <= NET_FANOUT_LIMIT:
            for cell in group:
                nets_of[cell].append(len(members))
            members.append(group)

    # Cells of a unit's logic cones take the unit of the registers and macros that they feed
    reached = [unit if unit is not None and unit < LOGIC_UNITS else None for unit in units]
    seeds = [cell for cell, unit in enumerate(reached) if unit is not None]
    backward = spread(reached, seeds, lambda cell: drivers_of[cell])

    # Cells that feed no named cell take the unit of their nearest neighbours
    seeds = [cell for cell, unit in enumerate(reached) if unit is not None]
    nearest = spread(reached, seeds,
                     lambda cell: (other for net in nets_of[cell] for other in members[net]))
    attributed = [reached[cell] if unit is None else unit for cell, unit in enumerate(units)]
    return attributed, backward, nearest


def svg_text(x, y, text, size, weight="normal", anchor="middle", halo=False, colour="#111",
             style="normal"):
    attributes = (f'x="{x:.1f}" y="{y:.1f}" font-size="{size}" font-weight="{weight}" '
                  f'font-style="{style}" text-anchor="{anchor}"')
    text = text.replace("&", "&amp;").replace("<", "&lt;").replace(">", "&gt;")
    lines = []
    if halo:
        lines.append(f'<text {attributes} fill="none" stroke="#fff" stroke-width="3" '
                     f'stroke-linejoin="round" stroke-opacity="0.85">{text}</text>')
    lines.append(f'<text {attributes} fill="{colour}">{text}</text>')
    return "\n".join(lines)


def grouped(number):
    return f"{number:,.2f}"


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a placed or routed DEF as SVG")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append",
                        help="LEF file, repeatable (default: the kit's tech, cell and SRAM LEFs)")
    parser.add_argument("--out", required=True, help="SVG file to write")
    parser.add_argument("--title", help="title line (default: the DEF's design name)")
    parser.add_argument("--bin", type=float, default=16.0, help="density bin in um (default 16)")
    parser.add_argument("--width", type=int, default=640, help="width of the die drawing in px")
    parser.add_argument("--patch", help="metal patch (eco/*.patch): mark the spare clusters and the spares it uses")
    parser.add_argument("--eco-start", help="the DEF that a functional ECO started from: mark the cells it added")
    args = parser.parse_args()

    try:
        write_picture(args)
    except Failure as failure:
        print(f"floorplan_picture: FAIL: {failure}", file=sys.stderr)
        return 1
    return 0


def write_picture(args):
    lef_paths = args.lef
    if not lef_paths:
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            raise Failure("PDK_ROOT is not set and no --lef was given")
        lef_paths = [os.path.join(pdk_root, path) for path in KIT_LEFS]

    # Read the views and the layout
    cells, sites = read_lef(lef_paths)
    progress(f"{len(cells)} cells and {len(sites)} sites from {len(lef_paths)} LEF files")
    layout = read_def(args.def_path)
    scale = layout["units"]
    progress(f"{len(layout['components'])} components and {len(layout['nets'])} nets "
             f"from {args.def_path}")
    missing = sorted({master for _, master, *_ in layout["components"] if master not in cells})
    if missing:
        raise Failure(f"cells in no LEF: {' '.join(missing[:10])}")
    die = tuple(value / scale for value in layout["die"])
    core = core_area(layout["rows"], sites, scale)

    # Find the macros
    macros = {}
    for name, master, x, y, orient in layout["components"]:
        plan_name = MACROS.get(normal(name))
        if plan_name is None:
            continue
        if x is None:
            raise Failure(f"macro {plan_name} ({name}) is not placed")
        outline, edge, share = place_macro(cells[master], x / scale, y / scale, orient)
        macros[plan_name] = {"outline": outline, "edge": edge, "orient": orient}
        progress(f"{plan_name:5s} {orient:2s} at ({x / scale:.2f}, {y / scale:.2f}), "
                 f"pins {edge} ({share:.0%} of pin shapes)")
    absent = [plan for plan in MACROS.values() if plan not in macros]
    if absent:
        raise Failure(f"macros not found in the DEF: {', '.join(absent)}")
    blocks = [normal(name) for name, master, *_ in layout["components"]
              if cells[master]["class"].startswith(("BLOCK", "RING", "PAD"))
              and MACROS.get(normal(name)) is None]
    if blocks:
        raise Failure(f"macros with no plan name: {', '.join(blocks[:5])}")

    # Classify the standard cells by unit
    patterns = [re.compile(unit[3]) for unit in UNITS]
    logic = []
    for name, master, x, y, orient in layout["components"]:
        kind = cells[master]["class"]
        if kind.startswith("BLOCK") or "SPACER" in kind or "WELLTAP" in kind or "ENDCAP" in kind:
            continue
        if x is None:
            raise Failure(f"cell {name} is not placed")
        logic.append((normal(name), master, x / scale, y / scale))
    names = [cell[0] for cell in logic]
    units = [unit_of_name(name, patterns) for name in names]
    unnamed = sum(unit is None for unit in units)
    if layout["nets"]:
        masters = [cell[1] for cell in logic]
        units, backward, nearest = attribute_unnamed(names, masters, units, layout["nets"], cells)
        progress(f"{unnamed} unnamed cells given a unit through the netlist "
                 f"({backward} passes through fan-in cones, {nearest} through neighbours)")
    other = len(UNITS) - 1
    left = sum(unit is None for unit in units)
    if left:
        progress(f"{left} unnamed cells not reached, shown as {UNITS[other][1]}")
    units = [other if unit is None else unit for unit in units]

    # Sum cell area per unit on the bin grid
    bin_size = args.bin
    columns = int(np.ceil((core[2] - core[0]) / bin_size))
    rows = int(np.ceil((core[3] - core[1]) / bin_size))
    area = np.zeros((len(UNITS), rows, columns))
    counts = np.zeros(len(UNITS), dtype=int)
    for (name, master, x, y), unit in zip(logic, units):
        width, height = cells[master]["size"]
        column = min(columns - 1, max(0, int((x + width / 2 - core[0]) // bin_size)))
        row = min(rows - 1, max(0, int((y + height / 2 - core[1]) // bin_size)))
        area[unit, row, column] += width * height
        counts[unit] += 1

    # Report each unit's cell area, which sizes the channels of an outline
    for index, (_, label, _, _) in enumerate(UNITS):
        progress(f"unit area: {label:24s} {counts[index]:6d} cells {area[index].sum():10.0f} um2")

    # Take the macro overlap off each bin's area
    edges_x = core[0] + bin_size * np.arange(columns + 1)
    edges_y = core[1] + bin_size * np.arange(rows + 1)
    free = np.outer(np.minimum(edges_y[1:], core[3]) - edges_y[:-1],
                    np.minimum(edges_x[1:], core[2]) - edges_x[:-1])
    for macro in macros.values():
        x0, y0, x1, y1 = macro["outline"]
        overlap_x = np.clip(np.minimum(edges_x[1:], x1) - np.maximum(edges_x[:-1], x0), 0, None)
        overlap_y = np.clip(np.minimum(edges_y[1:], y1) - np.maximum(edges_y[:-1], y0), 0, None)
        free -= np.outer(overlap_y, overlap_x)
    total = area.sum(axis=0)
    density = total / np.maximum(free, 0.25 * bin_size * bin_size)
    dominant = area.argmax(axis=0)
    level = np.digitize(density, DENSITY_LEVELS)

    # Map microns to pixels
    pixels = args.width / (die[2] - die[0])
    left_margin, top_margin = 16, 64
    legend_x = left_margin + args.width + 22
    canvas_width = legend_x + 230
    drawing_height = (die[3] - die[1]) * pixels
    canvas_height = int(top_margin + drawing_height + 56)

    def px(x):
        return left_margin + (x - die[0]) * pixels

    def py(y):
        return top_margin + (die[3] - y) * pixels

    def rect(box, attributes):
        x0, y0, x1, y1 = box
        return (f'<rect x="{px(x0):.1f}" y="{py(y1):.1f}" width="{(x1 - x0) * pixels:.1f}" '
                f'height="{(y1 - y0) * pixels:.1f}" {attributes}/>')

    svg = [
        '<?xml version="1.0" encoding="UTF-8"?>',
        f'<svg xmlns="http://www.w3.org/2000/svg" version="1.1" width="{canvas_width}" '
        f'height="{canvas_height}" viewBox="0 0 {canvas_width} {canvas_height}" '
        'font-family="sans-serif">',
        f'<rect x="0" y="0" width="{canvas_width}" height="{canvas_height}" fill="#fff"/>',
    ]
    design = os.path.basename(args.def_path)
    svg.append(svg_text(left_margin, 24, args.title or design, 17, "bold", "start"))

    # Draw the density bins, one path per unit and level
    for unit, (key, label, colour, _) in enumerate(UNITS):
        for shade, opacity in enumerate(DENSITY_OPACITY):
            selected = (total > 0) & (dominant == unit) & (level == shade)
            if not selected.any():
                continue
            path = []
            for row in range(rows):
                column = 0
                while column < columns:
                    if not selected[row, column]:
                        column += 1
                        continue
                    start = column
                    while column < columns and selected[row, column]:
                        column += 1
                    x0 = px(edges_x[start])
                    x1 = px(min(edges_x[column], core[2]))
                    y1 = py(min(edges_y[row + 1], core[3]))
                    height = (min(edges_y[row + 1], core[3]) - edges_y[row]) * pixels
                    path.append(f"M{x0:.1f} {y1:.1f}h{x1 - x0:.1f}v{height:.1f}h{x0 - x1:.1f}z")
            svg.append(f'<path fill="{colour}" fill-opacity="{opacity}" d="{"".join(path)}"/>')

    # Draw the outlines and the macros
    svg.append(rect(die, 'fill="none" stroke="#000" stroke-width="1.2" stroke-opacity="1"'))
    svg.append(rect(core, 'fill="none" stroke="#555" stroke-width="0.8" stroke-opacity="1" stroke-dasharray="4 3"'))
    mark = 3.0 / pixels
    for plan_name, macro in macros.items():
        x0, y0, x1, y1 = macro["outline"]
        svg.append(rect(macro["outline"], 'fill="#f2f2f2" stroke="#222" stroke-width="1.2" stroke-opacity="1"'))
        bar = {"west": (x0, y0, x0 + mark, y1), "east": (x1 - mark, y0, x1, y1),
               "south": (x0, y0, x1, y0 + mark), "north": (x0, y1 - mark, x1, y1)}[macro["edge"]]
        svg.append(rect(bar, 'fill="#c0392b"'))
        svg.append(svg_text(px((x0 + x1) / 2), py((y0 + y1) / 2) + 5, plan_name, 13, "bold"))

    # Mark the spare clusters and the spares that the patch uses
    # The cluster markers go under the region names and the used spares over them, so that the
    # corridor name and the used clusters' names both stay legible.
    used_marks = []
    if args.patch:
        used = read_patch(args.patch)
        members = defaultdict(list)
        used_at = defaultdict(list)
        for name, master, x, y, orient in layout["components"]:
            match = SPARE.fullmatch(normal(name))
            if not match:
                continue
            if x is None:
                raise Failure(f"spare {name} is not placed")
            width, height = cells[master]["size"]
            centre = (x / scale + width / 2, y / scale + height / 2)
            cluster = f"{match.group(1)}_{match.group(2)}"
            members[cluster].append(centre)
            if normal(name) in used:
                used_at[cluster].append(centre)
        absent = sorted(set(used) - {normal(name) for name, *_ in layout["components"]})
        if absent:
            raise Failure(f"spares of the patch not in the DEF: {' '.join(absent[:5])}")
        if not members:
            raise Failure(f"no spare cells in {args.def_path}")
        for cluster, points in sorted(members.items()):
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            svg.append(f'<rect x="{px(x) - 3:.1f}" y="{py(y) - 3:.1f}" width="6" height="6" '
                       f'fill="{CLUSTER_COLOUR}" stroke="#fff" stroke-width="0.8"/>')
        for cluster, points in sorted(used_at.items()):
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            used_marks.append(f'<circle cx="{px(x):.1f}" cy="{py(y):.1f}" r="5" fill="{USED_COLOUR}" '
                              'stroke="#000" stroke-width="1.2"/>')
            label = f"{cluster} ({len(points)})"

            # Put the label inside the die, on the side of the marker with room
            anchor, label_x = "start", px(x) + 8
            if label_x + len(label) * 6.5 > px(die[2]):
                anchor, label_x = "end", px(x) - 8
            used_marks.append(svg_text(label_x, py(y) + 4, label, 11, "bold", anchor, halo=True))
        progress(f"{len(members)} spare clusters, {len(used)} spares of {args.patch} "
                 f"in {len(used_at)} clusters: " + ", ".join(
                     f"{cluster} ({len(points)})" for cluster, points in sorted(used_at.items())))

    # Mark the cells that a functional ECO added: logic, registers and tree buffers
    eco_marks = []
    eco_count = 0
    if args.eco_start:
        start_names = {name for name, *_ in read_def(args.eco_start)["components"]}
        for name, master, x, y, orient in layout["components"]:
            if name in start_names or x is None or master not in cells:
                continue
            if not ECO_LOGIC.match(master):
                continue
            width, height = cells[master]["size"]
            eco_count += 1
            eco_marks.append(f'<circle cx="{px(x / scale + width / 2):.1f}" cy="{py(y / scale + height / 2):.1f}" '
                             f'r="1.6" fill="{ECO_COLOUR}"/>')
        if not eco_count:
            raise Failure(f"{args.def_path} has no cell that {args.eco_start} lacks")
        progress(f"{eco_count} cells added since {args.eco_start}")
    svg.extend(eco_marks)

    # Name the regions between the macro columns
    def span(west_names, east_names):
        west = max(macros[name]["outline"][2] for name in west_names) if west_names else core[0]
        east = min(macros[name]["outline"][0] for name in east_names) if east_names else core[2]
        return west, east

    columns_of_plan = [("LB0", "LB1"), ("LB2", "LB3"), ("LB4", "LB5"), ("LB6", "LB7"),
                       ("ACC0", "ACC1"), ("ACC2", "REC")]
    tall = [name for column in columns_of_plan for name in column]
    middle = (core[1] + core[3]) / 2
    south = [name for name in tall if macros[name]["outline"][3] < middle + 1]
    north = [name for name in tall if macros[name]["outline"][1] > middle - 1]
    corridor = (max(macros[name]["outline"][3] for name in south),
                min(macros[name]["outline"][1] for name in north)) if south and north else (0, 0)
    base_plan = all(abs(macros[a]["outline"][0] - macros[b]["outline"][0]) < 1 for a, b in columns_of_plan)
    tier_names = []
    if base_plan:
        regions = [
            ("west strip", span([], columns_of_plan[0])),
            ("channel A", span(columns_of_plan[0], columns_of_plan[1])),
            ("channel B", span(columns_of_plan[2], columns_of_plan[3])),
            ("channel C", span(columns_of_plan[4], columns_of_plan[5])),
            ("east strip", span(columns_of_plan[5], [])),
        ]
    else:

        # Name the north tier's regions above the die and the line-buffer tier's inside it
        corridor = (0, 0)
        tier = sorted(("ACC0", "ACC1", "ACC2", "REC"), key=lambda name: macros[name]["outline"][0])
        edges = [(None, core[0])] + [(name, macros[name]["outline"][0]) for name in tier]
        regions = []
        for (west_name, _), (east_name, east) in zip(edges, edges[1:] + [(None, core[2])]):
            west = macros[west_name]["outline"][2] if west_name else core[0]
            east = macros[east_name]["outline"][0] if east_name else core[2]
            if east - west < 40:
                continue
            bounds = {west_name, east_name}
            label = ("labeler area" if "REC" in bounds else "C1" if bounds == {"ACC0", "ACC1"}
                     else "C2" if "ACC2" in bounds else None)
            if label:
                regions.append((label, (west, east)))
        tier_names = [
            ("west strip", span([], ["LB0"])),
            ("A", span(["LB0"], ["LB2"])),
            ("B", span(["LB4"], ["LB6"])),
        ]
        lb_top = max(macros[name]["outline"][3] for name in ("LB1", "LB3", "LB5", "LB7"))
        for label, (west, east) in tier_names:
            svg.append(svg_text(px((west + east) / 2), py(lb_top) + 16, label, 12, "bold", halo=True,
                                style="italic"))

    # Mark each region's width above the die, since channels A and B are too narrow to hold a name
    bracket = top_margin - 7
    for label, (west, east) in regions:
        if east <= west:
            progress(f"{label} not drawn: no space between its columns")
            continue
        x0, x1 = px(west), px(east)
        svg.append(f'<path fill="none" stroke="#333" stroke-width="1" stroke-opacity="1" '
                   f'd="M{x0:.1f} {bracket + 4}V{bracket}H{x1:.1f}V{bracket + 4}"/>')
        anchor, x = "middle", (x0 + x1) / 2
        if x + len(label) * 3.5 > px(die[2]):
            anchor, x = "end", x1
        svg.append(svg_text(x, bracket - 4, label, 12, "bold", anchor, style="italic"))
    if not base_plan:
        pass
    elif corridor[1] > corridor[0]:
        west, east = span(columns_of_plan[0], columns_of_plan[3])
        svg.append(svg_text(px((west + east) / 2), py(sum(corridor) / 2) + 4, "corridor", 12,
                            "bold", halo=True, style="italic"))
    else:
        progress("corridor not drawn: north and south macros overlap")

    svg.extend(used_marks)

    # Write the caption
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    caption_y = top_margin + drawing_height + 20
    svg.append(svg_text(
        left_margin, caption_y,
        f"Die {grouped(die_width)} x {grouped(die_height)} um "
        f"({die_width * die_height / 1e6:.3f} mm2), core {grouped(core[2] - core[0])} x "
        f"{grouped(core[3] - core[1])} um, {len(logic):,} cells without fill.", 12, anchor="start"))
    svg.append(svg_text(
        left_margin, caption_y + 17,
        f"Cells in {bin_size:g} um bins, coloured by the unit with the most cell area, "
        f"shaded by density. Read from {design}.", 11, anchor="start", colour="#444"))

    # Write the legend
    y = top_margin + 8
    svg.append(svg_text(legend_x, y, "unit (cells)", 12, "bold", "start"))
    for unit, (key, label, colour, _) in enumerate(UNITS):
        y += 19
        svg.append(f'<rect x="{legend_x}" y="{y - 11}" width="14" height="14" fill="{colour}" '
                   f'fill-opacity="{DENSITY_OPACITY[-1]}"/>')
        svg.append(svg_text(legend_x + 20, y, f"{label} ({counts[unit]:,})", 11, anchor="start"))
    y += 30
    svg.append(svg_text(legend_x, y, "cell density", 12, "bold", "start"))
    bounds = [0.0] + DENSITY_LEVELS + [None]
    for shade, opacity in enumerate(DENSITY_OPACITY):
        y += 19
        low, high = bounds[shade], bounds[shade + 1]
        text = f"{low:.0%} to {high:.0%}" if high is not None else f"over {low:.0%}"
        svg.append(f'<rect x="{legend_x}" y="{y - 11}" width="14" height="14" fill="#555" '
                   f'fill-opacity="{opacity}"/>')
        svg.append(svg_text(legend_x + 20, y, text, 11, anchor="start"))
    y += 30
    svg.append(svg_text(legend_x, y, "macros", 12, "bold", "start"))
    y += 19
    svg.append(f'<rect x="{legend_x}" y="{y - 11}" width="14" height="14" fill="#f2f2f2" '
               'stroke="#222" stroke-width="1.2" stroke-opacity="1"/>')
    svg.append(f'<rect x="{legend_x + 11}" y="{y - 11}" width="3" height="14" fill="#c0392b"/>')
    svg.append(svg_text(legend_x + 20, y, "SRAM, pin edge in red", 11, anchor="start"))
    if args.patch:
        y += 30
        svg.append(svg_text(legend_x, y, "spare cells", 12, "bold", "start"))
        y += 19
        svg.append(f'<rect x="{legend_x + 4}" y="{y - 7}" width="6" height="6" fill="{CLUSTER_COLOUR}" '
                   'stroke="#fff" stroke-width="0.8"/>')
        svg.append(svg_text(legend_x + 20, y, f"cluster centre ({len(members)})", 11, anchor="start"))
        y += 19
        svg.append(f'<circle cx="{legend_x + 7}" cy="{y - 4}" r="5" fill="{USED_COLOUR}" '
                   'stroke="#000" stroke-width="1.2"/>')
        svg.append(svg_text(legend_x + 20, y, f"used by {os.path.basename(args.patch)} ({len(used)})",
                            11, anchor="start"))
        y += 15
        svg.append(svg_text(legend_x + 20, y, "cluster (spares used)", 10, anchor="start", colour="#444"))
    if args.eco_start:
        y += 30
        svg.append(svg_text(legend_x, y, "functional ECO", 12, "bold", "start"))
        y += 19
        svg.append(f'<circle cx="{legend_x + 7}" cy="{y - 4}" r="3" fill="{ECO_COLOUR}"/>')
        svg.append(svg_text(legend_x + 20, y, f"cell added ({eco_count:,})", 11, anchor="start"))
    y += 26
    for note in ("Synthesized cells without a", "unit in their name take the",
                 "unit of their nearest named", "neighbours in the netlist."):
        svg.append(svg_text(legend_x, y, note, 10, anchor="start", colour="#444"))
        y += 13

    svg.append("</svg>")
    with open(args.out, "w") as stream:
        stream.write("\n".join(svg) + "\n")
    progress(f"wrote {args.out} ({os.path.getsize(args.out) / 1024:.0f} kB)")


if __name__ == "__main__":
    sys.exit(main())
