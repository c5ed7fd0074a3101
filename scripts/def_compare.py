#!/usr/bin/env python3
"""Compare a patched DEF with its start layout."""

import argparse
import collections
import fnmatch
import re
import sys

ROUTE_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
VIA_NAME = re.compile(r"^(top)?via(\d+)", re.IGNORECASE)


class DefError(Exception):
    pass


def statements(lines):
    """Yield the statements of a section, each as one token list."""
    buffer = []
    for line in lines:
        line = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
        buffer.append(line)
        if line.rstrip().endswith(";"):
            text = " ".join(buffer).replace("(", " ( ").replace(")", " ) ")
            buffer = []
            yield text.split()
    if buffer and " ".join(buffer).strip():
        raise DefError("statement without ';' at the end of a section")


def unescape(name):
    return name.replace("\\", "")


def parse_routing(tokens, start):
    """Read the wiring that follows '+ ROUTED' and return shapes and the next index."""
    shapes = []
    index = start
    layer = None
    last = None
    points_in_path = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", ";"):
            break
        if token == "NEW":
            layer = tokens[index + 1]
            last = None
            points_in_path = 0
            index += 2
            continue
        if layer is None:
            layer = token
            index += 1
            continue
        if token in ("TAPER",):
            index += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) < 2:
                raise DefError("short point in routing: %s" % " ".join(values))
            x = last[0] if values[0] == "*" and last else int(values[0])
            y = last[1] if values[1] == "*" and last else int(values[1])
            extension = values[2] if len(values) > 2 else ""
            if last is not None and points_in_path > 0:
                a = (last[0], last[1])
                b = (x, y)
                shapes.append(("wire", layer, min(a, b), max(a, b), last[2] + "/" + extension))
            last = (x, y, extension)
            points_in_path += 1
            index = close + 1
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
            if last is None:
                raise DefError("RECT without a point")
            shapes.append(("rect", layer, (last[0] + dx1, last[1] + dy1), (last[0] + dx2, last[1] + dy2), ""))
            index = close + 1
            continue
        if token == "VIRTUAL":
            close = tokens.index(")", index)
            x, y = (int(value) for value in tokens[index + 2:index + 4])
            shapes.append(("virtual", layer, (x, y), (x, y), ""))
            last = (x, y, "")
            index = close + 1
            continue
        # a via at the last point; the path goes on from there
        if last is None:
            raise DefError("via %s without a point" % token)
        shapes.append(("via", token, (last[0], last[1]), (last[0], last[1]), ""))
        points_in_path = 0
        index += 1
    return shapes, index


def parse_net(tokens):
    if tokens[0] != "-":
        raise DefError("net statement does not start with '-': %s" % " ".join(tokens[:4]))
    name = unescape(tokens[1])
    connections = set()
    attributes = []
    shapes = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.add(tuple(unescape(value) for value in tokens[index + 1:close]))
        index = close + 1
    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            index += 1
            continue
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ROUTE_KEYS:
            found, index = parse_routing(tokens, index + 2)
            shapes.extend(found)
            continue
        if token == "+":
            attribute = [tokens[index + 1]]
            index += 2
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                attribute.append(tokens[index])
                index += 1
            attributes.append(" ".join(attribute))
            continue
        raise DefError("unexpected token %s in net %s" % (token, name))
    return name, {
        "connections": frozenset(connections),
        "attributes": tuple(sorted(attributes)),
        "shapes": collections.Counter(shapes),
    }


def read_def(path):
    """Return the sections of a DEF that the comparison needs."""
    design = {"header": [], "components": {}, "pins": {}, "specialnets": {}, "nets": {}, "vias": {}}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "BLOCKAGES",
                           "NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS"):
                section = []
                for inner in lines:
                    if inner.split()[:2] == ["END", keyword]:
                        break
                    section.append(inner)
                else:
                    raise DefError("%s: no END %s" % (path, keyword))
                read_section(design, keyword, section, path)
            elif keyword == "END":
                continue
            else:
                design["header"].append(" ".join(words))
    if not design["nets"]:
        raise DefError("%s: no nets read" % path)
    if not design["components"]:
        raise DefError("%s: no components read" % path)
    return design


def read_section(design, keyword, section, path):
    if keyword == "COMPONENTS":
        for tokens in statements(section):
            name = unescape(tokens[1])
            master = tokens[2]
            place = None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                    if token == "UNPLACED":
                        place = (token,)
                    else:
                        place = (token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            design["components"][name] = (master, place)
    elif keyword in ("PINS", "SPECIALNETS"):
        target = design["pins" if keyword == "PINS" else "specialnets"]
        for tokens in statements(section):
            target[unescape(tokens[1])] = " ".join(tokens)
    elif keyword == "NETS":
        for tokens in statements(section):
            name, net = parse_net(tokens)
            design["nets"][name] = net
    elif keyword == "VIAS":
        for tokens in statements(section):
            if "LAYERS" in tokens:
                index = tokens.index("LAYERS")
                design["vias"][tokens[1]] = tuple(tokens[index + 1:index + 4])
            design["header"].append("VIA " + " ".join(tokens))
    else:
        design["header"].append(keyword + " " + " ".join(" ".join(line.split()) for line in section))


def read_lef_vias(paths):
    """Map each via of the LEF files to the layers it draws on."""
    vias = {}
    for path in paths:
        name = None
        layers = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) > 1:
                    name = words[1]
                    layers = []
                elif name and words[0] == "LAYER":
                    if words[1] not in layers:
                        layers.append(words[1])
                elif name and words[:2] == ["END", name]:
                    vias[name] = tuple(layers)
                    name = None
    return vias


def via_layers(name, vias):
    if name in vias:
        return vias[name]
    match = VIA_NAME.match(name)
    if not match:
        raise DefError("unknown via %s: give the LEF that defines it (--lef)" % name)
    level = int(match.group(2))
    if match.group(1):
        low = "Metal5" if level == 1 else "TopMetal1"
        high = "TopMetal1" if level == 1 else "TopMetal2"
        return (low, "TopVia%d" % level, high)
    return ("Metal%d" % level, "Via%d" % level, "Metal%d" % (level + 1))


def shape_layers(shape, vias):
    if shape[0] == "via":
        return via_layers(shape[1], vias)
    return (shape[1],)


def shape_length(shape):
    (x1, y1), (x2, y2) = shape[2], shape[3]
    return (abs(x2 - x1) + abs(y2 - y1)) / 1000.0


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("patched")
    parser.add_argument("--nets", action="append", default=[],
                        help="net allowed to change; repeatable, glob patterns allowed")
    parser.add_argument("--nets-file", action="append", default=[],
                        help="file of nets allowed to change, one a line")
    parser.add_argument("--layers", required=True,
                        help="comma-separated layers on which shapes may change")
    parser.add_argument("--lef", action="append", default=[], help="LEF with via definitions")
    parser.add_argument("--report", help="also write the report to this file")
    options = parser.parse_args()

    out = open(options.report, "w") if options.report else None

    def say(text=""):
        print(text)
        if out:
            out.write(text + "\n")

    allowed = list(options.nets)
    for path in options.nets_file:
        with open(path) as handle:
            allowed.extend(line.split()[0] for line in handle if line.split() and not line.startswith("#"))
    allowed_layers = {layer for layer in options.layers.split(",") if layer}

    try:
        vias = read_lef_vias(options.lef)
        say("def_compare: reading %s" % options.start)
        start = read_def(options.start)
        say("def_compare: reading %s" % options.patched)
        patched = read_def(options.patched)
    except (OSError, DefError, ValueError, IndexError) as error:
        say("def_compare: FAIL, cannot read: %s" % error)
        return 2
    vias.update(start["vias"])
    vias.update(patched["vias"])

    failures = []

    # Compare the die, header and fixed sections
    if start["header"] != patched["header"]:
        difference = sorted(set(start["header"]) ^ set(patched["header"]))
        failures.append("header differs (die, rows, tracks, vias or blockages): %s" % difference[:3])
    for section in ("pins", "specialnets"):
        old, new = start[section], patched[section]
        changed = sorted(name for name in set(old) | set(new) if old.get(name) != new.get(name))
        if changed:
            failures.append("%s differ: %d, first %s" % (section, len(changed), changed[:5]))
    say("def_compare: die, header, %d pins, %d special nets compared" % (len(start["pins"]), len(start["specialnets"])))

    # Compare the components
    old, new = start["components"], patched["components"]
    changed = sorted(name for name in set(old) | set(new) if old.get(name) != new.get(name))
    for name in changed[:10]:
        say("  component %s: %s -> %s" % (name, old.get(name), new.get(name)))
    if changed:
        failures.append("components differ: %d" % len(changed))
    say("def_compare: %d components compared, %d differ" % (len(old), len(changed)))

    # Compare the nets
    added = collections.defaultdict(float)
    removed = collections.defaultdict(float)
    added_vias = collections.Counter()
    removed_vias = collections.Counter()
    changed_nets = []
    bad_layers = collections.Counter()
    old, new = start["nets"], patched["nets"]
    for name in sorted(set(old) | set(new)):
        before = old.get(name)
        after = new.get(name)
        if before == after:
            continue
        kinds = []
        if before is None or after is None:
            kinds.append("added" if before is None else "removed")
        else:
            if before["connections"] != after["connections"]:
                kinds.append("connections")
            if before["attributes"] != after["attributes"]:
                kinds.append("attributes")
            if before["shapes"] != after["shapes"]:
                kinds.append("routing")
        if not kinds:
            continue
        old_shapes = before["shapes"] if before else collections.Counter()
        new_shapes = after["shapes"] if after else collections.Counter()
        plus = new_shapes - old_shapes
        minus = old_shapes - new_shapes
        for shapes, total, count in ((plus, added, added_vias), (minus, removed, removed_vias)):
            for shape, number in shapes.items():
                for layer in shape_layers(shape, vias):
                    if layer not in allowed_layers:
                        bad_layers[layer] += number
                if shape[0] == "via":
                    count[via_layers(shape[1], vias)[1]] += number
                elif shape[0] == "wire":
                    total[shape[1]] += shape_length(shape) * number
        length = collections.defaultdict(float)
        for shape, number in new_shapes.items():
            if shape[0] == "wire":
                length[shape[1]] += shape_length(shape) * number
        via_count = sum(number for shape, number in new_shapes.items() if shape[0] == "via")
        listed = matches(name, allowed)
        changed_nets.append(name)
        per_layer = " ".join("%s %.2f" % (layer, length[layer]) for layer in sorted(length))
        say("  net %-44s %-26s %8.2f um, %3d vias (%s)%s" % (
            name, ",".join(kinds), sum(length.values()), via_count, per_layer,
            "" if listed else "  NOT ALLOWED"))
        if not listed:
            failures.append("net %s changed (%s) and is not in the list" % (name, ",".join(kinds)))

    say("def_compare: %d nets compared, %d changed" % (len(set(old) | set(new)), len(changed_nets)))
    say("def_compare: wire added and removed on the changed nets, um (vias as cuts)")
    layers = sorted(set(added) | set(removed))
    for layer in layers:
        say("  %-10s added %9.2f  removed %9.2f" % (layer, added[layer], removed[layer]))
    for layer in sorted(set(added_vias) | set(removed_vias)):
        say("  %-10s added %9d  removed %9d" % (layer, added_vias[layer], removed_vias[layer]))
    for layer, number in sorted(bad_layers.items()):
        failures.append("%d shapes changed on %s, outside --layers" % (number, layer))
    changed_layers = sorted({layer for layer in layers if added[layer] or removed[layer]}
                            | set(added_vias) | set(removed_vias) | set(bad_layers))
    say("def_compare: layers with changed shapes: %s" % (" ".join(changed_layers) or "none"))

    if failures:
        for failure in failures:
            say("def_compare: FAIL %s" % failure)
        return 1
    say("def_compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
