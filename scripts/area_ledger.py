#!/usr/bin/env python3
"""Area ledger of a segmenter layout"""

import argparse
import os
import re
import sys
import tempfile
from collections import defaultdict, deque

# Cell classes in report order: key, name, how the class is recognized, counted in cell area
CLASSES = [
    ("scan_flop", "scan flops", "a register master with a scan-enable pin (SCE)", True),
    ("flop", "other flops and latches", "a register master (CLK, GATE or GATE_N pin) without SCE", True),
    ("clock_gate", "clock gates", "a master with a gated clock output (GCLK), such as sg13g2_slgcp", True),
    ("logic", "synthesized logic", "other gates named by synthesis (_N_), by a unit (u_*), by an ECO "
     "(eco_*_cell_N) or the scan-out gates", True),
    ("tie", "tie cells", "a master with outputs only (tiehi, tielo), outside the spare clusters", True),
    ("repair", "repair buffers", "named by the router's repair: rebuffer, load_slew, fanout, split, wire, "
     "max_cap, remap, clone, input and output port buffers, scan_port_buffer", True),
    ("hold", "hold buffers", "named hold* by hold repair", True),
    ("clock_tree", "clock tree", "named clkbuf*, clkload*, sram_clock_*, cts*, eco_clock_buffer*, or a buffer or "
     "inverter in the fan-out of clk or pclk through buffers, inverters and clock gates", True),
    ("reset_tree", "reset tree", "named reset_tree* or eco_reset_buffer*", True),
    ("scan_enable", "scan-enable tree", "a buffer or inverter in the fan-out tree of port scan_en, whatever its "
     "name", True),
    ("spare", "spare clusters", "named spare_*, their tie cells included", True),
    ("other", "other cells", "a name that no rule above knows (listed below the tables)", True),
    ("decap", "decoupling cells", "a master without signal pins whose name holds decap", False),
    ("fill", "fill cells", "LEF class CORE SPACER, or no signal pins and fill in the name", False),
    ("antenna", "antenna diodes", "LEF class CORE ANTENNACELL", False),
    ("tap", "tap cells", "LEF class CORE WELLTAP", False),
]
CLASS_NAMES = {key: name for key, name, _, _ in CLASSES}
COUNTED = {key for key, _, _, counted in CLASSES if counted}
PHYSICAL = [key for key, _, _, counted in CLASSES if not counted]

# Instance names
UNNAMED = re.compile(r"_\d+_(_\d+)?")
UNIT_PREFIX = re.compile(r"(u_[A-Za-z0-9_]+)\.")
SPARE_NAME = re.compile(r"spare_")
RESET_NAME = re.compile(r"reset_tree|eco_reset_buffer")
CLOCK_NAME = re.compile(r"clkbuf|clkload|sram_clock_|cts|eco_clock_buffer")
HOLD_NAME = re.compile(r"hold\d+")
REPAIR_NAME = re.compile(r"(rebuffer|load_slew|fanout|split|wire|max_cap|max_length|remap|clone|input|output)\d+"
                         r"|scan_port_buffer_\d+")
LOGIC_NAME = re.compile(r"eco_\w+_cell_\d+|scan_out_gate_\d+")
BUFFER_MASTER = re.compile(r"sg13g2_(buf|inv|dlygate)")

# Ports that start the trees found by connectivity
CLOCK_PORTS = ("clk", "pclk")
SCAN_ENABLE_PORT = "scan_en"

# Plan names of the macros
MACROS = {f"u_site{index}.u_sram.u_macro": f"LB{index}" for index in range(8)}
MACROS.update({f"u_accum.u_acc{index}.u_macro": f"ACC{index}" for index in range(3)})
MACROS["u_labeler.u_rec.u_macro"] = "REC"
MACROS["u_labeler.u_par.u_macro"] = "PAR"

# Gaps between macro columns narrower than this belong to the columns (back-to-back macros)
CHANNEL_MINIMUM = 20.0
TOP_LEVEL = "top level"
SITES = "(sites)"
NO_UNIT = "-"


class Failure(Exception):
    pass


def progress(text):
    print(f"area_ledger: {text}", file=sys.stderr, flush=True)


def normal(name):
    return name.replace("\\", "")


def grouped(value, digits=0):
    return f"{value:,.{digits}f}"


# Read the LEF masters
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"LEF not found: {path}")
        macro = None
        pin = None
        site = None
        with open(path) as stream:
            for line in stream:
                tokens = line.replace(";", " ; ").split()
                if not tokens:
                    continue
                word = tokens[0]
                if macro is None:
                    if word == "MACRO" and len(tokens) == 2:
                        macro = {"name": tokens[1], "class": "", "size": None, "pins": {}}
                    elif word == "SITE" and len(tokens) == 2:
                        site = tokens[1]
                    elif site and word == "SIZE":
                        sites[site] = (round(float(tokens[1]) * 1000), round(float(tokens[3]) * 1000))
                    elif site and word == "END":
                        site = None
                    continue
                if pin is not None:
                    if word == "DIRECTION":
                        pin["direction"] = tokens[1]
                    elif word == "USE":
                        pin["use"] = tokens[1]
                    elif word == "END" and len(tokens) > 1 and tokens[1] == pin["name"]:
                        macro["pins"][pin["name"]] = pin
                        pin = None
                    continue
                if word == "CLASS":
                    macro["class"] = " ".join(token for token in tokens[1:] if token != ";")
                elif word == "SIZE":
                    macro["size"] = (round(float(tokens[1]) * 1000), round(float(tokens[3]) * 1000))
                elif word == "PIN":
                    pin = {"name": tokens[1], "direction": "INPUT", "use": "SIGNAL"}
                elif word == "END" and len(tokens) > 1 and tokens[1] == macro["name"]:
                    if macro["size"] is None:
                        raise Failure(f"{path}: macro {macro['name']} has no SIZE")
                    masters[macro["name"]] = describe_master(macro)
                    macro = None
    masters[SITES] = sites
    return masters


def describe_master(macro):
    signals = {name: pin["direction"] for name, pin in macro["pins"].items()
               if pin["use"] not in ("POWER", "GROUND")}
    bases = {re.sub(r"\[\d+\]$", "", name): direction for name, direction in signals.items()}
    kind = macro["class"]
    outputs = [name for name, direction in bases.items() if direction == "OUTPUT"]
    inputs = [name for name, direction in bases.items() if direction != "OUTPUT"]
    if kind.startswith("BLOCK"):
        role = "macro"
    elif "ANTENNACELL" in kind:
        role = "antenna"
    elif "WELLTAP" in kind:
        role = "tap"
    elif "SPACER" in kind or (not signals and "fill" in macro["name"]):
        role = "fill"
    elif not signals and "decap" in macro["name"]:
        role = "decap"
    elif not signals:
        role = "tap"
    elif "GCLK" in bases:
        role = "clock_gate"
    elif {"CLK", "GATE", "GATE_N"} & set(bases):
        role = "scan_flop" if "SCE" in bases else "flop"
    elif outputs and not inputs:
        role = "tie"
    elif BUFFER_MASTER.match(macro["name"]) and len(inputs) == 1 and len(outputs) == 1:
        role = "buffer"
    else:
        role = "gate"
    return {"name": macro["name"], "size": macro["size"], "role": role, "pins": bases}


# Read the DEF: outline, rows, components and placement blockages
def read_def(path, masters):
    if not os.path.isfile(path):
        raise Failure(f"DEF not found: {path}")
    layout = {"scale": None, "die": None, "rows": [], "components": [], "blockages": [], "partial": 0}
    declared = None
    number = re.compile(r"-?\d+")
    missing = defaultdict(int)
    with open(path) as stream:
        section = None
        statement = ""
        for line in stream:
            text = line.strip()
            if section is None:
                tokens = text.split()
                if not tokens:
                    continue
                if tokens[0] == "UNITS":
                    layout["scale"] = int(tokens[3])
                elif tokens[0] == "DIEAREA":
                    values = [int(token) for token in tokens if number.fullmatch(token)]
                    layout["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif tokens[0] == "ROW":
                    x, y = int(tokens[3]), int(tokens[4])
                    count = int(tokens[tokens.index("DO") + 1]) if "DO" in tokens else 1
                    step = int(tokens[tokens.index("STEP") + 1]) if "STEP" in tokens else 0
                    if count > 1 and step == 0:
                        raise Failure(f"{path}: row {tokens[1]} has {count} sites and no step")
                    layout["rows"].append((tokens[2], x, y, count, step))
                elif tokens[0] in ("COMPONENTS", "BLOCKAGES"):
                    section = tokens[0]
                    if section == "COMPONENTS":
                        declared = int(tokens[1])
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement += " " + text
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "COMPONENTS":
                if words[0] != "-" or len(words) < 3:
                    raise Failure(f"{path}: component not understood: {' '.join(words)[:120]}")
                name, master = normal(words[1]), words[2]
                if master not in masters:
                    missing[master] += 1
                    continue
                placed = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER"):
                        placed = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                if placed is None:
                    raise Failure(f"{path}: component {name} is not placed")
                layout["components"].append((name, master) + placed)
            else:
                if "PLACEMENT" not in words:
                    continue
                if "PARTIAL" in words:
                    layout["partial"] += 1
                    continue
                values = [int(word) for word in words[words.index("RECT"):] if number.fullmatch(word)]
                layout["blockages"].append((values[0], values[1], values[2], values[3]))
    if missing:
        listed = ", ".join(f"{master} ({count})" for master, count in sorted(missing.items()))
        raise Failure(f"{path}: components whose master is in no LEF given: {listed}")
    if layout["scale"] is None or layout["die"] is None or not layout["rows"]:
        raise Failure(f"{path}: no UNITS, DIEAREA or ROW, not a DEF that can be read")
    if declared is None or declared != len(layout["components"]):
        raise Failure(f"{path}: {len(layout['components'])} components read, {declared} declared")
    return layout


# Read the structural netlist: ports, instances and their pin nets
def read_netlist(path):
    if not os.path.isfile(path):
        raise Failure(f"netlist not found: {path}")
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    token = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\[|\]|[(){},.;:=]")
    netlist = {"module": None, "ports": {}, "instances": {}, "aliases": []}
    words = token.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            raise Failure(f"{path}: netlist ends early")
        word = words[position]
        position += 1
        if expected is not None and word != expected:
            raise Failure(f"{path}: expected '{expected}', read '{word}' near word {position}")
        return word

    def net_list():
        """One connection: a net, a bit of a bus, a constant or a concatenation, as a list of bits"""
        word = take()
        if word == "{":
            bits = []
            while True:
                bits.extend(net_list())
                separator = take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise Failure(f"{path}: concatenation not understood near '{separator}'")
        if "'" in word:
            return ["constant:" + word]
        name = normal(word)
        if position < len(words) and words[position] == "[":
            take("[")
            index = take()
            if words[position] == ":":
                raise Failure(f"{path}: a part-select of {name} is not supported")
            take("]")
            name = f"{name}[{index}]"
        return [name]

    while position < len(words):
        word = take()
        if word == "module":
            netlist["module"] = normal(take())
            while take() != ";":
                pass
        elif word in ("input", "output", "inout", "wire"):
            width = None
            if words[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            names = []
            while True:
                names.append(normal(take()))
                separator = take()
                if separator == ";":
                    break
                if separator != ",":
                    raise Failure(f"{path}: declaration not understood near '{separator}'")
            if word != "wire":
                for name in names:
                    if width is None:
                        netlist["ports"][name] = word
                    else:
                        step = 1 if width[0] >= width[1] else -1
                        for bit in range(width[1], width[0] + step, step):
                            netlist["ports"][f"{name}[{bit}]"] = word
        elif word == "assign":
            left = net_list()
            take("=")
            right = net_list()
            take(";")
            if len(left) != len(right):
                raise Failure(f"{path}: assign of unequal widths: {left[:2]} = {right[:2]}")
            netlist["aliases"].extend(zip(left, right))
        elif word == "endmodule":
            break
        elif re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", word):
            master = word
            name = normal(take())
            take("(")
            pins = {}
            while words[position] != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = [] if words[position] == ")" else net_list()
                take(")")
                if words[position] == ",":
                    take(",")
            take(")")
            take(";")
            netlist["instances"][name] = (master, pins)
        else:
            raise Failure(f"{path}: netlist statement not understood near '{word}' (word {position})")
    if netlist["module"] is None or not netlist["instances"]:
        raise Failure(f"{path}: no module with instances")
    return netlist


# Nets with their drivers and loads
class Connectivity:

    def __init__(self, netlist, masters):
        self.parent = {}
        for left, right in netlist["aliases"]:
            self.join(left, right)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for port, direction in netlist["ports"].items():
            net = self.find(port)
            if direction == "input":
                self.drivers[net].append(("port", port))
            else:
                self.loads[net].append(("port", port))
        unknown = defaultdict(int)
        for name, (master, pins) in netlist["instances"].items():
            if master not in masters:
                unknown[master] += 1
                continue
            directions = masters[master]["pins"]
            for pin, bits in pins.items():
                if pin not in directions:
                    raise Failure(f"pin {pin} of {name} is not a pin of {master} in its LEF")
                for bit in bits:
                    if bit.startswith("constant:"):
                        continue
                    net = self.find(bit)
                    if directions[pin] == "OUTPUT":
                        self.drivers[net].append((name, pin))
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin))
                        self.inputs[name].append((pin, net))
        if unknown:
            listed = ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items()))
            raise Failure(f"netlist instances whose master is in no LEF given: {listed}")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, left, right):
        a, b = self.find(left), self.find(right)
        if a != b:
            self.parent[a] = b

    def fanout_tree(self, net, passes):
        """Cells reached from a net through the cells that passes() accepts"""
        reached = []
        seen = set()
        queue = deque([self.find(net)])
        while queue:
            current = queue.popleft()
            for cell, _ in self.loads[current]:
                if cell == "port" or cell in seen or not passes(cell):
                    continue
                seen.add(cell)
                reached.append(cell)
                queue.extend(self.outputs[cell])
        return reached


# Classify every cell
def classify(components, masters, connectivity):
    role = {name: masters[master]["role"] for name, master, *_ in components}
    classes = {}
    by_connectivity = defaultdict(int)
    buffer_cells = lambda cell: role.get(cell) == "buffer" and not SPARE_NAME.match(cell)
    scan_enable = set(connectivity.fanout_tree(SCAN_ENABLE_PORT, buffer_cells))
    clock_pass = lambda cell: role.get(cell) in ("buffer", "clock_gate") and not SPARE_NAME.match(cell)
    clock_net = set()
    for port in CLOCK_PORTS:
        clock_net.update(cell for cell in connectivity.fanout_tree(port, clock_pass) if role[cell] == "buffer")
    for name, master, *_ in components:
        kind = role[name]
        if kind in PHYSICAL:
            found = kind
        elif kind == "macro":
            found = "macro"
        elif SPARE_NAME.match(name):
            found = "spare"
        elif name in scan_enable:
            found = "scan_enable"
        elif RESET_NAME.match(name):
            found = "reset_tree"
        elif CLOCK_NAME.match(name) or name in clock_net:
            found = "clock_tree"
            if not CLOCK_NAME.match(name):
                by_connectivity["clock_tree"] += 1
        elif kind in ("clock_gate", "scan_flop", "flop", "tie"):
            found = kind
        elif HOLD_NAME.fullmatch(name):
            found = "hold"
        elif REPAIR_NAME.fullmatch(name):
            found = "repair"
        elif UNNAMED.fullmatch(name) or UNIT_PREFIX.match(name) or LOGIC_NAME.fullmatch(name):
            found = "logic"
        else:
            found = "other"
        classes[name] = found
    by_connectivity["scan_enable"] = len(scan_enable)
    stems = defaultdict(int)
    for name in scan_enable:
        stems[re.sub(r"_?\d+(_\d+)*_?$", "", name) or name] += 1
    by_connectivity["scan_enable_names"] = dict(stems)
    return classes, by_connectivity


# Give every cell a unit
def attribute_units(components, classes, connectivity):
    units = {}
    for name, *_ in components:
        if classes[name] in PHYSICAL or classes[name] == "spare":
            units[name] = NO_UNIT
            continue
        match = UNIT_PREFIX.match(name)
        units[name] = match.group(1) if match else None
    named = {name for name, unit in units.items() if unit not in (None, NO_UNIT)}

    # Give each output port the unit of the nearest named cell that drives it
    port_unit = {}
    for net, loads in connectivity.loads.items():
        for cell, port in loads:
            if cell != "port":
                continue
            seen = set()
            queue = deque([(net, 0)])
            found = None
            while queue and found is None:
                current, depth = queue.popleft()
                for driver, _ in connectivity.drivers[current]:
                    if driver in named:
                        found = units[driver]
                        break
                    if driver != "port" and driver not in seen and units.get(driver) is None:
                        seen.add(driver)
                        queue.extend((input_net, depth + 1) for _, input_net in connectivity.inputs[driver])
            port_unit[port] = found or TOP_LEVEL

    # Walk back from each unit's endpoints: shortest distance and number of shortest paths
    distance = defaultdict(dict)
    paths = defaultdict(lambda: defaultdict(int))
    endpoints = defaultdict(list)
    for cell in named:
        for _, net in connectivity.inputs[cell]:
            endpoints[units[cell]].append(net)
    for net, loads in connectivity.loads.items():
        for cell, port in loads:
            if cell == "port":
                endpoints[port_unit[port]].append(net)
    for unit, nets in endpoints.items():
        frontier = defaultdict(int)
        for net in nets:
            for driver, _ in connectivity.drivers[net]:
                if driver != "port" and units.get(driver) is None:
                    frontier[driver] += 1
        depth = 1
        while frontier:
            following = defaultdict(int)
            for cell, count in frontier.items():
                if unit in distance[cell]:
                    continue
                distance[cell][unit] = depth
                paths[cell][unit] = count
            for cell, count in frontier.items():
                if distance[cell][unit] != depth:
                    continue
                for _, net in connectivity.inputs[cell]:
                    for driver, _ in connectivity.drivers[net]:
                        if driver != "port" and units.get(driver) is None and unit not in distance[driver]:
                            following[driver] += count
            frontier = following
            depth += 1

    # Take the nearest unit, then the one with more shortest paths, then the first by name
    statistics = {"by_name": len(named), "walked": 0, "several": 0, "tied": 0, "top_level": 0,
                  "several_area": 0}
    for name, unit in units.items():
        if unit is not None:
            continue
        reached = distance.get(name)
        if not reached:
            units[name] = TOP_LEVEL
            statistics["top_level"] += 1
            continue
        nearest = min(reached.values())
        candidates = [candidate for candidate, depth in reached.items() if depth == nearest]
        most = max(paths[name][candidate] for candidate in candidates)
        best = sorted(candidate for candidate in candidates if paths[name][candidate] == most)
        units[name] = best[0]
        statistics["walked"] += 1
        if len(reached) > 1:
            statistics["several"] += 1
        if len(best) > 1:
            statistics["tied"] += 1
    return units, statistics


# Regions of the floorplan from the macro positions
def macro_boxes(components, masters):
    boxes = {}
    for name, master, x, y, orient in components:
        if masters[master]["role"] != "macro":
            continue
        width, height = masters[master]["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[MACROS.get(name, name)] = (x, y, x + width, y + height)
    return boxes


def columns_of(boxes, names):
    """Macros grouped by overlapping x, west to east, as (west, east, names)"""
    columns = []
    for name in sorted(names, key=lambda name: boxes[name][0]):
        x0, _, x1, _ = boxes[name]
        if columns and x0 < columns[-1][1]:
            columns[-1] = (columns[-1][0], max(columns[-1][1], x1), columns[-1][2] + [name])
        else:
            columns.append((x0, x1, [name]))
    return columns


def bands(columns, core, scale):
    """Channels between columns and the columns themselves, with narrow gaps joined to the columns"""
    gaps = []
    spans = []
    west = core[0]
    for column in columns:
        if column[0] - west >= CHANNEL_MINIMUM * scale or not spans:
            gaps.append((west, column[0]))
            spans.append([column[0], column[1]])
        else:
            spans[-1][1] = column[1]
        west = column[1]
    gaps.append((west, core[2]))
    return gaps, [tuple(span) for span in spans]


def plan_regions(revision, boxes, core, scale):
    """Named regions, each a list of boxes; together they tile the core"""
    wide = [name for name in boxes if name != "PAR"]
    if revision in ("base", "narrow"):
        columns = columns_of(boxes, wide)
        gaps, spans = bands(columns, core, scale)
        if len(gaps) != 5 or len(spans) != 4:
            raise Failure(f"the macros form {len(gaps)} channels and strips and {len(spans)} column groups, "
                          "not the base floorplan's west strip, channels A, B, C and east strip")
        middle = (core[1] + core[3]) / 2
        south_top = max(box[3] for box in boxes.values() if box[3] < middle)
        north_bottom = min(box[1] for name, box in boxes.items() if box[1] > middle and name != "PAR")
        if north_bottom <= south_top:
            raise Failure("the south and north macros leave no corridor")
        names = ["west strip", "channel A", "channel B", "channel C", "east strip"]
        regions = {name: [(x0, core[1], x1, core[3])] for name, (x0, x1) in zip(names, gaps) if x1 > x0}
        regions["corridor"] = [(x0, south_top, x1, north_bottom) for x0, x1 in spans]
        regions["macro columns"] = ([(x0, core[1], x1, south_top) for x0, x1 in spans] +
                                    [(x0, north_bottom, x1, core[3]) for x0, x1 in spans])
        return regions, "base floorplan regions from the macro columns"

    # Column revision: the line-buffer tier and the north tier
    line_buffers = [name for name in wide if name.startswith("LB")]
    north = [name for name in wide if not name.startswith("LB")]
    if len(line_buffers) != 8 or not north:
        raise Failure("the column revision needs the eight line buffers and the north tier's macros")
    tier_south = (min(boxes[name][1] for name in line_buffers), max(boxes[name][3] for name in line_buffers))
    tier_north = (min(boxes[name][1] for name in north), max(boxes[name][3] for name in north))
    if tier_north[0] < tier_south[1]:
        raise Failure("the north tier overlaps the line-buffer tier")
    regions = {}
    gaps, spans = bands(columns_of(boxes, line_buffers), core, scale)
    names = ["line-buffer tier, west strip"] + [f"line-buffer tier, channel {chr(65 + index)}"
                                                for index in range(len(gaps) - 2)] + ["line-buffer tier, east strip"]
    for name, (x0, x1) in zip(names, gaps):
        if x1 > x0:
            regions[name] = [(x0, tier_south[0], x1, tier_south[1])]
    regions["line-buffer columns"] = [(x0, tier_south[0], x1, tier_south[1]) for x0, x1 in spans]
    gaps, spans = bands(columns_of(boxes, north), core, scale)
    inner = ["north tier, channel C1", "north tier, channel C2 and labeler area"]
    names = ["north tier, west edge"] + [inner[index] if index < len(inner) else f"north tier, channel {index + 1}"
                                         for index in range(len(gaps) - 2)] + ["north tier, east edge"]
    for name, (x0, x1) in zip(names, gaps):
        if x1 > x0:
            regions[name] = [(x0, tier_north[0], x1, tier_north[1])]
    regions["north tier macro columns"] = [(x0, tier_north[0], x1, tier_north[1]) for x0, x1 in spans]
    regions["band between the tiers"] = [(core[0], tier_south[1], core[2], tier_north[0])]
    if tier_south[0] > core[1]:
        regions["south margin"] = [(core[0], core[1], core[2], tier_south[0])]
    if tier_north[1] < core[3]:
        regions["north margin"] = [(core[0], tier_north[1], core[2], core[3])]
    return regions, "column revision regions by macro tier, each tier split at its macro columns"


def union_area(boxes):
    """Area of a union of boxes by coordinate compression"""
    boxes = [box for box in boxes if box[2] > box[0] and box[3] > box[1]]
    if not boxes:
        return 0
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= x0 and box[2] >= x1)
        covered = 0
        top = None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        total += covered * (x1 - x0)
    return total


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


# Gather the ledger
def ledger(args):
    masters = read_lef(args.lef)
    masters_sites = masters.pop(SITES)
    progress(f"{len(masters)} masters from {len(args.lef)} LEF files")
    layout = read_def(args.def_file, masters)
    progress(f"{len(layout['components'])} components, {len(layout['blockages'])} placement blockages "
             f"from {args.def_file}")
    netlist = read_netlist(args.netlist)
    progress(f"{len(netlist['instances'])} instances, {len(netlist['ports'])} port bits from {args.netlist}")

    # Hold the netlist to the DEF
    components = layout["components"]
    in_def = {name: master for name, master, *_ in components}
    absent = [name for name, (master, _) in netlist["instances"].items() if name not in in_def]
    if absent:
        raise Failure(f"{len(absent)} netlist instances are not in the DEF, such as {absent[0]}")
    changed = [name for name, (master, _) in netlist["instances"].items() if in_def[name] != master]
    if changed:
        raise Failure(f"{len(changed)} instances have another master in the DEF, such as {changed[0]}")
    unconnected = [name for name, master in in_def.items() if name not in netlist["instances"]
                   and masters[master]["role"] not in PHYSICAL]
    if unconnected:
        raise Failure(f"{len(unconnected)} DEF cells with signal pins are not in the netlist, "
                      f"such as {unconnected[0]}: is it the netlist of the same stage?")

    connectivity = Connectivity(netlist, masters)
    classes, by_connectivity = classify(components, masters, connectivity)
    units, statistics = attribute_units(components, classes, connectivity)
    progress(f"units: {statistics['by_name']} cells by name, {statistics['walked']} by connectivity, "
             f"{statistics['top_level']} at top level")

    # Outline and regions
    scale = layout["scale"]
    rows = layout["rows"]
    site_width, site_height = {}, {}
    for site, *_ in rows:
        if site not in masters_sites:
            raise Failure(f"site {site} of the DEF's rows is in no LEF given")
        site_width[site], site_height[site] = masters_sites[site]
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + max(row[3] * row[4], site_width[row[0]]) for row in rows),
            max(row[2] + site_height[row[0]] for row in rows))
    boxes = macro_boxes(components, masters)
    regions, region_rule = plan_regions(args.revision, boxes, core, scale)
    keep_outs = [clip(box, core) for box in layout["blockages"]]
    region_of = {}
    for name, master, x, y, _ in components:
        if classes.get(name) is None:
            continue
        width, height = masters[master]["size"]
        centre = (x + width / 2, y + height / 2)
        found = "outside the core"
        if any(inside(centre, box) for box in keep_outs):
            found = "macro keep-outs"
        else:
            for region, parts in regions.items():
                if any(inside(centre, box) for box in parts):
                    found = region
                    break
        region_of[name] = found

    # Sum by unit, class and region
    rows_out = defaultdict(lambda: [0, 0])
    for name, master, *_ in components:
        found = classes[name]
        if found == "macro":
            continue
        width, height = masters[master]["size"]
        entry = rows_out[(units[name], found, region_of[name])]
        entry[0] += 1
        entry[1] += width * height
    region_areas = {}
    for region, parts in regions.items():
        total = sum((box[2] - box[0]) * (box[3] - box[1]) for box in parts)
        macro = sum(union_area([clip(box, part) for box in boxes.values()]) for part in parts)
        blocked = sum(union_area([clip(box, part) for box in boxes.values()] +
                                 [clip(box, part) for box in keep_outs]) for part in parts) - macro
        region_areas[region] = (total, macro, blocked)
    region_areas["macro keep-outs"] = (union_area(keep_outs), 0, union_area(keep_outs))
    others = defaultdict(int)
    for name, found in classes.items():
        if found == "other":
            others[re.sub(r"\d+", "N", name)] += 1
    ties = tie_loads(components, classes, connectivity, masters)
    return {"rows": rows_out, "statistics": statistics, "by_connectivity": by_connectivity,
            "regions": region_areas, "region_rule": region_rule, "core": core, "die": layout["die"],
            "scale": scale, "macros": boxes, "others": others, "ties": ties, "partial": layout["partial"],
            "components": len(components)}


def tie_loads(components, classes, connectivity, masters):
    """Tie cells outside the spares by what they hold: macro pins, register pins or gates"""
    master_of = {name: master for name, master, *_ in components}
    result = defaultdict(lambda: [0, 0])
    for name, master, *_ in components:
        if classes[name] != "tie":
            continue
        kinds = set()
        loads = 0
        for net in connectivity.outputs[name]:
            for cell, _ in connectivity.loads[net]:
                loads += 1
                if cell == "port":
                    kinds.add("port")
                    continue
                role = masters[master_of[cell]]["role"]
                kinds.add({"macro": "macro pins", "scan_flop": "register pins", "flop": "register pins",
                           "clock_gate": "register pins"}.get(role, "gates"))
        key = " and ".join(sorted(kinds)) or "nothing"
        result[key][0] += 1
        result[key][1] += loads
    return dict(result)


# Reports
def um2(value, scale):
    return value / (scale * scale)


def table(header, rows, align=None):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    align = align or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(f"{str(cell):{side}{width}}" for cell, side, width in zip(row, align, widths))
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule, ""])


def report(result, args):
    scale = result["scale"]
    rows = result["rows"]
    out = []
    title = f"Area ledger, {args.revision} revision"
    out += [title, "=" * len(title), ""]
    die, core = result["die"], result["core"]
    out.append(f"Layout ``{args.def_file}`` with netlist ``{args.netlist}``: die "
               f"{(die[2] - die[0]) / scale:,.2f} x {(die[3] - die[1]) / scale:,.2f} um, core "
               f"{(core[2] - core[0]) / scale:,.2f} x {(core[3] - core[1]) / scale:,.2f} um, "
               f"{len(result['macros'])} macros, {result['components']:,} components.")
    out.append("")

    # Totals by class
    by_class = defaultdict(lambda: [0, 0])
    for (unit, found, region), (count, area) in rows.items():
        by_class[found][0] += count
        by_class[found][1] += area
    counted = sum(by_class[key][1] for key in COUNTED)
    counted_cells = sum(by_class[key][0] for key in COUNTED)
    if counted_cells == 0:
        raise Failure("no standard cell was counted, so no cell area can be given")
    out += ["By cell class", "-------------", ""]
    lines = []
    for key, name, rule, is_counted in CLASSES:
        count, area = by_class[key]
        if not is_counted and not count:
            continue
        share = f"{100 * area / counted:.1f}" if is_counted else "apart"
        lines.append([name, grouped(count), grouped(um2(area, scale)), share])
    lines.append(["cell area", grouped(counted_cells), grouped(um2(counted, scale)), "100.0"])
    out.append(table(["class", "cells", "area (um2)", "%"], lines))
    out.append("Each cell takes the first class in this order whose rule it meets:")
    out.append("")
    order = ["spare", "scan_enable", "reset_tree", "clock_tree", "clock_gate", "scan_flop", "flop", "tie", "hold",
             "repair", "logic", "other"]
    rules = {key: (name, rule) for key, name, rule, _ in CLASSES}
    for key in PHYSICAL + order:
        name, rule = rules[key]
        out.append(f"* {name}: {rule}")
    out.append("")
    out.append("Physical cells (decoupling, fill, antenna diodes, taps) are found first, from the LEF, and are "
               "kept out of the cell area.")
    out.append("")
    signoff_area = counted + by_class["antenna"][1]
    out.append(f"Cell area is the LEF area of every placed standard cell with a signal pin, less the antenna "
               f"diodes, which the table keeps apart. Sign-off's ``cell_area_um2`` takes every standard cell with "
               f"a signal pin, so it is the cell area plus the diodes: {grouped(um2(signoff_area, scale), 2)} um2 "
               f"here. Macros are not cells.")
    out.append("")
    if args.signoff_cell_area is not None:
        difference = um2(signoff_area, scale) - args.signoff_cell_area
        verdict = "agrees" if abs(difference) <= 0.5 else "DISAGREES"
        out.append(f"Against sign-off's figure of {grouped(args.signoff_cell_area)} um2 the ledger {verdict} "
                   f"(difference {difference:+.2f} um2).")
        out.append("")
        result["signoff_mismatch"] = abs(difference) > 0.5

    # Totals by unit
    unit_order = sorted({unit for unit, _, _ in rows if unit not in (TOP_LEVEL, NO_UNIT)}) + [TOP_LEVEL, NO_UNIT]
    groups = [("registers", ("scan_flop", "flop", "clock_gate")), ("logic", ("logic",)), ("ties", ("tie",)),
              ("repair, hold", ("repair", "hold")), ("trees", ("clock_tree", "reset_tree", "scan_enable")),
              ("spares, other", ("spare", "other"))]
    out += ["By unit", "-------", ""]
    lines = []
    for unit in unit_order:
        cells = sum(count for (u, found, _), (count, _) in rows.items() if u == unit and found in COUNTED)
        if not cells:
            continue
        area = sum(value for (u, found, _), (_, value) in rows.items() if u == unit and found in COUNTED)
        label = "no unit (spares)" if unit == NO_UNIT else unit
        parts = [grouped(um2(sum(value for (u, found, _), (_, value) in rows.items() if u == unit and found in keys),
                                 scale)) for _, keys in groups]
        lines.append([label, grouped(cells), grouped(um2(area, scale)), f"{100 * area / counted:.1f}"] + parts)
    out.append(table(["unit", "cells", "area (um2)", "%"] + [name for name, _ in groups], lines))
    statistics = result["statistics"]
    out.append(f"Registers, macros, unit clock gates and the ties on macro pins carry their unit in the instance "
               f"name ({grouped(statistics['by_name'])} cells). Every other cell takes the unit of the nearest "
               f"register, macro or output port that it feeds, walking forward through unnamed cells; an output "
               f"port takes the unit of the nearest named cell that drives it. Of the "
               f"{grouped(statistics['walked'])} cells placed by that walk, {grouped(statistics['several'])} feed "
               f"more than one unit and go to the nearest one (fewest cells in between), then to the one with more "
               f"shortest paths, then to the first by name ({grouped(statistics['tied'])} needed the last rule). "
               f"{grouped(statistics['top_level'])} cells feed no register, macro or port and stand at top level.")
    out.append("")

    # Totals by region
    out += ["By region", "---------", ""]
    lines = []
    region_names = list(result["regions"]) + ["outside the core"]
    for region in region_names:
        cells = sum(count for (_, found, r), (count, _) in rows.items() if r == region and found in COUNTED)
        area = sum(value for (_, found, r), (_, value) in rows.items() if r == region and found in COUNTED)
        physical = sum(value for (_, found, r), (_, value) in rows.items() if r == region and found not in COUNTED)
        if region not in result["regions"]:
            if cells:
                lines.append([region, "-", "-", "-", grouped(cells), grouped(um2(area, scale)), "-", "-"])
            continue
        total, macro, blocked = result["regions"][region]
        free = total - macro - blocked
        density = f"{area / free:.3f}" if free > 0 else "-"
        lines.append([region, grouped(um2(total, scale)), grouped(um2(macro + blocked, scale)),
                      grouped(um2(free, scale)), grouped(cells), grouped(um2(area, scale)),
                      grouped(um2(physical, scale)), density])
    out.append(table(["region", "area (um2)", "macros and keep-outs", "free (um2)", "cells", "cell area (um2)",
                      "physical cells", "density"], lines))
    out.append(f"Regions: {result['region_rule']}. A cell belongs to the region that holds its centre, and a cell "
               f"whose centre lies in a placement blockage to the macro keep-outs. Free area is the region less "
               f"its macros and placement blockages; density is cell area over free area. The keep-outs lie inside "
               f"the other regions, so their row is not added to the core.")
    if result["partial"]:
        out.append(f"{result['partial']} partial placement blockages were not counted as keep-outs.")
    out.append("")

    # Tie cells and trees found by connectivity
    out += ["Tie cells and trees", "-------------------", ""]
    lines = [[kind, grouped(count), grouped(loads), f"{loads / count:.2f}"]
             for kind, (count, loads) in sorted(result["ties"].items())]
    out.append(table(["tie cells holding", "cells", "pins held", "pins per cell"], lines))
    found = result["by_connectivity"]
    out.append(f"The scan-enable tree holds {grouped(found['scan_enable'])} buffers and inverters found from port "
               f"``{SCAN_ENABLE_PORT}``; {grouped(found['clock_tree'])} clock-tree buffers were found from the clock "
               f"ports alone, without a clock-tree name.")
    stems = sorted(found["scan_enable_names"].items(), key=lambda item: (-item[1], item[0]))
    out.append("The scan-enable tree's cells by name: " +
               ", ".join(f"``{stem}*`` ({grouped(count)})" for stem, count in stems) + ".")
    out.append("")
    if result["others"]:
        listed = ", ".join(f"``{name}`` ({count})" for name, count in sorted(result["others"].items()))
        out.append(f"Cells of class other, by name pattern: {listed}.")
        out.append("")
    return "\n".join(out)


def write_tsv(path, result, args):
    scale = result["scale"]
    with open(path, "w") as stream:
        stream.write(f"# revision {args.revision}, DEF {args.def_file}, netlist {args.netlist}\n")
        stream.write("unit\tclass\tregion\tcells\tarea_um2\n")
        for (unit, found, region), (count, area) in sorted(result["rows"].items()):
            stream.write(f"{unit}\t{found}\t{region}\t{count}\t{um2(area, scale):.4f}\n")


def read_tsv(path):
    if not os.path.isfile(path):
        raise Failure(f"ledger not found: {path}")
    rows = []
    header = None
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            if fields != ["unit", "class", "region", "cells", "area_um2"]:
                raise Failure(f"{path}:{number}: not a ledger header")
            header = fields
            continue
        if len(fields) != 5 or fields[1] not in CLASS_NAMES:
            raise Failure(f"{path}:{number}: ledger row not understood")
        rows.append((fields[0], fields[1], fields[2], int(fields[3]), float(fields[4])))
    if not rows:
        raise Failure(f"{path}: no ledger rows")
    return rows


def compare(before_path, after_rows, after_name):
    before_rows = read_tsv(before_path)
    out = [f"Comparison with {before_path}", "-" * (16 + len(before_path)), ""]
    for title, key in (("class", 1), ("unit", 0)):
        sums = defaultdict(lambda: [0, 0.0, 0, 0.0])
        for side, rows in ((0, before_rows), (2, after_rows)):
            for row in rows:
                if row[1] not in COUNTED:
                    continue
                name = CLASS_NAMES[row[1]] if key == 1 else ("no unit (spares)" if row[0] == NO_UNIT else row[0])
                sums[name][side] += row[3]
                sums[name][side + 1] += row[4]
        order = [CLASS_NAMES[key_] for key_, *_ in CLASSES if CLASS_NAMES[key_] in sums] if key == 1 else sorted(sums)
        lines = []
        for name in order + ["total"]:
            if name == "total":
                values = [sum(entry[index] for entry in sums.values()) for index in range(4)]
            else:
                values = sums[name]
            lines.append([name, grouped(values[0]), grouped(values[1]), grouped(values[2]), grouped(values[3]),
                          f"{values[3] - values[1]:+,.0f}", f"{values[2] - values[0]:+,d}"])
        out.append(table([title, "cells before", "um2 before", f"cells {after_name}", f"um2 {after_name}",
                          "um2 change", "cells change"], lines))
    return "\n".join(out)


# Self-test on a small made-up layout
SELF_TEST_CELLS = [("sg13g2_buf_1", 1, ["A"], ["X"]), ("sg13g2_nand2_1", 2, ["A", "B"], ["Y"]),
                   ("sg13g2_sdfrbpq_1", 8, ["D", "SCE", "CLK"], ["Q"]), ("sg13g2_tielo", 1, [], ["L_LO"]),
                   ("sg13g2_decap_4", 2, [], [])]
SELF_TEST_LEF = "".join(
    f"MACRO {name}\n  CLASS CORE ;\n  SIZE {width} BY 2 ;\n" +
    "".join(f"  PIN {pin}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n  END {pin}\n"
            for pins, direction in ((inputs, "INPUT"), (outputs, "OUTPUT")) for pin in pins) +
    "  PIN VDD\n    DIRECTION INOUT ;\n    USE POWER ;\n  END VDD\n" + f"END {name}\n"
    for name, width, inputs, outputs in SELF_TEST_CELLS)

SELF_TEST_DEF = """VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
ROW R1 CoreSite 0 0 N DO 100 BY 1 STEP 1000 0 ;
ROW R2 CoreSite 0 2000 FS DO 100 BY 1 STEP 1000 0 ;
COMPONENTS 8 ;
    - u_a.q\\[0\\] sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_b.q sg13g2_sdfrbpq_1 + PLACED ( 10000 0 ) N ;
    - _1_ sg13g2_nand2_1 + PLACED ( 20000 0 ) N ;
    - rebuffer2 sg13g2_buf_1 + PLACED ( 30000 0 ) N ;
    - input3 sg13g2_buf_1 + PLACED ( 40000 0 ) N ;
    - clkbuf_1 sg13g2_buf_1 + PLACED ( 50000 0 ) N ;
    - _4_ sg13g2_tielo + SOURCE TIMING + PLACED ( 60000 0 ) N ;
    - DECAP_1 sg13g2_decap_4 + PLACED ( 70000 0 ) N ;
END COMPONENTS
END DESIGN
"""

SELF_TEST_NETLIST = """module tiny (clk, scan_en, d, q);
 input clk;
 input scan_en;
 input [1:0] d;
 output q;
 wire n1, n2, n3, n4, n5;
 sg13g2_sdfrbpq_1 \\u_a.q[0]  (.CLK(n5), .D(n1), .SCE(n4), .Q(n2));
 sg13g2_sdfrbpq_1 \\u_b.q  (.CLK(n5), .D(n3), .SCE(n4), .Q(q));
 sg13g2_nand2_1 _1_ (.A(d[0]), .B(n2), .Y(n3));
 sg13g2_buf_1 rebuffer2 (.A(d[1]), .X(n1));
 sg13g2_buf_1 input3 (.A(scan_en), .X(n4));
 sg13g2_buf_1 clkbuf_1 (.A(clk), .X(n5));
 sg13g2_tielo _4_ (.L_LO());
endmodule
"""


def self_test():
    with tempfile.TemporaryDirectory(prefix="area_ledger_") as folder:
        run_self_test(folder)


def run_self_test(folder):
    files = {}
    for name, text in (("cells.lef", SELF_TEST_LEF), ("tiny.def", SELF_TEST_DEF), ("tiny.v", SELF_TEST_NETLIST)):
        files[name] = os.path.join(folder, name)
        with open(files[name], "w") as stream:
            stream.write(text)

    # Check the figures of a good layout
    progress("self-test: ledger of a small layout")
    args = argparse.Namespace(def_file=files["tiny.def"], netlist=files["tiny.v"], lef=[files["cells.lef"]],
                              revision="none", signoff_cell_area=None)
    masters = read_lef(args.lef)
    masters.pop(SITES)
    layout = read_def(args.def_file, masters)
    netlist = read_netlist(args.netlist)
    connectivity = Connectivity(netlist, masters)
    classes, _ = classify(layout["components"], masters, connectivity)
    units, statistics = attribute_units(layout["components"], classes, connectivity)
    expected_classes = {"u_a.q[0]": "scan_flop", "u_b.q": "scan_flop", "_1_": "logic", "rebuffer2": "repair",
                        "input3": "scan_enable", "clkbuf_1": "clock_tree", "_4_": "tie", "DECAP_1": "decap"}
    expected_units = {"_1_": "u_b", "rebuffer2": "u_a", "_4_": TOP_LEVEL}
    failures = [f"{name} is {classes[name]}, not {found}" for name, found in expected_classes.items()
                if classes[name] != found]
    failures += [f"{name} goes to {units[name]}, not {unit}" for name, unit in expected_units.items()
                 if units[name] != unit]
    if units["input3"] not in ("u_a", "u_b") or statistics["several"] != 2:
        failures.append(f"the scan-enable buffer feeds both units: {units['input3']}, {statistics}")
    if failures:
        raise Failure("self-test: " + "; ".join(failures))

    # Check that each bad input stops the ledger
    bad_lef = os.path.join(folder, "short.lef")
    with open(bad_lef, "w") as stream:
        stream.write(SELF_TEST_LEF.split("MACRO sg13g2_decap_4")[0])
    bad_netlist = os.path.join(folder, "bad.v")
    with open(bad_netlist, "w") as stream:
        stream.write(SELF_TEST_NETLIST.replace("endmodule", " sg13g2_buf_1 x (.A(d[1:0]), .X(n1));\nendmodule"))
    cases = [
        ("a missing DEF", lambda: read_def(os.path.join(folder, "absent.def"), masters)),
        ("a DEF master in no LEF", lambda: read_def(files["tiny.def"], read_lef([bad_lef]))),
        ("a netlist line that cannot be read", lambda: read_netlist(bad_netlist)),
        ("a missing LEF", lambda: read_lef([os.path.join(folder, "absent.lef")])),
    ]
    for label, action in cases:
        try:
            action()
        except Failure as failure:
            progress(f"self-test: {label} stops the ledger: {failure}")
            continue
        raise Failure(f"self-test: {label} passed unnoticed")
    progress("self-test passed")


def main():
    parser = argparse.ArgumentParser(description="Area ledger of a segmenter layout by unit, cell class and region")
    parser.add_argument("--def", dest="def_file", help="DEF of a placed or routed stage")
    parser.add_argument("--netlist", help="structural Verilog netlist of the same stage")
    parser.add_argument("--lef", action="append", default=[], help="LEF of cells or macros (repeat)")
    parser.add_argument("--revision", choices=("base", "narrow", "column"), help="floorplan whose regions to use")
    parser.add_argument("--tsv", help="write one row per unit, class and region here")
    parser.add_argument("--compare", help="an earlier ledger (TSV) to print before, after and difference")
    parser.add_argument("--after", help="with --compare and no layout: the later ledger (TSV)")
    parser.add_argument("--signoff-cell-area", type=float, help="sign-off's cell_area_um2 to check the total against")
    parser.add_argument("--self-test", action="store_true", help="run the ledger on a small made-up layout")
    args = parser.parse_args()
    try:
        if args.self_test:
            self_test()
            return 0
        if args.def_file is None:
            if not (args.compare and args.after):
                parser.error("give --def, --netlist, --lef and --revision, or --compare with --after")
            print(compare(args.compare, read_tsv(args.after), "after"))
            return 0
        if not (args.netlist and args.lef and args.revision):
            parser.error("--def needs --netlist, --lef and --revision")
        result = ledger(args)
        print(report(result, args))
        if args.tsv:
            write_tsv(args.tsv, result, args)
            progress(f"wrote {args.tsv}")
        if args.compare:
            scale = result["scale"]
            after = [(unit, found, region, count, um2(area, scale))
                     for (unit, found, region), (count, area) in result["rows"].items()]
            print(compare(args.compare, after, "after"))
        if result.get("signoff_mismatch"):
            raise Failure("the cell area does not match the sign-off figure given")
    except Failure as failure:
        print(f"area_ledger: error: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
