#!/usr/bin/env python3
"""Metal change on a routed DEF: a scratch layout for the router, and the splice.

A metal change (a patch, eco/cr1.patch) joins spare cells to nets of a routed
layout. Only the nets whose pins change may get wire, and every other wire
must stay as it is, which the router does not promise for a whole layout: its
detailed route may move neighbours out of the way. So the changed nets are
routed in a scratch layout that holds nothing else to move:

  prepare  reads the start DEF and the patch and writes the scratch DEF. It
           keeps every cell, pin and supply wire. Its nets are only the
           changed ones, with their new pins and no wire. Every wire of every
           other net near them becomes a routing blockage of its exact shape.
           A net that gains pins and keeps its old ones (a "branch" net) keeps
           its old wire as blockages too, but for a short window of one of
           its Metal2 or Metal3 segments, which becomes a pin of the net in
           the scratch layout, so that the router joins the new pins to the
           old wire there. A net that loses a pin is routed again whole, and
           must then have all its old wire on the layers the change may use.

  splice   reads the start DEF, the patch and the routed scratch DEF and
           writes the patched DEF: the start DEF line for line, but for the
           changed nets, which take their new pins, and their wire from the
           scratch layout (added to the old wire of a branch net).

The scratch layout's blockages stand for wires only where they matter: within
--margin of each changed net's pins. The patched DEF is then checked whole
(routing rules, opens) and compared with the start (scripts/def_compare.py).

Patch statements (see the patch's header): spare, net, connect CELL PIN NET
was OLD, with NET and OLD a net name, 'open', or @CELL/PIN (the net of that
pin in the start DEF).
"""

import argparse
import json
import re
import sys

CELL_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class EcoError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Technology LEF: routing widths and via shapes
def read_lef(path):
    widths, vias, cuts = {}, {}, set()
    layer = None
    kind = None
    via = None
    via_layer = None
    for raw in open(path):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ;").split()
        if via is None and words[0] == "LAYER" and len(words) == 2:
            layer, kind = words[1], None
            continue
        if layer and words[0] == "TYPE":
            kind = words[1]
            if kind == "CUT":
                cuts.add(layer)
            continue
        if layer and kind == "ROUTING" and words[0] == "WIDTH" and len(words) == 3 and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
            continue
        if layer and words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
            continue
        if words[0].upper() == "VIA" and len(words) >= 2 and words[1] != "Via":
            via, via_layer = words[1], None
            vias[via] = []
            continue
        if via is not None:
            if words[0] == "LAYER":
                via_layer = words[1]
            elif words[0] == "RECT" and via_layer:
                x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
                vias[via].append((via_layer, x1, y1, x2, y2))
            elif words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
    if not widths or not vias:
        raise EcoError(f"{path}: no routing widths or vias read")
    return widths, vias, cuts


# DEF
class Def:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.start = self.end = None
        for number, line in enumerate(self.lines):
            if line.startswith("NETS "):
                self.start = number
            elif line.startswith("END NETS"):
                self.end = number
        if self.start is None or self.end is None:
            raise EcoError(f"{path}: no NETS section")
        self.nets = {}     # name -> dict(text, connections, routing)
        self.order = []
        buffer = []
        for line in self.lines[self.start + 1:self.end]:
            buffer.append(line)
            if line.rstrip().endswith(";"):
                self.add_net("\n".join(buffer))
                buffer = []
        if buffer:
            raise EcoError(f"{path}: a net statement does not end with ';'")
        self.components = {}
        inside = False
        for line in self.lines:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = inside and re.match(r"\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                self.components[unescape(match.group(1))] = (int(match.group(3)), int(match.group(4)))

    def add_net(self, text):
        match = re.match(r"\s*- (\S+)", text)
        if not match:
            raise EcoError("net statement without a name: " + text[:80])
        name = unescape(match.group(1))
        head, _, routing = text.partition("+ ROUTED")
        connections = [(cell, pin) for cell, pin in CELL_PIN.findall(head.split("+", 1)[0])]
        self.nets[name] = {"text": text, "raw_name": match.group(1), "connections": connections,
                           "routing": routing.rstrip().rstrip(";").strip() if routing else ""}
        self.order.append(name)

    def pin_nets(self):
        table = {}
        for name, net in self.nets.items():
            for cell, pin in net["connections"]:
                table[(unescape(cell), pin)] = name
        return table


def routing_shapes(routing, widths, vias):
    """Shapes of a net's wire: (layer, x1, y1, x2, y2, kind, segment)."""
    shapes = []
    tokens = routing.replace("(", " ( ").replace(")", " ) ").split()
    index = 0
    layer = None
    last = None
    fresh = True
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            layer, last, fresh = tokens[index + 1], None, True
            index += 2
            continue
        if layer is None:
            layer = token
            index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if len(values) > 2:
                raise EcoError("a wire end with an extension is not handled: " + " ".join(values))
            if last is not None and not fresh:
                half = widths[layer] // 2
                x1, x2 = sorted((last[0], x))
                y1, y2 = sorted((last[1], y))
                shapes.append((layer, x1 - half, y1 - half, x2 + half, y2 + half, "wire",
                               (last[0], last[1], x, y)))
            last = (x, y)
            fresh = False
            index = close + 1
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
            shapes.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2, "rect", None))
            index = close + 1
            continue
        if token == "TAPER":
            # back to the default rule; the design's one non-default rule
            # (the clock tree's) has the default widths, so shapes are alike
            index += 1
            continue
        if token in ("MASK", "STYLE", "TAPERRULE", "VIRTUAL"):
            raise EcoError(f"routing keyword {token} is not handled")
        if token not in vias:
            raise EcoError(f"via {token} is not in the technology LEF")
        for via_layer, x1, y1, x2, y2 in vias[token]:
            shapes.append((via_layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2, "via", None))
        fresh = True
        index += 1
    return shapes


# Patch
def read_patch(path, start):
    pins = start.pin_nets()
    spares, new_nets, connects = [], [], []
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "spare":
            spares.append(words[1])
        elif words[0] == "net":
            new_nets.append(words[1])
        elif words[0] == "connect":
            if len(words) != 6 or words[4] != "was":
                raise EcoError(f"{path}:{number}: expected 'connect CELL PIN NET was OLD'")
            connects.append((words[1], words[2], words[3], words[5], number))
        else:
            raise EcoError(f"{path}:{number}: unknown statement {words[0]}")

    def resolve(reference, number):
        if not reference.startswith("@"):
            return reference
        cell, _, pin = reference[1:].rpartition("/")
        if (cell, pin) not in pins:
            raise EcoError(f"{path}:{number}: {reference} is on no net of the start DEF")
        return pins[(cell, pin)]

    edits = []
    for cell, pin, target, old, number in connects:
        target, old = resolve(target, number), resolve(old, number)
        now = pins.get((cell, pin), "open")
        if cell not in start.components:
            raise EcoError(f"{path}:{number}: no cell {cell}")
        if now != old:
            raise EcoError(f"{path}:{number}: {cell}/{pin} is on {now}, the patch says {old}")
        if target not in start.nets and target not in new_nets:
            raise EcoError(f"{path}:{number}: net {target} is neither in the layout nor declared")
        edits.append((cell, pin, target, old))
    for name in new_nets:
        if name in start.nets:
            raise EcoError(f"new net {name} is already in the layout")
    for spare in spares:
        if spare not in start.components:
            raise EcoError(f"spare {spare} is not in the layout")
    return edits, new_nets


def plan_change(start, edits, new_nets, allowed):
    """Pins of every changed net after the patch, and how each is routed."""
    connections = {}
    raw_cell = {}
    for name, net in start.nets.items():
        for cell, pin in net["connections"]:
            raw_cell[unescape(cell)] = cell
    losing, gaining = set(), set()
    for name in new_nets:
        connections[name] = []
    for cell, pin, target, old in edits:
        if old != "open":
            current = connections.setdefault(old, [(unescape(c), p) for c, p in start.nets[old]["connections"]])
            current.remove((cell, pin))
            losing.add(old)
        current = connections.setdefault(
            target, [] if target in new_nets else [(unescape(c), p) for c, p in start.nets[target]["connections"]])
        current.append((cell, pin))
        if target not in new_nets:
            gaining.add(target)
    nets = {}
    for name, pins in connections.items():
        if name in new_nets:
            kind = "new"
        elif name in losing:
            kind = "reroute"
        else:
            kind = "branch"
        old = [] if name in new_nets else [(unescape(c), p) for c, p in start.nets[name]["connections"]]
        nets[name] = {"kind": kind, "pins": pins, "added": [pin for pin in pins if pin not in old]}
    return nets, raw_cell


def choose_window(name, shapes, targets, allowed_metals, length):
    """A window of a branch net's Metal2/Metal3 segment near the new pins."""
    best = None
    for shape in shapes:
        layer, x1, y1, x2, y2, kind, segment = shape
        if kind != "wire" or layer not in allowed_metals or layer == "Metal1":
            continue
        ax, ay, bx, by = segment
        horizontal = ay == by
        span = abs(bx - ax) if horizontal else abs(by - ay)
        if span < length + 1000:
            continue
        low = (min(ax, bx) if horizontal else min(ay, by)) + 500 + length // 2
        high = (max(ax, bx) if horizontal else max(ay, by)) - 500 - length // 2
        for tx, ty in targets:
            along = min(max(tx if horizontal else ty, low), high)
            cx, cy = (along, ay) if horizontal else (ax, along)
            distance = abs(cx - tx) + abs(cy - ty)
            half_width = (y2 - y1) // 2 if horizontal else (x2 - x1) // 2
            if horizontal:
                window = (layer, cx - length // 2, cy - half_width, cx + length // 2, cy + half_width)
            else:
                window = (layer, cx - half_width, cy - length // 2, cx + half_width, cy + length // 2)
            # keep clear of the net's other shapes on the layer (junctions, via pads)
            clear = all(not (other[0] == layer and other is not shape and other[1] < window[3] + 300
                             and other[3] > window[1] - 300 and other[2] < window[4] + 300
                             and other[4] > window[2] - 300) for other in shapes)
            if clear and (best is None or distance < best[0]):
                best = (distance, window, shape)
    if best is None:
        raise EcoError(f"branch net {name}: no Metal2 or Metal3 segment with room for a window")
    return best[1], best[2]


def subtract(shape, window):
    """The parts of a wire shape outside a window along it."""
    layer, x1, y1, x2, y2 = shape[:5]
    _, wx1, wy1, wx2, wy2 = window
    parts = []
    if wx2 - wx1 < x2 - x1:      # horizontal wire
        parts = [(layer, x1, y1, wx1, y2), (layer, wx2, y1, x2, y2)]
    else:
        parts = [(layer, x1, y1, x2, wy1), (layer, x1, wy2, x2, y2)]
    return [part for part in parts if part[3] > part[1] and part[4] > part[2]]


def prepare(args):
    widths, vias, cuts = read_lef(args.lef)
    start = Def(args.def_file)
    edits, new_nets = read_patch(args.patch, start)
    allowed = set(args.layers.split(","))
    allowed_metals = {layer for layer in allowed if layer not in cuts}
    nets, raw_cell = plan_change(start, edits, new_nets, allowed)

    # Where the changed nets lie
    regions = []
    for name, net in nets.items():
        points = [start.components[cell] for cell, _ in net["pins"] if cell in start.components]
        if not points:
            continue
        xs, ys = [x for x, _ in points], [y for _, y in points]
        regions.append((min(xs) - args.margin, min(ys) - args.margin, max(xs) + args.margin, max(ys) + args.margin))

    def near(shape):
        return any(shape[1] < r[2] and shape[3] > r[0] and shape[2] < r[3] and shape[4] > r[1] for r in regions)

    # Old wire of the rerouted nets must lie on the layers the change may use
    for name, net in nets.items():
        if net["kind"] != "reroute":
            continue
        layers = {shape[0] for shape in routing_shapes(start.nets[name]["routing"], widths, vias)}
        if not layers <= allowed:
            raise EcoError(f"net {name} loses a pin but has wire on {sorted(layers - allowed)}, "
                           f"outside {sorted(allowed)}; it cannot be routed again within them")
        net["old_layers"] = sorted(layers)

    blockages = []
    anchors = {}
    for name in start.order:
        if name in nets and nets[name]["kind"] != "branch":
            continue
        shapes = routing_shapes(start.nets[name]["routing"], widths, vias)
        if name in nets:
            targets = [start.components[cell] for cell, _ in nets[name]["added"]]
            window, segment = choose_window(name, shapes, targets, allowed_metals, args.window)
            anchors[name] = window
            for shape in shapes:
                if shape is segment:
                    blockages.extend(subtract(shape, window))
                else:
                    blockages.append(shape[:5])
            continue
        blockages.extend(shape[:5] for shape in shapes if near(shape))

    # Signal pins become blockages of their shapes; the supply pins stay
    out = []
    lines = start.lines
    pins_at = next(i for i, line in enumerate(lines) if line.startswith("PINS "))
    pins_end = next(i for i, line in enumerate(lines) if line.startswith("END PINS"))
    pin_statements, buffer = [], []
    for line in lines[pins_at + 1:pins_end]:
        buffer.append(line)
        if line.rstrip().endswith(";"):
            pin_statements.append("\n".join(buffer))
            buffer = []
    kept_pins = []
    for text in pin_statements:
        if "+ SPECIAL" in text:
            kept_pins.append(text)
            continue
        net_name = unescape(re.search(r"\+ NET (\S+)", text).group(1))
        if net_name in nets:
            raise EcoError(f"changed net {net_name} has a port pin, which the scratch layout does not route")
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not place or place.group(3) != "N":
            raise EcoError("a signal pin without a place in orientation N: " + text[:60])
        px, py = int(place.group(1)), int(place.group(2))
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            shape = (layer, px + int(x1), py + int(y1), px + int(x2), py + int(y2))
            if near(shape):
                blockages.append(shape)
    for number, line in enumerate(lines):
        if number == pins_at:
            out.append(f"PINS {len(kept_pins) + len(anchors)} ;")
            out.extend(kept_pins)
            continue
        if pins_at < number < pins_end:
            continue
        if number == pins_end:
            for name, (layer, x1, y1, x2, y2) in sorted(anchors.items()):
                cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
                out.append(f"    - eco_anchor_{escape(name)} + NET {escape(name)} + DIRECTION INOUT + USE SIGNAL")
                out.append(f"      + PORT + LAYER {layer} ( {x1 - cx} {y1 - cy} ) ( {x2 - cx} {y2 - cy} )"
                           f" + FIXED ( {cx} {cy} ) N ;")
            out.append(line)
            continue
        if number == start.start:
            statements = []
            for name, net in sorted(nets.items()):
                pins = " ".join(f"( {escape(cell)} {pin} )" for cell, pin in
                                (net["pins"] if net["kind"] != "branch" else net["added"]))
                if name in anchors:
                    pins += f" ( PIN eco_anchor_{escape(name)} )"
                statements.append(f"    - {escape(name)} {pins} + USE SIGNAL ;")
            out.append(f"NETS {len(statements)} ;")
            out.extend(statements)
            continue
        if start.start < number < start.end:
            continue
        if number == start.end:
            out.append(line)
            by_layer = {}
            for layer, x1, y1, x2, y2 in blockages:
                by_layer.setdefault(layer, []).append((x1, y1, x2, y2))
            out.append(f"BLOCKAGES {len(by_layer)} ;")
            for layer, rects in sorted(by_layer.items()):
                out.append(f"    - LAYER {layer}")
                for x1, y1, x2, y2 in rects:
                    out.append(f"      RECT ( {x1} {y1} ) ( {x2} {y2} )")
                out.append("    ;")
            out.append("END BLOCKAGES")
            continue
        out.append(line)
    with open(args.out_def, "w") as handle:
        handle.write("\n".join(out))
    plan = {"nets": nets, "anchors": anchors, "layers": sorted(allowed),
            "blockages": len(blockages)}
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
    kinds = {}
    for net in nets.values():
        kinds[net["kind"]] = kinds.get(net["kind"], 0) + 1
    print(f"eco_scratch: {len(nets)} changed nets ({', '.join(f'{v} {k}' for k, v in sorted(kinds.items()))}), "
          f"{len(anchors)} windows, {len(blockages)} blockage shapes")


def drop_covered(routing, old_routing, widths, vias):
    """A branch's wire without the pieces that lie on the net's old wire.

    The router may run a short piece along the old segment from its window
    before it turns; the old wire already holds that metal."""
    old = routing_shapes(old_routing, widths, vias)
    kept = []
    for path in re.split(r"\s+NEW\s+", routing.strip()):
        shapes = routing_shapes(path, widths, vias)
        covered = shapes and all(
            any(o[0] == s[0] and o[1] <= s[1] and o[2] <= s[2] and o[3] >= s[3] and o[4] >= s[4] for o in old)
            for s in shapes)
        if not covered:
            kept.append(path)
    if not kept:
        raise EcoError("a branch's whole wire lies on its old wire")
    return "\n      NEW ".join(kept)


def splice(args):
    widths, vias, _ = read_lef(args.lef)
    start = Def(args.def_file)
    edits, new_nets = read_patch(args.patch, start)
    plan = json.load(open(args.plan))
    nets = plan["nets"]
    routed = Def(args.routed)
    out = []
    count = len(start.order) + len(new_nets)

    def statement(name, raw_name, pins, routing, use):
        text = f"    - {raw_name} " + " ".join(f"( {escape(cell)} {pin} )" for cell, pin in pins) + f" {use}"
        if routing:
            text += "\n      + ROUTED " + routing
        return text + " ;"

    for number, line in enumerate(start.lines):
        if number == start.start:
            out.append(f"NETS {count} ;")
            for name in start.order:
                net = start.nets[name]
                if name not in nets:
                    out.append(net["text"])
                    continue
                change = nets[name]
                if name not in routed.nets or not routed.nets[name]["routing"]:
                    raise EcoError(f"net {name} has no wire in the routed scratch DEF")
                new_routing = routed.nets[name]["routing"]
                use = "+ USE " + re.search(r"\+ USE (\w+)", net["text"]).group(1)
                pins = [tuple(pin) for pin in change["pins"]]
                port = [(c, p) for c, p in net["connections"] if c == "PIN"]
                if change["kind"] == "branch":
                    new_routing = drop_covered(new_routing, net["routing"], widths, vias)
                    routing = net["routing"] + "\n      NEW " + new_routing
                else:
                    routing = new_routing
                out.append(statement(name, net["raw_name"], port + pins, routing, use))
            for name in new_nets:
                if name not in routed.nets or not routed.nets[name]["routing"]:
                    raise EcoError(f"new net {name} has no wire in the routed scratch DEF")
                out.append(statement(name, escape(name), [tuple(pin) for pin in nets[name]["pins"]],
                                     routed.nets[name]["routing"], "+ USE SIGNAL"))
            continue
        if start.start < number < start.end:
            continue
        out.append(line)
    with open(args.out_def, "w") as handle:
        handle.write("\n".join(out))
    with open(args.out_def + ".nets", "w") as handle:
        handle.write("\n".join(sorted(nets)) + "\n")
    print(f"eco_scratch: spliced {len(nets)} nets into {args.out_def}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="step", required=True)
    one = sub.add_parser("prepare")
    one.add_argument("--def", dest="def_file", required=True)
    one.add_argument("--patch", required=True)
    one.add_argument("--lef", required=True, help="technology LEF")
    one.add_argument("--layers", required=True, help="metal and cut layers that the change may use")
    one.add_argument("--margin", type=int, default=40000, help="database units around the changed pins")
    one.add_argument("--window", type=int, default=1200, help="length of a branch net's window, database units")
    one.add_argument("--out-def", required=True)
    one.add_argument("--plan", required=True)
    two = sub.add_parser("splice")
    two.add_argument("--def", dest="def_file", required=True)
    two.add_argument("--patch", required=True)
    two.add_argument("--plan", required=True)
    two.add_argument("--routed", required=True)
    two.add_argument("--lef", required=True, help="technology LEF")
    two.add_argument("--out-def", required=True)
    args = parser.parse_args()
    try:
        prepare(args) if args.step == "prepare" else splice(args)
    except (EcoError, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"eco_scratch: FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
