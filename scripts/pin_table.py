#!/usr/bin/env python3
# Pin table of a routed DEF

import argparse
import csv
import re
import sys

# A pin centre farther than this from every die edge is not on the boundary
EDGE_TOLERANCE_UM = 1.0

# DEF orientations as (x, y) -> (x', y') on a shape's offsets
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Failure(Exception):
    pass


def read_pins(path):
    """Units, die box and the pin statements of a DEF"""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    pins = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins):
        raise Failure(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)
    statements = [item.strip() for item in pins.group(2).split(";") if item.strip()]
    if len(statements) != int(pins.group(1)):
        raise Failure(f"{path}: PINS declares {pins.group(1)} pins, found {len(statements)}")
    return scale, box, statements


def pin_row(statement, scale, box):
    """Name, direction, edge, layer and centre of one signal pin, or None for a supply"""
    name = re.match(r"- (\S+)", statement)
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    use = re.search(r"\+ USE (\w+)", statement)
    if not (name and direction):
        raise Failure(f"unreadable pin: {statement[:80]}")
    name = name.group(1).replace("\\", "")
    if use and use.group(1) in ("POWER", "GROUND"):
        return None
    if statement.count("+ PORT") > 1:
        raise Failure(f"{name} has more than one port")
    shapes = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if not shapes or not place:
        raise Failure(f"{name} has no placed shape")
    layers = {shape[0] for shape in shapes}
    if len(layers) != 1:
        raise Failure(f"{name} has shapes on {', '.join(sorted(layers))}")
    turn = ORIENTATIONS[place.group(3)]
    corners = []
    for _, x1, y1, x2, y2 in shapes:
        corners += [turn(int(x1), int(y1)), turn(int(x2), int(y2))]
    x = (int(place.group(1)) + (min(c[0] for c in corners) + max(c[0] for c in corners)) / 2) / scale
    y = (int(place.group(2)) + (min(c[1] for c in corners) + max(c[1] for c in corners)) / 2) / scale
    distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > EDGE_TOLERANCE_UM:
        raise Failure(f"{name} at ({x:.3f}, {y:.3f}) um lies {distances[edge]:.3f} um inside the die")
    return [name, direction.group(1).lower(), edge, layers.pop(), f"{x:.3f}", f"{y:.3f}"]


HEAD = ["name", "direction", "edge", "layer", "x_um", "y_um"]


def table_of(def_path):
    scale, box, statements = read_pins(def_path)
    rows = []
    skipped = []
    for statement in statements:
        row = pin_row(statement, scale, box)
        if row is None:
            skipped.append(statement.split()[1])
        else:
            rows.append(row)
    return rows, skipped


def read_table(path):
    """A committed pin table: comment lines, then the head and one row per pin"""
    try:
        with open(path) as source:
            lines = [line for line in source if not line.startswith("#")]
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    rows = list(csv.reader(lines))
    if not rows or rows[0] != HEAD:
        raise Failure(f"{path}: the head is not {','.join(HEAD)}")
    for row in rows[1:]:
        if len(row) != len(HEAD):
            raise Failure(f"{path}: unreadable row {row}")
    return rows[1:]


def compare(rows, committed):
    """Differences between a layout's pins and a committed table, every field exactly"""
    found = {row[0]: row for row in rows}
    wanted = {row[0]: row for row in committed}
    faults = [f"{name} missing" for name in sorted(wanted) if name not in found]
    faults += [f"{name} not in the table" for name in sorted(found) if name not in wanted]
    for name in sorted(set(found) & set(wanted)):
        if found[name] != wanted[name]:
            faults.append(f"{name} is {','.join(found[name][1:])}, the table has {','.join(wanted[name][1:])}")
    return faults


def self_test(def_path, table_path):
    """A table with one pin moved by one track must fail the comparison; the table as committed must pass"""
    rows, _ = table_of(def_path)
    committed = read_table(table_path)
    moved = [list(row) for row in committed]
    moved[0][5] = f"{float(moved[0][5]) + 0.42:.3f}"
    if compare(rows, committed):
        print("pin_table: FAIL self-test: the layout differs from the committed table", flush=True)
        return 1
    if not compare(rows, moved):
        print("pin_table: FAIL self-test: a table with a pin moved by 0.42 um passed", flush=True)
        return 1
    print(f"pin_table: PASS self-test: {moved[0][0]} moved by 0.42 um in a copy of the table failed, "
          "the table as committed passed", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write the signal pins of a DEF as a CSV table, "
                                     "or compare them with a committed one")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", help="write the table here")
    parser.add_argument("--comment", default="", help="a comment line at the head of the written table")
    parser.add_argument("--compare", help="committed table that every signal pin must equal")
    parser.add_argument("--self-test", action="store_true", help="with --compare: a moved pin must fail")
    arguments = parser.parse_args()
    if not (arguments.out or arguments.compare):
        parser.error("give --out or --compare")
    try:
        if arguments.self_test:
            if not arguments.compare:
                parser.error("--self-test needs --compare")
            return self_test(arguments.def_path, arguments.compare)
        rows, skipped = table_of(arguments.def_path)
        if arguments.compare:
            faults = compare(rows, read_table(arguments.compare))
            if faults:
                print(f"pin_table: FAIL {len(faults)} pins differ from {arguments.compare}: "
                      + "; ".join(faults[:8]), flush=True)
                return 1
            print(f"pin_table: PASS {len(rows)} signal pins equal {arguments.compare} "
                  "(name, direction, edge, layer, centre)", flush=True)
            return 0
    except Failure as error:
        print(f"pin_table: FAIL {error}", flush=True)
        return 1
    with open(arguments.out, "w", newline="") as target:
        if arguments.comment:
            target.write(f"# {arguments.comment}\n")
        writer = csv.writer(target)
        writer.writerow(HEAD)
        writer.writerows(rows)
    edges = {edge: sum(1 for row in rows if row[2] == edge) for edge in ("west", "south", "east", "north")}
    print(f"pin_table: {len(rows)} signal pins written to {arguments.out} "
          f"({', '.join(f'{count} {edge}' for edge, count in edges.items())}); "
          f"supply pins left out: {', '.join(skipped) or 'none'}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
