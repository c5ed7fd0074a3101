#!/usr/bin/env python3
# Routing demand across the SRAM columns
"""Count the nets that the global routes carry across each SRAM column.

For each column a vertical cut is taken through the macros' middle. Every
horizontal route guide that spans the cut counts one track on its layer, in the
band where it crosses: over the south macro, in the corridor between the two
macros, or over the north macro. Supply is the band's height over the layer's
track pitch. The figures read a placed or routed DEF and the route guides
that global routing wrote.
"""

import argparse
import re
import sys

PITCH = {"Metal3": 0.42, "Metal5": 0.42}
SRAM_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SRAM_LENGTH = 784.48
SRAM_WIDTH = 118.78


def read_macros(def_path):
    """Return (units, [(name, x, y, w, h)]) of the upright 256x64 macros."""
    units = None
    macros = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+" + SRAM_MASTER + r"\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            found = pattern.match(line)
            if found:
                name, x, y, orient = found.groups()
                upright = orient in ("E", "W", "FE", "FW")
                width, height = (SRAM_WIDTH, SRAM_LENGTH) if upright else (SRAM_LENGTH, SRAM_WIDTH)
                macros.append((name, int(x) / units, int(y) / units, width, height))
    if units is None or not macros:
        sys.exit(f"route_cuts: no units or no {SRAM_MASTER} in {def_path}")
    return units, macros


def read_guides(guide_path, units, layers):
    """Yield (net, layer, x1, y1, x2, y2) in microns for the horizontal layers."""
    net = None
    with open(guide_path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text == "(":
                continue
            if text == ")":
                net = None
                continue
            fields = text.split()
            if len(fields) == 5 and net is not None:
                if fields[4] in layers:
                    x1, y1, x2, y2 = (int(value) / units for value in fields[:4])
                    yield net, fields[4], x1, y1, x2, y2
            elif len(fields) == 1:
                net = fields[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guide", required=True)
    arguments = parser.parse_args()

    units, macros = read_macros(arguments.def_path)

    # Pair the macros of each column, south first
    columns = {}
    for name, x, y, width, height in macros:
        columns.setdefault(round(x, 2), []).append((y, height, width, name))
    cuts = []
    for x, stack in sorted(columns.items()):
        stack.sort()
        if len(stack) != 2:
            sys.exit(f"route_cuts: column at x {x} holds {len(stack)} macros, expected 2")
        (south_y, south_h, width, south_name), (north_y, north_h, _, north_name) = stack
        bands = {
            "south macro": (south_y, south_y + south_h),
            "corridor": (south_y + south_h, north_y),
            "north macro": (north_y, north_y + north_h),
        }
        cuts.append((x + width / 2, south_name, north_name, bands))

    # Count the nets across each cut and band
    crossings = {}
    for net, layer, x1, y1, x2, y2 in read_guides(arguments.guide, units, PITCH):
        for index, (cut, _, _, bands) in enumerate(cuts):
            if not x1 < cut < x2:
                continue
            middle = (y1 + y2) / 2
            for band, (low, high) in bands.items():
                if low <= middle < high:
                    crossings.setdefault((index, band, layer), set()).add(net)

    # Report demand against supply
    print(f"{'column cut x':>12}  {'band':<12}  {'layer':<6}  {'nets':>5}  {'tracks':>6}  {'use':>5}")
    for index, (cut, south_name, north_name, bands) in enumerate(cuts):
        for band, (low, high) in bands.items():
            for layer, pitch in PITCH.items():
                nets = len(crossings.get((index, band, layer), ()))
                tracks = int((high - low) / pitch)
                print(f"{cut:12.1f}  {band:<12}  {layer:<6}  {nets:5d}  {tracks:6d}  {100.0 * nets / tracks:4.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
