#!/usr/bin/env python3
"""Decoupling and filler cells of a routed DEF, by standard-cell region.

Regions follow the macro columns (doc/plan.rst, Floorplan): the west strip,
channels A, B and C, the east strip, and the corridor between the south and
north macros (with the gap between back-to-back columns). Cell sizes come
from the kit's LEF files. Fails on a DEF or LEF that it cannot read.
"""

import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
STDCELL_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
SRAM_LEFS = [os.path.join(KIT, "sg13g2_sram", "lef", name + ".lef")
             for name in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist")]
# Macros of the six columns, west to east (flow/floorplan.tcl)
COLUMNS = ["u_site0.u_sram.u_macro", "u_site2.u_sram.u_macro", "u_site4.u_sram.u_macro",
           "u_site6.u_sram.u_macro", "u_accum.u_acc0.u_macro", "u_accum.u_acc2.u_macro"]
REGIONS = ["west", "chan_a", "chan_b", "chan_c", "corridor", "east"]
DECAP = re.compile(r"^sg13g2_decap_\d+$")
FILL = re.compile(r"^sg13g2_fill_\d+$")


class Failed(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failed(f"missing LEF {path}")
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        raise Failed("no cell sizes in the LEF files")
    return sizes


def read_def(path):
    if not os.path.isfile(path):
        raise Failed(f"missing DEF {path}")
    units = None
    components = []
    expected = None
    inside = False
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                expected = int(line.split()[1])
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                match = placed.match(line)
                if not match:
                    raise Failed(f"unplaced or unparsed component: {line.strip()[:80]}")
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    if units is None or expected is None:
        raise Failed(f"{path} has no UNITS or COMPONENTS section")
    if len(components) != expected:
        raise Failed(f"{path}: {len(components)} components read, {expected} declared")
    return units, components


def report(def_path):
    sizes = lef_sizes([STDCELL_LEF] + SRAM_LEFS)
    units, components = read_def(def_path)
    boxes = {}
    for name, master, x, y, orient in components:
        if name in COLUMNS:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x / units, x / units + width)
    missing = [name for name in COLUMNS if name not in boxes]
    if missing:
        raise Failed(f"macros not found: {missing}")
    edges = [boxes[name] for name in COLUMNS]

    def region(x):
        if x < edges[0][0]:
            return "west"
        if edges[0][1] <= x < edges[1][0]:
            return "chan_a"
        if edges[2][1] <= x < edges[3][0]:
            return "chan_b"
        if edges[4][1] <= x < edges[5][0]:
            return "chan_c"
        if x >= edges[5][1]:
            return "east"
        return "corridor"

    table = {name: {"decap": {}, "decap_area": 0.0, "fill_area": 0.0, "cell_area": 0.0} for name in REGIONS}
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise Failed(f"no LEF size of {master}")
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            continue
        row = table[region(x / units + width / 2)]
        area = width * height
        if DECAP.match(master):
            row["decap"][master] = row["decap"].get(master, 0) + 1
            row["decap_area"] += area
        elif FILL.match(master):
            row["fill_area"] += area
        else:
            row["cell_area"] += area
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    args = parser.parse_args()
    try:
        table = report(args.def_path)
    except Failed as fault:
        print(f"decap_report: FAIL: {fault}")
        return 1
    print(f"decap_report: {args.def_path}")
    print(f"{'region':<10}{'decap_8':>9}{'decap_4':>9}{'decap um2':>12}{'fill um2':>11}{'cells um2':>12}"
          f"{'decap share':>13}")
    totals = {"decap_8": 0, "decap_4": 0, "decap_area": 0.0, "fill_area": 0.0, "cell_area": 0.0}
    for name in REGIONS:
        row = table[name]
        d8 = row["decap"].get("sg13g2_decap_8", 0)
        d4 = row["decap"].get("sg13g2_decap_4", 0)
        other = set(row["decap"]) - {"sg13g2_decap_8", "sg13g2_decap_4"}
        if other:
            print(f"decap_report: FAIL: other decoupling cells in {name}: {sorted(other)}")
            return 1
        rows_area = row["decap_area"] + row["fill_area"] + row["cell_area"]
        share = 100.0 * row["decap_area"] / rows_area if rows_area else 0.0
        print(f"{name:<10}{d8:>9}{d4:>9}{row['decap_area']:>12.0f}{row['fill_area']:>11.0f}"
              f"{row['cell_area']:>12.0f}{share:>12.1f}%")
        totals["decap_8"] += d8
        totals["decap_4"] += d4
        for key in ("decap_area", "fill_area", "cell_area"):
            totals[key] += row[key]
    rows_area = totals["decap_area"] + totals["fill_area"] + totals["cell_area"]
    print(f"{'total':<10}{totals['decap_8']:>9}{totals['decap_4']:>9}{totals['decap_area']:>12.0f}"
          f"{totals['fill_area']:>11.0f}{totals['cell_area']:>12.0f}"
          f"{100.0 * totals['decap_area'] / rows_area:>12.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
