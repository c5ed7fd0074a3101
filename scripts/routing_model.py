#!/usr/bin/env python3
# Routing supply against demand

import argparse
import json
import math
import os
import re
import shlex
import sys

import numpy as np

# Chong and Brayton's routing efficiency, because power and vias are counted on their own
ROUTING_EFFICIENCY = 0.65
BIN = 10
MACROS = {r"^u_site([0-7])\.u_sram\.u_macro$": "LB", r"^u_accum\.u_acc([0-2])\.u_macro$": "ACC",
          r"^u_labeler\.u_rec\.u_macro$": "REC", r"^u_labeler\.u_par\.u_macro$": "PAR"}
COLUMNS = [("LB0", "LB1"), ("LB2", "LB3"), ("LB4", "LB5"), ("LB6", "LB7"), ("ACC0", "ACC1"), ("ACC2", "REC")]
KIT_LEFS = ["sg13g2_stdcell/lef/sg13g2_tech.lef", "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
            "sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef", "sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef"]
ORIENTS = {"N": lambda x, y, w, h: (x, y), "S": lambda x, y, w, h: (w - x, h - y),
           "W": lambda x, y, w, h: (h - y, x), "E": lambda x, y, w, h: (y, w - x),
           "FN": lambda x, y, w, h: (w - x, y), "FS": lambda x, y, w, h: (x, h - y),
           "FW": lambda x, y, w, h: (y, x), "FE": lambda x, y, w, h: (h - y, w - x)}


def fail(message):
    sys.exit(f"routing_model: error: {message}")


def say(message):
    print(f"routing_model: {message}", flush=True)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return open(path).read()


def layer_rects(body):
    rects, layer = {}, None
    for words in map(str.split, body.splitlines()):
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.setdefault(layer, []).append([float(value) for value in words[-5:-1]])
    return rects


def read_lef(paths):
    lef = {"layers": {}, "vias": {}, "cells": {}, "row": None}
    for text in map(read_text, paths):
        for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            if re.search(r"TYPE\s+ROUTING", body):
                width = float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M).group(1))
                spacing = re.search(r"WIDTH 0\.00\s+([\d.]+)|^\s*SPACING\s+([\d.]+)", body, re.M)
                lef["layers"][name] = {"index": len(lef["layers"]), "vertical": "VERTICAL" in body, "width": width,
                                       "spacing": float(spacing.group(1) or spacing.group(2))}
        lef["vias"].update((name, layer_rects(body)) for name, body in
                           re.findall(r"^via\s+(\S+).*?\n(.*?)^\s*END \1", text, re.M | re.S | re.I))
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
            lef["cells"][name] = {"size": (float(size.group(1)), float(size.group(2))), "block": "CLASS BLOCK" in body,
                                  "obs": layer_rects(obs.group(1)) if obs else {},
                                  "pins": {pin: layer_rects(port) for pin, port in
                                           re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S)}}
        site = re.search(r"^SITE\s+\S+.*?SIZE [\d.]+ BY ([\d.]+)", text, re.M | re.S)
        lef["row"] = lef["row"] or (site and float(site.group(1)))
    if not lef["layers"] or not lef["row"]:
        fail("no routing layers or no site in the LEF files")
    return lef


def place(rect, size, x, y, orient):
    (ax, ay), (bx, by) = (ORIENTS[orient](px, py, *size) for px, py in (rect[:2], rect[2:]))
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;\s*\n(.*?)^END {name}\b", text, re.M | re.S)
    if not found:
        fail(f"no {name} section in {path}")
    return found.group(1)


def def_vias(text, units, path):
    vias, body = {}, re.search(r"^VIAS \d+ ;\s*\n(.*?)^END VIAS", text, re.M | re.S)
    for statement in (body.group(1).split(";")[:-1] if body else []):
        words = statement.split()
        fields = {word: (" ".join(words[i + 1:]) + " +").split(" +")[0].split() for i, word in enumerate(words)
                  if word in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL")}
        if len(set(fields) - {"ROWCOL"}) != 4:
            fail(f"via {words[1]} in {path} is not a via-rule via")
        cut, space, enclosure = ([int(v) / units for v in fields[key]] for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE"))
        rows, cols = map(int, fields.get("ROWCOL", (1, 1)))
        half = ((cols * cut[0] + (cols - 1) * space[0]) / 2, (rows * cut[1] + (rows - 1) * space[1]) / 2)
        vias[words[1]] = {layer: [[-half[0] - ex, -half[1] - ey, half[0] + ex, half[1] + ey]] for layer, ex, ey in
                          ((fields["LAYERS"][0], *enclosure[:2]), (fields["LAYERS"][2], *enclosure[2:]))}
    return vias


def routing(body, units, vias, special):
    # Wires and vias of one net
    for statement in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\s|\bNEW\s", body)[1:]:
        words = statement.replace(";", " ").split()
        layer, width, points, via = words[0], int(words[1]) / units if special else 0.0, [], None
        position = 2 if special else 1
        while position < len(words):
            word = words[position]
            if word == "(":
                last = points[-1] if points else (0, 0)
                points.append(tuple(last[axis] if value == "*" else int(value) / units
                                    for axis, value in enumerate(words[position + 1:position + 3])))
                position = words.index(")", position) + 1
            elif word == "RECT":
                position = words.index(")", position) + 1
            elif word in vias:
                via, position = word, position + 1
            elif word in ("+", "TAPER", "SHAPE", "MASK", "STYLE", "TAPERRULE"):
                position += 1 if word in ("+", "TAPER") else 2
            else:
                fail(f"unparsed routing word '{word}' in: {statement.strip()[:120]}")
        yield layer, width, points, via


def read_def(path, lef, routed):
    say(f"reading {path}")
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    rows = np.array(re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M), dtype=float)
    if not units or not len(rows):
        fail(f"no units or no rows in {path}")
    units = int(units.group(1))
    design = {"path": path, "lef": lef, "units": units, "tracks": {}, "macros": {}, "macro_names": {}, "blocks": [], "cells": {},
              "pins": {}, "vias": dict(lef["vias"], **def_vias(text, units, path))}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        design["tracks"].setdefault(layer, {})[axis] = (int(start) / units, int(count), int(step) / units)
    design["core"] = (rows[:, 0].min() / units, rows[:, 1].min() / units,
                      (rows[:, 0] + rows[:, 2] * rows[:, 3]).max() / units, rows[:, 1].max() / units + lef["row"])

    # Find the components, the macros and the ports
    for line in section(text, "COMPONENTS", path).splitlines():
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
        if not found:
            if line.strip().startswith("-"):
                fail(f"unplaced or unparsed component in {path}: {line.strip()}")
            continue
        name, master, x, y, orient = found.groups()
        if master not in lef["cells"]:
            fail(f"master {master} of {name} is in no LEF file")
        design["cells"][name] = (master, int(x) / units, int(y) / units, orient)
        cell = lef["cells"][master]
        if cell["block"]:
            design["blocks"].append(place((0, 0) + cell["size"], cell["size"], int(x) / units, int(y) / units, orient))
            for pattern, kind in MACROS.items():
                matched = re.match(pattern, name.replace("\\", "").replace("/", "."))
                if matched:
                    design["macros"][kind + "".join(matched.groups())] = design["blocks"][-1]
                    design["macro_names"][kind + "".join(matched.groups())] = name
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section(text, "PINS", path), re.M):
        design["pins"][name] = (int(x) / units, int(y) / units)
    design["power"] = [shape for net in re.split(r"^\s*-\s+", section(text, "SPECIALNETS", path), flags=re.M)[1:]
                       for shape in routing(net, units, design["vias"], True)]

    # Read the signal nets, and in a routed design their wires and vias
    design["nets"], wires, vias = [], [], []
    for index, net in enumerate(re.split(r"^\s*-\s+", section(text, "NETS", path), flags=re.M)[1:]):
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", net):
            continue
        design["nets"].append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net.partition("+")[0]))
        for layer, _, points, via in (routing(net, units, design["vias"], False) if routed else ()):
            if layer not in lef["layers"]:
                fail(f"unknown layer {layer} in {path}")
            wires += [(lef["layers"][layer]["index"], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                      for (x1, y1), (x2, y2) in zip(points, points[1:])]
            if via:
                lower = min(lef["layers"][name]["index"] for name in design["vias"][via] if name in lef["layers"])
                vias.append((index, round(points[-1][0] * units), round(points[-1][1] * units), lower))
    design["wires"], design["via_list"] = np.array(wires).reshape(-1, 5), np.array(vias, dtype=np.int64).reshape(-1, 4)
    if routed and not wires:
        fail(f"{path} holds no routed wires")
    say(f"{len(design['cells'])} components, {len(design['nets'])} signal nets, {len(wires)} wire segments, {len(vias)} vias")
    return design


def regions(design, layers):
    macros, core = design["macros"], design["core"]
    for key in [name for pair in COLUMNS for name in pair] + ["PAR"]:
        if key not in macros:
            fail(f"macro {key} not found in {design['path']}")
    columns = []
    for south, north in COLUMNS:
        (sx0, sy0, sx1, sy1), (nx0, ny0, nx1, ny1) = macros[south], macros[north]
        if abs(sx0 - nx0) > 0.01 or abs(sx1 - nx1) > 0.01 or sy1 > ny0:
            return column_regions(design, layers, f"{south} and {north} do not form a column")
        columns.append((sx0, sy0, sx1, ny1))
    for (number, west), east in zip(enumerate(columns, 1), columns[1:]):
        if west[2] > east[0] + 0.01:
            return column_regions(design, layers, f"column {number} does not lie west of column {number + 1}")
    design["arrangement"] = "columns"
    low, high = max(macros[south][3] for south, _ in COLUMNS), min(macros[north][1] for _, north in COLUMNS)
    boxes = {"west strip": (core[0], core[1], columns[0][0], core[3]),
             "channel A": (columns[0][2], core[1], columns[1][0], core[3]),
             "channel B": (columns[2][2], core[1], columns[3][0], core[3]),
             "channel C": (columns[4][2], core[1], columns[5][0], core[3]),
             "east strip": (columns[5][2], core[1], core[2], core[3]),
             "corridor": (columns[0][0], low, columns[5][2], high)}
    boxes.update({f"column {number}": box for number, box in enumerate(columns, 1)})
    for name, (x0, y0, x1, y1) in boxes.items():
        if x1 - x0 < 1 or y1 - y0 < 1:
            fail(f"region {name} is empty in {design['path']}")
    return {name: (box, layers[-1:] if name.startswith("column") else layers) for name, box in boxes.items()}


def net_points(design, lef, net, offsets):
    # Place each pin at the centre of its LEF shapes
    points = []
    for instance, pin in net:
        if instance == "PIN":
            points.append(design["pins"].get(pin) or fail(f"port {pin} has no position in {design['path']}"))
            continue
        master, x, y, orient = design["cells"].get(instance) or fail(f"{instance} is no component in {design['path']}")
        if (master, pin) not in offsets:
            rects = np.array([r for shapes in lef["cells"][master]["pins"].get(pin, {}).values() for r in shapes])
            if not len(rects):
                fail(f"pin {pin} of {master} has no shape in the LEF files")
            offsets[master, pin] = ((rects[:, 0].min() + rects[:, 2].max()) / 2, (rects[:, 1].min() + rects[:, 3].max()) / 2)
        points.append(place(offsets[master, pin] * 2, lef["cells"][master]["size"], x, y, orient)[:2])
    return points


def pin_sides(design):
    # Find the edge that each macro's signal pins lie on
    if "sides" in design:
        return design["sides"]
    keys = {name: key for key, name in design["macro_names"].items()}
    points, offsets = {}, {}
    for net in design["nets"]:
        for instance, pin in net:
            if instance in keys:
                points.setdefault(keys[instance], []).extend(net_points(design, design["lef"], [(instance, pin)], offsets))
    design["sides"] = {}
    for key, (x0, y0, x1, y1) in design["macros"].items():
        if key not in points:
            fail(f"macro {key} has no signal pin in {design['path']}")
        x, y = np.mean(points[key], 0)
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        design["sides"][key] = min(distances, key=distances.get)
    return design["sides"]


def macro_rows(design, reason):
    # Group the wide macros into rows that share their south and north edges
    macros, rows = design["macros"], []
    for key in sorted((name for pair in COLUMNS for name in pair), key=lambda name: macros[name][1]):
        x0, y0, x1, y1 = macros[key]
        if rows and y0 < rows[-1]["y1"] - 0.01:
            if abs(y0 - rows[-1]["y0"]) > 0.01 or abs(y1 - rows[-1]["y1"]) > 0.01:
                fail(f"{reason}, and {key} does not line up with {rows[-1]['keys'][0]} in {design['path']}")
            rows[-1]["keys"].append(key)
        else:
            rows.append({"y0": y0, "y1": y1, "keys": [key]})
    for row in rows:
        row["keys"].sort(key=lambda name: macros[name][0])
        for west, east in zip(row["keys"], row["keys"][1:]):
            if macros[west][2] > macros[east][0] + 0.01:
                fail(f"{reason}, and {west} overlaps {east} in {design['path']}")
    spans = {(round(macros[row["keys"][0]][0], 2), round(macros[row["keys"][0]][2], 2)) for row in rows}
    if all(len(row["keys"]) == 1 for row in rows) and len(spans) == 1:
        kind = "stack"
    elif all(len(row["keys"]) > 1 for row in rows):
        kind = "tiers"
    else:
        fail(f"{reason}, and the macros form neither one stack nor tiers in {design['path']}")
    for number, row in enumerate(rows, 1):
        row["name"] = row["keys"][0] if kind == "stack" else (
            ["south tier", "north tier"][number - 1] if len(rows) == 2 else f"tier {number}")
    return kind, rows


def space_name(design, first, second, facing):
    # A space that a macro's pins face is a channel, any other a gap
    sides = pin_sides(design)
    kind = "channel" if sides[first] == facing[0] or sides[second] == facing[1] else "gap"
    return f"{kind} {first}/{second}"


def row_spaces(design, kind, rows):
    # Spaces between the rows, with the bands at the core edges
    core, macros = design["core"], design["macros"]
    x0, x1 = (macros[rows[0]["keys"][0]][0], macros[rows[0]["keys"][0]][2]) if kind == "stack" else (core[0], core[2])
    edges = [core[1]] + [value for row in rows for value in (row["y0"], row["y1"])] + [core[3]]
    spaces = []
    for index, (low, high) in enumerate(zip(edges[0::2], edges[1::2])):
        if high - low < 1:
            continue
        if index == 0:
            spaces.append(("south band", (core[0], low, core[2], high)))
        elif index == len(rows):
            spaces.append(("north band", (core[0], low, core[2], high)))
        elif kind == "stack":
            spaces.append((space_name(design, rows[index - 1]["keys"][0], rows[index]["keys"][0], ("north", "south")),
                           (x0, low, x1, high)))
        else:
            spaces.append(("band" if len(rows) == 2 else f"band {index}", (x0, low, x1, high)))
    return spaces


def column_regions(design, layers, reason):
    kind, rows = macro_rows(design, reason)
    design["arrangement"], macros, core, boxes = kind, design["macros"], design["core"], {}

    # Strips beside the stack, or strips and channels inside each tier
    if kind == "stack":
        x0, x1 = macros[rows[0]["keys"][0]][0], macros[rows[0]["keys"][0]][2]
        boxes["west strip"] = (core[0], rows[0]["y0"], x0, rows[-1]["y1"])
        boxes["east strip"] = (x1, rows[0]["y0"], core[2], rows[-1]["y1"])
    else:
        for row in rows:
            keys = row["keys"]
            edges = [core[0]] + [value for key in keys for value in (macros[key][0], macros[key][2])] + [core[2]]
            names = [f"{row['name']} west strip"] + [space_name(design, west, east, ("east", "west"))
                                                     for west, east in zip(keys, keys[1:])] + [f"{row['name']} east strip"]
            boxes.update((name, (low, row["y0"], high, row["y1"])) for name, low, high in zip(names, edges[0::2], edges[1::2]))
    boxes.update(row_spaces(design, kind, rows))

    # Only Metal5 crosses a macro
    boxes.update((f"over {key}", macros[key]) for row in rows for key in row["keys"])
    boxes["over PAR"] = macros["PAR"]
    boxes = {name: box for name, box in boxes.items() if box[2] - box[0] >= 1 and box[3] - box[1] >= 1}
    return {name: (box, layers[-1:] if name.startswith("over") else layers) for name, box in boxes.items()}


def axes(design, layer):
    tracks = design["tracks"].get(layer, {})
    if set(tracks) != {"X", "Y"}:
        fail(f"{design['path']} lacks X and Y tracks on {layer}")
    return tracks["X"], tracks["Y"]


def span(low, high, axis, closed):
    start, count, step = axis
    first = math.floor((low - start) / step) + 1 if closed else math.ceil((low - start) / step - 1e-6)
    return max(0, first), min(count, math.ceil((high - start) / step - 1e-6))


def free_grid(design, lef, layer):
    # Free track points of one layer
    xs, ys = axes(design, layer)
    grid, info, rects = np.ones((xs[1], ys[1]), bool), lef["layers"][layer], []
    across, along = info["spacing"] + info["width"] / 2, info["spacing"]
    margin = (across, along) if info["vertical"] else (along, across)
    for master, x, y, orient in design["cells"].values():
        cell = lef["cells"][master]
        if cell["block"]:
            shapes = cell["obs"].get(layer, []) + [rect for pin in cell["pins"].values() for rect in pin.get(layer, [])]
            rects += [place(rect, cell["size"], x, y, orient) for rect in shapes]
    for name, width, points, via in design["power"]:
        if name == layer:
            rects += [(min(a[0], b[0]) - width / 2, min(a[1], b[1]) - width / 2, max(a[0], b[0]) + width / 2,
                       max(a[1], b[1]) + width / 2) for a, b in zip(points, points[1:])]
        if via:
            (px, py) = points[-1]
            rects += [(px + r[0], py + r[1], px + r[2], py + r[3]) for r in design["vias"][via].get(layer, [])]

    # Block every track point closer than spacing plus half a wire to a shape
    for x0, y0, x1, y1 in rects:
        (i0, i1), (j0, j1) = span(x0 - margin[0], x1 + margin[0], xs, True), span(y0 - margin[1], y1 + margin[1], ys, True)
        grid[i0:i1, j0:j1] = False
    return grid


def spread(values, boxes, bins):
    (x0, width, columns), (y0, height, rows) = bins
    i0, i1 = (np.clip(((boxes[:, k] - x0) // width).astype(int) + k // 2, k // 2, columns - 1 + k // 2) for k in (0, 2))
    j0, j1 = (np.clip(((boxes[:, k] - y0) // height).astype(int) + k // 2, k // 2, rows - 1 + k // 2) for k in (1, 3))
    share, grid = values / ((i1 - i0) * (j1 - j0)), np.zeros((columns + 1, rows + 1))
    for i, j, sign in ((i0, j0, 1), (i1, j0, -1), (i0, j1, -1), (i1, j1, 1)):
        np.add.at(grid, (i, j), sign * share)
    return grid.cumsum(0).cumsum(1)[:columns, :rows]


def weights(box, bins):
    result = []
    for (origin, size, count), low, high in zip(bins, box[:2], box[2:]):
        edges = origin + size * np.arange(count)
        result.append(np.clip(np.minimum(edges + size, high) - np.maximum(edges, low), 0, None) / size)
    return result


def bin_sum(grid, box, bins):
    across, upward = weights(box, bins)
    return float(across @ grid @ upward)


def estimate(design, lef, layers):
    # Place the pins and take each net's box
    boxes, pins, offsets = [], [], {}
    for net in design["nets"]:
        points = net_points(design, lef, net, offsets)
        if len(points) > 1:
            boxes.append((*np.min(points, 0), *np.max(points, 0)))
            pins += [point * 2 for point in points]

    # Spread each net's horizontal and vertical length evenly over the bins of its box
    boxes, pins = np.array(boxes), np.array(pins)
    bins = [(start - step / 2, BIN * step, math.ceil(count / BIN)) for start, count, step in axes(design, layers[0])]
    macro = sum(np.outer(*weights(block, bins)) for block in design["blocks"])
    horizontal, vertical = spread(boxes[:, 2] - boxes[:, 0], boxes, bins), spread(boxes[:, 3] - boxes[:, 1], boxes, bins)
    say(f"{len(boxes)} nets with {len(pins)} pins, half-perimeter length {(horizontal.sum() + vertical.sum()) / 1000:.1f} mm")
    maps = {"pins": spread(np.ones(len(pins)), pins, bins), "bins": bins}
    if design.get("arrangement") in ("stack", "tiers"):
        say(f"{(vertical * macro).sum() / 1000:.1f} mm of vertical length lies over macros and moves beside them")
    for layer in layers:
        length = vertical if lef["layers"][layer]["vertical"] else horizontal
        maps[layer] = (length * (1 - macro), length * macro)
        if lef["layers"][layer]["vertical"] and design.get("arrangement") in ("stack", "tiers"):
            maps[layer] = (detour(length, macro), np.zeros_like(length))
    return maps


def detour(length, macro):
    # Move the vertical length over a macro to the nearest open bin of its bin row
    # Nothing crosses a macro from south to north, so in a stack or a tier the
    # vertical length over the macros must run beside them instead.
    # Skip open runs narrower than two bins, so that a 4.80 um gap between macros
    # back to back does not take the vertical length of a whole tier.
    result, moved, columns = length * (1 - macro), length * macro, np.arange(length.shape[0])
    for row in np.flatnonzero(moved.sum(0)):
        edges = np.diff(np.concatenate([[0], (macro[:, row] < 0.5).astype(int), [0]]))
        runs = [(start, end) for start, end in zip(np.flatnonzero(edges == 1), np.flatnonzero(edges == -1)) if end - start >= 2]
        if not runs:
            fail(f"bin row {row} has no open run of two bins beside its macros")
        free = np.concatenate([np.arange(start, end) for start, end in runs])
        nearest = free[np.abs(columns[:, None] - free[None, :]).argmin(1)]
        np.add.at(result[:, row], nearest, moved[:, row])
    return result


def clipped(wires, box):
    x0, y0, x1, y1 = box
    across = np.clip(np.minimum(wires[:, 3], x1) - np.maximum(wires[:, 1], x0), 0, None)
    upward = np.clip(np.minimum(wires[:, 4], y1) - np.maximum(wires[:, 2], y0), 0, None)
    return float(np.where(wires[:, 2] == wires[:, 4], across * ((wires[:, 2] >= y0) & (wires[:, 2] < y1)),
                          upward * ((wires[:, 1] >= x0) & (wires[:, 1] < x1))).sum())


def inside(points, box):
    return int(((points[:, 0] >= box[0]) & (points[:, 0] < box[2]) & (points[:, 1] >= box[1]) & (points[:, 1] < box[3])).sum())


def measure(design, lef, layers):
    wires, vias, units = design["wires"], design["via_list"], design["units"]
    result = {"wires": {}, "vias": {}, "through": {}}
    for layer in layers:
        index = lef["layers"][layer]["index"]
        below, above = vias[vias[:, 3] == index - 1], vias[vias[:, 3] == index]

        # A stack passes through the layer where one net has a via below and a via above at one point
        stacks = set(map(tuple, above[:, :3].tolist()))
        stacked = np.array([key in stacks for key in map(tuple, below[:, :3].tolist())], bool).reshape(-1)
        result["wires"][layer], result["vias"][layer] = wires[wires[:, 0] == index], below[:, 1:3] / units
        result["through"][layer] = below[stacked][:, 1:3] / units
    for layer, info in lef["layers"].items():
        if info["index"] < min(lef["layers"][name]["index"] for name in layers):
            below = wires[wires[:, 0] == info["index"]]
            say(f"{layer} carries {(below[:, 3] - below[:, 1] + below[:, 4] - below[:, 2]).sum():.1f} um of signal wire")
    return result


def read_guides(path, units, lef, layers):
    # Count a guide from the centre of its first gcell to the centre of its last, along the layer
    boxes = re.findall(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)\s*$", read_text(path), re.M)
    if not boxes:
        fail(f"no guide boxes in {path}")
    guides = {}
    for layer in layers:
        order = [1, 0, 3, 2] if lef["layers"][layer]["vertical"] else [0, 1, 2, 3]
        box = (np.array([row[:4] for row in boxes if row[4] == layer], float).reshape(-1, 4) / units)[:, order]
        half = (box[:, 3] - box[:, 1]) / 2
        wires = np.column_stack([box[:, 0] + half, box[:, 1] + half, box[:, 2] - half, box[:, 1] + half])
        guides[layer] = np.column_stack([np.zeros(len(box)), wires[:, order]])[box[:, 2] - box[:, 0] > 2 * half + 1e-6]
    say(f"{len(boxes)} guide boxes in {path}, " + ", ".join(
        f"{layer} {(wires[:, 3] - wires[:, 1] + wires[:, 4] - wires[:, 2]).sum() / 1000:.1f} mm" for layer, wires in guides.items()))
    return guides


def read_router_log(path, layers):
    # Take the last final congestion report of the global-route log
    lines = read_text(path).splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip().endswith("Final congestion report:")]
    if not starts:
        fail(f"no final congestion report in {path}")
    position = starts[-1] + 1
    header = r"Layer\s+Resource\s+Demand\s+Usage \(%\)\s+Max H / Max V / Total Congestion"
    row = r"(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)"
    if position + 2 >= len(lines) or not re.fullmatch(header, lines[position].strip()) or \
            not re.fullmatch(r"-+", lines[position + 1].strip()):
        fail(f"unparsed congestion report header at line {position + 1} of {path}")
    table, position = {}, position + 2
    while position < len(lines) and not re.fullmatch(r"-+", lines[position].strip()):
        found = re.fullmatch(row, lines[position].strip())
        if not found:
            fail(f"unparsed congestion report line {position + 1} of {path}: {lines[position].strip()}")
        resource, demand, usage, most_h, most_v, overflow = (float(value) for value in found.groups()[1:])
        table[found.group(1)] = {"resource": resource, "demand": demand, "usage": usage, "max": (most_h, most_v),
                                 "overflow": overflow}
        position += 1
    found = re.fullmatch(row, lines[position + 1].strip()) if position + 1 < len(lines) else None
    if not found or found.group(1) != "Total":
        fail(f"no Total line after the congestion report in {path}")

    # Check the table against its own totals
    total = [float(found.group(index)) for index in (2, 3, 7)]
    if [sum(entry[key] for entry in table.values()) for key in ("resource", "demand", "overflow")] != total:
        fail(f"congestion report layers do not add up to its Total line in {path}")
    for layer, entry in table.items():
        if entry["resource"] and abs(100 * entry["demand"] / entry["resource"] - entry["usage"]) > 0.01:
            fail(f"usage of {layer} does not match its demand and resource in {path}")
    for layer in layers:
        if layer not in table:
            fail(f"{layer} is missing from the congestion report in {path}")
    tightest = [line.split("] ", 1)[-1] for line in lines if "Tightest area" in line]
    say(f"read the final congestion report of {path}: overflow {total[2]:.0f} tracks")
    return {"layers": table, "tightest": tightest[-1] if tightest else None}


def read_congestion(path):
    # Read the router's congested gcells, four lines each
    entries, lines = [], [line.strip() for line in read_text(path).splitlines() if line.strip()]
    patterns = [r"violation type: (Horizontal|Vertical) congestion", r"srcs:.*",
                r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)",
                r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+"]
    if len(lines) % 4:
        fail(f"{path} does not hold whole entries of four lines")
    for start in range(0, len(lines), 4):
        found = [re.fullmatch(pattern, line) for pattern, line in zip(patterns, lines[start:start + 4])]
        if not all(found):
            fail(f"unparsed congestion entry at line {start + 1} of {path}: {lines[start]}")
        x0, y0, x1, y1 = map(float, found[3].groups())
        entries.append((found[0].group(1).lower(), int(found[2].group(3)), (x0 + x1) / 2, (y0 + y1) / 2))
    say(f"{len(entries)} congested gcells in {path}")
    return entries


def via_pad(lef, layer):
    spacing = lef["layers"][layer]["spacing"]
    return min((r[2] - r[0] + spacing) * (r[3] - r[1] + spacing) for shapes in lef["vias"].values() for r in shapes.get(layer, []))


def supply(design, lef, zones, through):
    table = {}
    for layer in sorted({layer for _, names in zones.values() for layer in names}):
        grid, (xs, ys), info, pad = free_grid(design, lef, layer), axes(design, layer), lef["layers"][layer], via_pad(lef, layer)
        for name, (box, names) in zones.items():
            if layer in names:
                (i0, i1), (j0, j1) = span(box[0], box[2], xs, False), span(box[1], box[3], ys, False)
                tracks, step = grid[i0:i1, j0:j1], ys[2] if info["vertical"] else xs[2]
                # Chong and Brayton's via impact, stacks through the layer times their pad area
                impact = min(1.0, through[name, layer] * pad / ((box[2] - box[0]) * (box[3] - box[1])))
                table[name, layer] = {"box": box, "raw": tracks.size * step, "signal": tracks.mean(), "via": impact,
                                      "supply": tracks.sum() * step * (1 - impact) * ROUTING_EFFICIENCY}
    return table


def predicted(maps, factors, box, layer):
    (open_area, over_macros), length = maps[layer], factors["length"][layer]
    pins = bin_sum(maps["pins"], box, maps["bins"])
    return (length[0] * bin_sum(open_area, box, maps["bins"]) + length[1] * bin_sum(over_macros, box, maps["bins"]),
            factors["vias"][layer] * pins, factors["through"][layer] * pins)


def show(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header, ["-" * width for width in widths]] + rows:
        print("  ".join(str(cell).rjust(width) if i else str(cell).ljust(width) for i, (cell, width) in enumerate(zip(row, widths))))
    print()


def percent(value, reference):
    return f"{100 * (value - reference) / reference:+.0f}%" if reference else "--"


def begin(path, lef, layers):
    design = read_def(path, lef, False)
    zones = regions(design, layers)
    show(["region", "x0 um", "y0 um", "x1 um", "y1 um", "layers"],
         [[name] + [f"{value:.2f}" for value in box] + [" ".join(names)] for name, (box, names) in zones.items()])
    return design, zones, estimate(design, lef, layers)


def report(lef, factors, design, zones, maps, guides=None, measured=None, router=None, congestion=None):
    layers = sorted({layer for _, names in zones.values() for layer in names})
    every = dict(zones, block=(design["core"], layers)) if router else zones
    estimates = {(name, layer): predicted(maps, factors, box, layer) for name, (box, names) in every.items() for layer in names}
    table = supply(design, lef, every, {key: value[2] for key, value in estimates.items()})
    columns = ([("guide", guides)] if guides else []) + ([("routed", measured["wires"])] if measured else [])
    rows, via_rows = [], []
    for (name, layer), entry in table.items():
        if name not in zones:
            continue
        (length, vias, _), box = estimates[name, layer], zones[name][0]
        rows.append([name, layer, f"{entry['raw'] / 1000:.1f}", f"{100 * entry['signal']:.1f}%", f"{100 * entry['via']:.2f}%",
                     f"{entry['supply'] / 1000:.1f}", f"{length / 1000:.1f}", f"{length / entry['supply']:.2f}"])
        for _, wires in columns:
            value = clipped(wires[layer], box)
            rows[-1] += [f"{value / 1000:.1f}", f"{value / entry['supply']:.2f}", percent(length, value)]
        if router:
            rows[-1] += [f"{router['layers'][layer]['usage']:.2f}%", f"{router['layers'][layer]['overflow']:.0f}"]
        if measured:
            count = inside(measured["vias"][layer], box)
            via_rows.append([name, layer, count, f"{vias:.0f}", percent(vias, count), inside(measured["through"][layer], box)])
    show(["region", "layer", "tracks mm", "signal", "via", "supply mm", "predicted mm", "predicted/supply"] +
         [f"{kind}{suffix}" for kind, _ in columns for suffix in (" mm", "/supply", " error")] +
         (["router usage", "router overflow"] if router else []), rows)
    if measured:
        show(["region", "vias onto", "routed", "predicted", "error", "routed stacked through"], via_rows)
    if router:
        router_summary(table, estimates, zones, layers, router, guides)
    if congestion is not None:
        congestion_by_region(congestion, zones)


def router_summary(table, estimates, zones, layers, router, guides):
    # Set the whole block's prediction beside the router's own figures per layer
    rows = []
    for layer in layers:
        entry, layer_rows = table["block", layer], [name for name, (_, names) in zones.items() if layer in names]
        ratios = {name: estimates[name, layer][0] / table[name, layer]["supply"] for name in layer_rows}
        highest = max(ratios, key=ratios.get)
        row = [layer, f"{entry['supply'] / 1000:.1f}", f"{estimates['block', layer][0] / 1000:.1f}",
               f"{estimates['block', layer][0] / entry['supply']:.2f}", highest, f"{ratios[highest]:.2f}"]
        if guides:
            length = clipped(guides[layer], entry["box"])
            row += [f"{length / 1000:.1f}", f"{length / entry['supply']:.2f}"]
        figures = router["layers"][layer]
        rows.append(row + [f"{figures['resource']:.0f}", f"{figures['demand']:.0f}", f"{figures['usage']:.2f}%",
                           f"{figures['max'][0]:.0f} / {figures['max'][1]:.0f}", f"{figures['overflow']:.0f}"])
    show(["layer", "supply mm", "predicted mm", "predicted/supply", "highest region", "its ratio"] +
         (["guide mm", "guide/supply"] if guides else []) +
         ["router resource", "router demand", "router usage", "max H / V", "router overflow"], rows)
    if router["tightest"]:
        print(f"router: {router['tightest']}")
        print()


def congestion_by_region(entries, zones):
    # Sum the router's overflow by the region that holds each gcell's centre
    rows = []
    for name, (box, _) in list(zones.items()) + [("all gcells", ((-math.inf, -math.inf, math.inf, math.inf), None))]:
        totals = {"vertical": 0, "horizontal": 0}
        for direction, overflow, x, y in entries:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                totals[direction] += overflow
        rows.append([name, totals["vertical"], totals["horizontal"]])
    show(["region", "vertical overflow", "horizontal overflow"], rows)


def calibrate(arguments, lef, layers):
    placed, zones, maps = begin(arguments.placed, lef, layers)
    routed = read_def(arguments.routed, lef, True)
    regions(routed, layers)
    measured, pins = measure(routed, lef, layers), maps["pins"].sum()
    factors = {"note": "generated file, written by the command below", "generated_by": shlex.join(["python3"] + sys.argv),
               "routing_efficiency": ROUTING_EFFICIENCY, "layers": layers, "length": {}, "vias": {}, "through": {}}

    # Fit each layer's share of the spread length, apart over the macros, and its vias per pin
    for layer in layers:
        wires = measured["wires"][layer]
        over = sum(clipped(wires, block) for block in routed["blocks"])
        total = float((wires[:, 3] - wires[:, 1] + wires[:, 4] - wires[:, 2]).sum())
        open_area, over_macros = (grid.sum() for grid in maps[layer])
        factors["length"][layer] = [(total - over) / open_area, over / over_macros if over_macros else 0.0]
        factors["vias"][layer] = len(measured["vias"][layer]) / pins
        factors["through"][layer] = len(measured["through"][layer]) / pins
        say(f"{layer}: routed {total / 1000:.1f} mm, {over / 1000:.1f} mm of it over macros, {len(measured['vias'][layer])} vias "
            f"from below, {len(measured['through'][layer])} stacked through")
    with open(arguments.factors, "w") as handle:
        handle.write(json.dumps(factors, indent=2) + "\n")
    say(f"wrote {arguments.factors}")
    show(["layer", "open", "over macros", "vias per pin", "stacked per pin", "via pad um2"],
         [[layer] + [f"{value:.4f}" for value in factors["length"][layer] + [factors["vias"][layer], factors["through"][layer],
                                                                              via_pad(lef, layer)]] for layer in layers])
    report(lef, factors, placed, zones, maps, measured=measured)


def predict(arguments, lef, layers):
    factors = json.loads(read_text(arguments.factors))
    design, zones, maps = begin(arguments.placed, lef, factors["layers"])
    guides = read_guides(arguments.guide, design["units"], lef, factors["layers"]) if arguments.guide else None
    routed = read_def(arguments.routed, lef, True) if arguments.routed else None
    if routed:
        regions(routed, factors["layers"])
    router = read_router_log(arguments.router_log, factors["layers"]) if arguments.router_log else None
    congestion = read_congestion(arguments.congestion) if arguments.congestion else None
    if router and congestion is not None:
        total = sum(overflow for _, overflow, _, _ in congestion)
        if total != sum(entry["overflow"] for entry in router["layers"].values()):
            fail(f"{arguments.congestion} holds {total} tracks of overflow and {arguments.router_log} does not, "
                 "so they come from different runs")
    report(lef, factors, design, zones, maps, guides, routed and measure(routed, lef, factors["layers"]), router, congestion)


def guide_runs(path, units, layers):
    # Read the guides net by net, keeping the boxes on the given layers
    runs, net, inside_net = {layer: [] for layer in layers}, None, False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words == ["("] and net and not inside_net:
            inside_net = True
        elif words == [")"] and inside_net:
            net, inside_net = None, False
        elif len(words) == 1 and not inside_net:
            net = words[0]
        elif len(words) == 5 and inside_net and all(re.fullmatch(r"-?\d+", word) for word in words[:4]):
            if words[4] in runs:
                runs[words[4]].append((net, *(int(word) / units for word in words[:4])))
        else:
            fail(f"unparsed guide line {number} of {path}: {line.strip()}")
    if inside_net or not any(runs.values()):
        fail(f"no complete guides in {path}")
    return runs


def cuts(arguments, lef, layers):
    design = read_def(arguments.placed, lef, False)
    regions(design, layers)
    kind, rows = macro_rows(design, "the layout cannot be cut")
    vertical = [layer for layer in layers if lef["layers"][layer]["vertical"]]
    core, row_height = design["core"], lef["row"]

    # Take a cut through each row of macros and across each space between them
    # A cut sits in the middle of a cell row, clear of the supply rails and of
    # the router's gcell edges.
    lines = [(f"through {row['name']}", row["y0"], row["y1"]) for row in rows]
    lines += [(name, box[1], box[3]) for name, box in row_spaces(design, kind, rows)]
    lines = [(name, core[1] + (math.floor(((low + high) / 2 - core[1]) / row_height) + 0.5) * row_height)
             for name, low, high in sorted(lines, key=lambda line: line[1])]

    # Count the nets with pins on both sides of each cut
    offsets, extents = {}, []
    for net in design["nets"]:
        points = net_points(design, lef, net, offsets)
        if len(points) > 1:
            extents.append((min(y for _, y in points), max(y for _, y in points)))
    extents = np.array(extents)
    say(f"{len(extents)} nets with two or more pins in {arguments.placed}")

    # Count the tracks along each cut, those over macros and those left free
    free, blocked = {}, {}
    for layer in vertical:
        grid, (xs, ys) = free_grid(design, lef, layer), axes(design, layer)
        i0, i1 = span(core[0], core[2], xs, False)
        positions = xs[0] + xs[2] * np.arange(i0, i1)
        for name, y in lines:
            under = np.zeros(len(positions), bool)
            for x0, y0, x1, y1 in design["blocks"]:
                if y0 <= y <= y1:
                    under |= (positions >= x0) & (positions <= x1)
            blocked[name] = (i1 - i0, int(under.sum()))
            free[name, layer] = int(grid[i0:i1, min(ys[1] - 1, max(0, round((y - ys[0]) / ys[2])))].sum())
        say(f"{layer}: free tracks along {len(lines)} cuts counted")

    # Count the guides and the routed wires across each cut
    sources = []
    if arguments.guide:
        runs = guide_runs(arguments.guide, design["units"], vertical)
        counts = {}
        for layer in vertical:
            boxes = runs[layer]
            for name, y in lines:
                if any(abs(box[2] - y) < 1e-6 or abs(box[4] - y) < 1e-6 for box in boxes):
                    fail(f"cut {name} at y {y:.2f} lies on a guide edge in {arguments.guide}")
                counts[name, layer] = len({(net, x0) for net, x0, y0, _, y1 in boxes if y0 < y < y1})
        sources.append(("guide", counts))
        say(f"read the guides of {arguments.guide}")
    if arguments.routed:
        routed = read_def(arguments.routed, lef, True)
        wires, counts = routed["wires"], {}
        for layer in vertical:
            upright = wires[(wires[:, 0] == lef["layers"][layer]["index"]) & (wires[:, 1] == wires[:, 3])]
            for name, y in lines:
                counts[name, layer] = int(((upright[:, 2] < y) & (upright[:, 4] > y)).sum())
        sources.append(("routed", counts))

    # Report each cut's crossings against its tracks
    last = vertical[-1]
    table = []
    for name, y in lines:
        bits = int(((extents[:, 0] < y) & (extents[:, 1] > y)).sum())
        row = [name, f"{y:.2f}", blocked[name][0], blocked[name][1]] + [free[name, layer] for layer in vertical]
        row += [bits, f"{bits / free[name, last]:.2f}" if free[name, last] else "--"]
        for _, counts in sources:
            row += [counts[name, layer] for layer in vertical]
            row += [f"{counts[name, last] / free[name, last]:.2f}" if free[name, last] else "--"]
        table.append(row)
    show(["cut", "y um", "tracks", "over macros"] + [f"{layer} free" for layer in vertical] + ["bits", f"bits/{last}"] +
         [f"{kind} {layer}" for kind, _ in sources for layer in vertical + [f"{last}/free"]], table)


def main():
    parser = argparse.ArgumentParser(description="Routing supply against demand, per layer and region")
    parser.add_argument("command", choices=["calibrate", "predict", "compare", "cuts"])
    parser.add_argument("--placed", required=True, help="placed or global-placement DEF")
    parser.add_argument("--routed", help="routed DEF (calibrate, compare)")
    parser.add_argument("--guide", help="global-route guides (compare, cuts)")
    parser.add_argument("--router-log", help="global-route log with its final congestion report (compare)")
    parser.add_argument("--congestion", help="global-route congestion report, summed by region (compare)")
    parser.add_argument("--factors", help="fitted factors, written by calibrate and read by predict and compare")
    parser.add_argument("--layers", nargs="+", default=["Metal2", "Metal3", "Metal4", "Metal5"], help="calibrate only")
    parser.add_argument("--lef", nargs="+", help="LEF files (default: the kit's, under PDK_ROOT)")
    arguments = parser.parse_args()
    measured = bool(arguments.guide or arguments.routed or arguments.router_log or arguments.congestion)
    if {"calibrate": not arguments.routed or arguments.guide or arguments.router_log or arguments.congestion,
            "predict": measured, "compare": not measured,
            "cuts": arguments.router_log or arguments.congestion}[arguments.command]:
        fail("calibrate takes --routed, predict no routed input, compare one or more, cuts --guide or --routed or neither")
    if arguments.command != "cuts" and not arguments.factors:
        fail(f"{arguments.command} takes --factors")
    if not arguments.lef and not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set and no --lef is given")
    try:
        lef = read_lef(arguments.lef or [os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref", path) for path in KIT_LEFS])
        for layer in arguments.layers:
            if layer not in lef["layers"]:
                fail(f"{layer} is not a routing layer of the LEF files")
        {"calibrate": calibrate, "cuts": cuts}.get(arguments.command, predict)(arguments, lef, arguments.layers)
    except (AttributeError, IndexError, KeyError, ValueError) as error:
        fail(f"unparsed input ({type(error).__name__}: {error})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
