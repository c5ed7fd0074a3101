#!/usr/bin/env python3
"""Tables of a metal change for its record (runs/eco_cr1.rst).

  table  the patch's spare cells: cluster, region, function, the nets that
         each pin joins, and the distance from the spare to the nearest other
         cell of each net (Manhattan, between cell origins, um), read from the
         patched DEF
  paths  the worst setup and hold slack of the changed paths, before and
         after, from two sign-off timing folders (timing/MODE/CORNER/sta.tsv),
         for each --group: the paths that start or end at a matching pin,
         port or instance (fnmatch patterns; the first group that matches
         takes a path)

Both print reStructuredText tables. A missing input or an unparsed line fails.
"""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_scratch  # noqa: E402


def table(args):
    start = eco_scratch.Def(args.start_def)
    patched = eco_scratch.Def(args.def_file)
    spares = []
    connects = {}
    for raw in open(args.patch):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "spare":
            spares.append((words[1], words[2], words[3], " ".join(words[4:])))
        elif words[0] == "connect":
            connects.setdefault(words[1], []).append(words[2])
    pins = patched.pin_nets()
    members = {}
    for name, net in patched.nets.items():
        members[name] = [eco_scratch.unescape(cell) for cell, _ in net["connections"] if cell != "PIN"]
    rows = []
    for cell, cluster, region, function in spares:
        x0, y0 = patched.components[cell]
        joins = []
        for pin in connects.get(cell, []):
            net = pins.get((cell, pin))
            if net is None:
                raise SystemExit(f"eco_report: FAIL: {cell}/{pin} is on no net of {args.def_file}")
            others = [patched.components[c] for c in members[net] if c != cell and c in patched.components]
            distance = min(abs(x - x0) + abs(y - y0) for x, y in others) / 1000 if others else 0.0
            joins.append(f"{pin}: {net} ({distance:.1f})")
        rows.append((cell.replace("spare_", ""), cluster, region, function, "; ".join(joins)))
    print_table(["spare cell", "cluster", "region", "function in CR1", "pin: net (distance to its nearest other cell, um)"], rows)


def read_slacks(path):
    if not os.path.isfile(path):
        raise SystemExit(f"eco_report: FAIL: {path} is missing")
    rows = []
    for line in open(path):
        if not line.startswith("slack\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            raise SystemExit(f"eco_report: FAIL: unparsed line in {path}: {line[:80]}")
        _, side, check, _, slack, end, start = fields
        rows.append((side, check, float(slack), end, start))
    if not rows:
        raise SystemExit(f"eco_report: FAIL: no slack lines in {path}")
    return rows


def paths(args):
    groups = []
    for entry in args.group:
        label, _, patterns = entry.partition("=")
        if not patterns:
            raise SystemExit(f"eco_report: FAIL: --group wants LABEL=PATTERN[|PATTERN], not {entry}")
        groups.append((label, patterns.split("|")))

    def chosen(end, start):
        """A group's label if the path's endpoint or startpoint (pin, or its instance) matches."""
        names = {end, start, end.rsplit("/", 1)[0], start.rsplit("/", 1)[0]}
        for label, patterns in groups:
            if any(fnmatch.fnmatchcase(name, pattern) for name in names for pattern in patterns):
                return label
        return None

    out = []
    for corner in args.corners:
        worst = {}
        for label, folder in (("before", args.before), ("after", args.after)):
            for side, check, slack, end, start in read_slacks(os.path.join(folder, args.mode, corner, "sta.tsv")):
                group = chosen(end, start)
                if group is None or check not in ("setup", "hold", "output setup", "output hold"):
                    continue
                key = (group, "setup" if side == "max" else "hold")
                entry = worst.setdefault(key, {})
                if label not in entry or slack < entry[label][0]:
                    entry[label] = (slack, end)
        for (group, check), entry in sorted(worst.items()):
            before = entry.get("before", (None, ""))
            after = entry.get("after", (None, ""))
            out.append((corner.split("_")[0], check, group,
                        "--" if before[0] is None else f"{before[0]:+.3f}",
                        "--" if after[0] is None else f"{after[0]:+.3f}", after[1]))
    if not out:
        raise SystemExit("eco_report: FAIL: no changed path found")
    print_table(["corner", "check", "paths of", "before, ns", "after, ns", "worst endpoint after"], out)


def print_table(head, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(head, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(value).ljust(width) for value, width in zip(head, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="step", required=True)
    one = sub.add_parser("table")
    one.add_argument("--patch", required=True)
    one.add_argument("--def", dest="def_file", required=True)
    one.add_argument("--start-def", required=True)
    two = sub.add_parser("paths")
    two.add_argument("--before", required=True, help="timing folder of the start's sign-off")
    two.add_argument("--after", required=True, help="timing folder of the patched layout's sign-off")
    two.add_argument("--mode", default="func")
    two.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
    two.add_argument("--group", nargs="+", required=True,
                     help="LABEL=PATTERN[|PATTERN]: paths that start or end at a matching pin or instance")
    args = parser.parse_args()
    table(args) if args.step == "table" else paths(args)


if __name__ == "__main__":
    main()
