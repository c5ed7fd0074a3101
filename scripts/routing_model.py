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
    design = {"path": path, "units": units, "tracks": {}, "macros": {}, "blocks": [], "cells": {}, "pins": {},
              "vias": dict(lef["vias"], **def_vias(text, units, path))}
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
            fail(f"{south} and {north} do not form a column in {design['path']}")
        columns.append((sx0, sy0, sx1, ny1))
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
    for layer in layers:
        length = vertical if lef["layers"][layer]["vertical"] else horizontal
        maps[layer] = (length * (1 - macro), length * macro)
    return maps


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
                table[name, layer] = {"raw": tracks.size * step, "signal": tracks.mean(), "via": impact,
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


def report(lef, factors, design, zones, maps, guides=None, measured=None):
    estimates = {(name, layer): predicted(maps, factors, box, layer) for name, (box, names) in zones.items() for layer in names}
    table = supply(design, lef, zones, {key: value[2] for key, value in estimates.items()})
    columns = ([("guide", guides)] if guides else []) + ([("routed", measured["wires"])] if measured else [])
    rows, via_rows = [], []
    for (name, layer), entry in table.items():
        (length, vias, _), box = estimates[name, layer], zones[name][0]
        rows.append([name, layer, f"{entry['raw'] / 1000:.1f}", f"{100 * entry['signal']:.1f}%", f"{100 * entry['via']:.2f}%",
                     f"{entry['supply'] / 1000:.1f}", f"{length / 1000:.1f}", f"{length / entry['supply']:.2f}"])
        for _, wires in columns:
            value = clipped(wires[layer], box)
            rows[-1] += [f"{value / 1000:.1f}", f"{value / entry['supply']:.2f}", percent(length, value)]
        if measured:
            count = inside(measured["vias"][layer], box)
            via_rows.append([name, layer, count, f"{vias:.0f}", percent(vias, count), inside(measured["through"][layer], box)])
    show(["region", "layer", "tracks mm", "signal", "via", "supply mm", "predicted mm", "predicted/supply"] +
         [f"{kind}{suffix}" for kind, _ in columns for suffix in (" mm", "/supply", " error")], rows)
    if measured:
        show(["region", "vias onto", "routed", "predicted", "error", "routed stacked through"], via_rows)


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
    report(lef, factors, design, zones, maps, guides, routed and measure(routed, lef, factors["layers"]))


def main():
    parser = argparse.ArgumentParser(description="Routing supply against demand, per layer and region")
    parser.add_argument("command", choices=["calibrate", "predict", "compare"])
    parser.add_argument("--placed", required=True, help="placed or global-placement DEF")
    parser.add_argument("--routed", help="routed DEF (calibrate, compare)")
    parser.add_argument("--guide", help="global-route guides (compare)")
    parser.add_argument("--factors", required=True, help="fitted factors, written by calibrate and read otherwise")
    parser.add_argument("--layers", nargs="+", default=["Metal2", "Metal3", "Metal4", "Metal5"], help="calibrate only")
    parser.add_argument("--lef", nargs="+", help="LEF files (default: the kit's, under PDK_ROOT)")
    arguments = parser.parse_args()
    measured = bool(arguments.guide or arguments.routed)
    if {"calibrate": not arguments.routed or arguments.guide, "predict": measured, "compare": not measured}[arguments.command]:
        fail("calibrate takes --routed, predict neither --routed nor --guide, compare either or both")
    if not arguments.lef and not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set and no --lef is given")
    try:
        lef = read_lef(arguments.lef or [os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref", path) for path in KIT_LEFS])
        for layer in arguments.layers:
            if layer not in lef["layers"]:
                fail(f"{layer} is not a routing layer of the LEF files")
        (calibrate if arguments.command == "calibrate" else predict)(arguments, lef, arguments.layers)
    except (AttributeError, IndexError, KeyError, ValueError) as error:
        fail(f"unparsed input ({type(error).__name__}: {error})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
