#!/usr/bin/env python3
"""Hold cells and wire length of the scan chains"""

import argparse
import collections
import os
import re
import sys

CELL_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef",
                        "sg13g2_stdcell.lef")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|clkbuf|dlygate|inv|clkinv)")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")
CLOCK_GATE = re.compile(r"lgcp")


def fail(message):
    sys.exit(f"chain_hold: {message}")


def read_cells(lef_path):
    """Return {master: (width, height, {pin: (x, y)})} from the cell LEF."""
    cells = {}
    master = pin = None
    with open(lef_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                master = fields[1]
                cells[master] = [0.0, 0.0, {}]
            elif master and fields[0] == "SIZE":
                cells[master][0] = float(fields[1])
                cells[master][1] = float(fields[3])
            elif master and fields[0] == "PIN":
                pin = fields[1]
            elif master and pin and fields[0] == "RECT" and pin not in cells[master][2]:
                x1, y1, x2, y2 = (float(value) for value in fields[1:5])
                cells[master][2][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    if not cells:
        fail(f"no cells in {lef_path}")
    return cells


def read_def(def_path):
    """Return units, {inst: (master, x, y, orient)} and {net: [(inst, pin)]}."""
    units = None
    insts = {}
    nets = {}
    section = None
    net = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    unplaced = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(\+\s+UNPLACED\s*)?;?\s*$")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                continue
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                found = component.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    insts[name] = (master, int(x), int(y), orient)
                elif line.lstrip().startswith("-"):
                    other = unplaced.match(line)
                    if not other:
                        fail(f"cannot read component line '{line.strip()}' in {def_path}")
                    insts[other.group(1)] = (other.group(2), None, None, "N")
            elif section == "nets":
                text = line.strip()
                if text.startswith("- "):
                    net = text.split()[1]
                    nets[net] = []
                    text = text[len(net) + 2:]
                if net is None:
                    continue
                head = text.split("+", 1)[0]
                for inst, pin in connection.findall(head):
                    if inst != "PIN":
                        nets[net].append((inst, pin))
                if "+" in text or text.endswith(";"):
                    net = None
    if units is None or not insts or not nets:
        fail(f"{def_path} has no units, components or nets")
    return units, insts, nets


def read_chains(path):
    """Return [(clock, [flop])] in chain order."""
    chains = []
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^chain (\d+) (\S+) (\d+)$", line)
            member = re.match(r"^  (\S+)$", line)
            if header:
                chains.append((header.group(2), int(header.group(3)), []))
            elif member and chains:
                chains[-1][2].append(member.group(1))
            elif line.strip():
                fail(f"cannot read '{line.rstrip()}' in {path}")
    for clock, count, flops in chains:
        if count != len(flops):
            fail(f"a chain of {path} holds {len(flops)} flops, its header says {count}")
    if not chains:
        fail(f"no chains in {path}")
    return [(clock, flops) for clock, count, flops in chains]


class Layout:
    def __init__(self, def_path, cells):
        self.units, self.insts, self.nets = read_def(def_path)
        self.cells = cells
        self.net_of = {}
        self.driver = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                master = self.insts.get(inst, ("",))[0]
                if master in cells and pin in ("X", "Y", "Q", "GCLK", "Q_N"):
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.insts[inst][0]

    def area(self, inst):
        width, height, _ = self.cells[self.master(inst)]
        return width * height

    def pin_point(self, inst, pin):
        master, x, y, orient = self.insts[inst]
        width, height, pins = self.cells[master]
        px, py = pins[pin]
        if orient in ("FN", "S"):
            px = width - px
        if orient in ("FS", "S"):
            py = height - py
        return x / self.units + px, y / self.units + py

    def back_through_buffers(self, inst, pin):
        """Return (source inst, [cells passed]) from an input pin back to a non-buffer driver."""
        passed = []
        for _ in range(64):
            net = self.net_of.get((inst, pin))
            if net is None or net not in self.driver:
                return None, passed
            inst, _ = self.driver[net]
            if not PASS_THROUGH.match(self.master(inst)):
                return inst, passed
            passed.append(inst)
            pin = "A"
        fail(f"buffer walk from {inst} does not end")

    def clock_path(self, flop):
        """Return (leaf net, [clock gates above the flop, the nearest first])."""
        leaf = self.net_of.get((flop, "CLK"))
        gates = []
        inst, pin = flop, "CLK"
        for _ in range(64):
            net = self.net_of.get((inst, pin))
            if net is None or net not in self.driver:
                return leaf, gates
            inst, _ = self.driver[net]
            master = self.master(inst)
            if CLOCK_GATE.search(master):
                gates.append(inst)
                pin = "CLK"
            elif PASS_THROUGH.match(master):
                pin = "A"
            else:
                return leaf, gates
        fail(f"clock walk from {flop} does not end")


def relation(leaf_a, gates_a, leaf_b, gates_b):
    """Name how far up the clock tree two flops part."""
    if leaf_a == leaf_b:
        return "same leaf"
    if gates_a[:1] == gates_b[:1]:
        return "same gate"
    if set(gates_a) & set(gates_b):
        return "common gate above"
    return "no common gate"


def is_hold(layout, inst):
    return inst.startswith("hold") or DELAY_CELL.match(layout.master(inst)) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="placed, clock tree or routed DEF")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the stitching")
    parser.add_argument("--scan-pin", default="SCD")
    parser.add_argument("--hops", help="write one line per hop to this file")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    # Read the layout and the chain order
    for path in (CELL_LEF, arguments.def_path, arguments.chains):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    print(f"chain_hold: reading {arguments.def_path}", file=sys.stderr)
    cells = read_cells(CELL_LEF)
    layout = Layout(arguments.def_path, cells)
    chains = read_chains(arguments.chains)

    # Count every hold cell in the layout
    all_hold = [inst for inst in layout.insts if layout.insts[inst][0] in cells and is_hold(layout, inst)]
    all_hold_area = sum(layout.area(inst) for inst in all_hold)

    # Walk each hop back from its scan pin
    rows = []
    totals = collections.Counter()
    for index, (clock, flops) in enumerate(chains):
        for flop in flops:
            if flop not in layout.insts:
                fail(f"{flop} of {arguments.chains} is not in {arguments.def_path}")
        chain_hold = chain_area = chain_wire = chain_buffers = 0
        hops_with_hold = same_leaf = same_gate = 0
        for previous, flop in zip(flops, flops[1:]):
            source, passed = layout.back_through_buffers(flop, arguments.scan_pin)
            if source != previous:
                fail(f"{flop}/{arguments.scan_pin} is driven from {source}, not from {previous}")
            hold = [inst for inst in passed if is_hold(layout, inst)]
            buffers = len(passed) - len(hold)
            area = sum(layout.area(inst) for inst in hold)
            qx, qy = layout.pin_point(previous, "Q")
            sx, sy = layout.pin_point(flop, arguments.scan_pin)
            wire = abs(qx - sx) + abs(qy - sy)
            leaf_a, gate_a = layout.clock_path(previous)
            leaf_b, gate_b = layout.clock_path(flop)
            chain_hold += len(hold)
            chain_area += area
            chain_wire += wire
            chain_buffers += buffers
            hops_with_hold += 1 if hold else 0
            same_leaf += 1 if leaf_a == leaf_b else 0
            kind = relation(leaf_a, gate_a, leaf_b, gate_b)
            same_gate += 1 if kind in ("same leaf", "same gate") else 0
            rows.append((index, previous, flop, len(hold), area, buffers, wire, kind))
        hops = len(flops) - 1
        print(f"{arguments.label}chain {index} {clock}: {len(flops)} flops, {chain_hold} hold cells "
              f"({chain_area:.1f} um2) on {hops_with_hold} of {hops} hops, {chain_buffers} other buffers, "
              f"wire {chain_wire / 1000:.2f} mm, {same_leaf} hops on one leaf, {same_gate} under one gate")
        totals.update(hold=chain_hold, hops=hops, hops_with_hold=hops_with_hold, buffers=chain_buffers,
                      same_leaf=same_leaf, same_gate=same_gate)
        totals["area"] += chain_area
        totals["wire"] += chain_wire

    # Split the hops by clock relation
    groups = collections.defaultdict(lambda: [0, 0, 0])
    for row in rows:
        groups[row[7]][0] += 1
        groups[row[7]][1] += 1 if row[3] else 0
        groups[row[7]][2] += row[3]
    print(f"{arguments.label}all chains: {totals['hold']} hold cells ({totals['area']:.1f} um2) on "
          f"{totals['hops_with_hold']} of {totals['hops']} hops, {totals['buffers']} other buffers, "
          f"wire {totals['wire'] / 1000:.2f} mm")
    print(f"{arguments.label}layout: {len(all_hold)} hold cells ({all_hold_area:.1f} um2), "
          f"{len(all_hold) - totals['hold']} off the chains")
    for kind in ("same leaf", "same gate", "common gate above", "no common gate"):
        count, with_hold, hold = groups[kind]
        share = 100.0 * with_hold / count if count else 0.0
        print(f"{arguments.label}hops on {kind}: {count}, {with_hold} with hold cells ({share:.1f}%), {hold} cells")

    # Write the hops for a closer look
    if arguments.hops:
        with open(arguments.hops, "w") as handle:
            for row in rows:
                handle.write("\t".join(str(round(value, 2)) if isinstance(value, float) else str(value) for value in row) + "\n")


if __name__ == "__main__":
    main()
