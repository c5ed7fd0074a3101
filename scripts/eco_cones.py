#!/usr/bin/env python3
"""Functional ECO: the changed cones of a resynthesized netlist

Compares the netlist synthesized from the changed RTL (new) with the one that
the routed layout was built from (old), endpoint by endpoint, and writes the
patch that the ECO stage applies to the routed layout (flow/eco_function.tcl).

An endpoint is a register's data, clock or reset pin, a clock gate's enable,
a macro's input or an output port. Each is described by the structure of its
fan-in cone down to register and macro outputs, ports and constants, with
buffers passed through, drive strengths ignored and the inputs of symmetric
gates sorted. Registers and macros are paired by name; clock gates, whose
names synthesis numbers afresh, by their enable and clock. An endpoint whose
description differs, and every endpoint of a new register, takes its cone
from the new netlist. The cells of the routed layout that then drive nothing
are swept, never a tie, spare, antenna, decoupling or fill cell.

Usage: eco_cones.py --old OLD.v --new NEW.v --routed ROUTED.v --lef LEF ... --out DIR
Writes DIR/patch.tcl (the edits), DIR/summary.txt and DIR/endpoints.tsv.
"""

import argparse
import collections
import hashlib
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import CONSTANTS, Netlist, layout_name, read_directions, read_functions  # noqa: E402

FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
TIE = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
LATCH = re.compile(r"sg13g2_dllrq_\d+$")
SCAN_FLOP = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}

def family(cell):
    """Cell function without its drive strength, and without the kit's prefix"""
    name = re.sub(r"_\d+$", "", cell)
    return name.replace("sg13g2_", "")


def kind(cell, macros):
    if cell in macros:
        return "macro"
    if FLOP.match(cell):
        return "flop"
    if GATE.match(cell):
        return "gate"
    if LATCH.match(cell):
        return "latch"
    if BUFFER.match(cell):
        return "buffer"
    if cell in TIE:
        return "tie"
    return "logic"


class Cones:
    """Every net's value under the same random stimulus in both netlists

    Each cone input (a register or macro output, a port, a constant) gets a
    value of WIDTH bits drawn from its name, in four parts whose bits are 1
    with probability 1/2, 1/8, 7/8 and 1/4, so that wide decodes and compares
    meet their rare cases too. Two endpoints are taken as equal when their
    values are; sign-off's equivalence check then proves the patched layout
    against the new netlist whole.
    """

    WIDTH = 2048

    def __init__(self, netlist, macros, functions):
        self.netlist = netlist
        self.macros = macros
        self.functions = functions
        self.mask = (1 << (4 * self.WIDTH)) - 1
        self.memo = {}
        self.gate_keys = {}
        self.compiled = {}

    def leaf(self, key):
        seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
        generator = random.Random(seed)
        word = generator.getrandbits
        width = self.WIDTH
        parts = [
            word(width),
            word(width) & word(width) & word(width),
            word(width) | word(width) | word(width),
            word(width) & word(width),
        ]
        value = 0
        for index, part in enumerate(parts):
            value |= part << (index * width)
        return value

    def through_buffers(self, net):
        """The net ahead of a run of buffers"""
        netlist = self.netlist
        while True:
            driver = netlist.driver.get(net)
            if not driver or not driver[0]:
                return net
            cell = netlist.cells[driver[0]]
            if kind(cell, self.macros) != "buffer":
                return net
            net = netlist.pins[driver[0]]["A"]

    def net(self, net):
        # Walk the cone without recursion: the deepest cones are thousands of gates
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            pending = [n for n in self._inputs(current) if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = self._value(current)
            stack.pop()
        return self.memo[net]

    def _inputs(self, net):
        netlist = self.netlist
        if net in CONSTANTS:
            return []
        driver = netlist.driver.get(net)
        if not driver or not driver[0]:
            return []
        instance = driver[0]
        cell = netlist.cells[instance]
        sort = kind(cell, self.macros)
        if sort == "buffer":
            return [netlist.pins[instance]["A"]]
        if sort == "logic":
            directions = netlist.directions[cell]
            return [n for p, n in netlist.pins[instance].items() if directions.get(p) == "INPUT"]
        return []

    def _value(self, net):
        netlist = self.netlist
        if net in CONSTANTS:
            return self.mask if CONSTANTS[net] else 0
        driver = netlist.driver.get(net)
        if not driver:
            return self.leaf(("undriven", net))
        instance, pin = driver
        if not instance:
            return self.leaf(("port", pin))
        cell = netlist.cells[instance]
        sort = kind(cell, self.macros)
        if sort == "buffer":
            return self.memo[netlist.pins[instance]["A"]]
        if sort == "tie":
            return self.mask if TIE[cell] else 0
        if sort == "gate":
            return self.leaf(("gated clock", self.gate_key(instance)))
        if sort in ("flop", "macro", "latch"):
            return self.leaf(("output", instance, pin))
        code = self.compiled.get((cell, pin))
        if code is None:
            expression = self.functions.get(cell, {}).get(pin)
            if expression is None:
                raise ValueError(f"no function for {cell}/{pin}")
            code = compile(expression, cell, "eval")
            self.compiled[(cell, pin)] = code
        directions = netlist.directions[cell]
        values = {p: self.memo[n] for p, n in netlist.pins[instance].items() if directions.get(p) == "INPUT"}
        return eval(code, {"M": self.mask, "v": values})

    def gate_key(self, instance):
        """A clock gate by its enable and its clock, not by its name"""
        key = self.gate_keys.get(instance)
        if key is None:
            pins = self.netlist.pins[instance]
            key = (hash_value(self.net(pins["GATE"])), self.clock(pins["CLK"]))
            self.gate_keys[instance] = key
        return key

    def clock(self, net):
        net = self.through_buffers(net)
        driver = self.netlist.driver.get(net)
        if driver and driver[0] and kind(self.netlist.cells[driver[0]], self.macros) == "gate":
            return ("gate",) + self.gate_key(driver[0])
        return ("net", hash_value(self.net(net)))


def hash_value(value):
    return hashlib.sha256(value.to_bytes((value.bit_length() + 7) // 8 or 1, "little")).hexdigest()[:24]



# Input pins that may be exchanged without changing the function
SYMMETRIC = {
    "and": [["A", "B", "C", "D"]], "nand": [["A", "B", "C", "D"]], "or": [["A", "B", "C", "D"]],
    "nor": [["A", "B", "C", "D"]], "xor": [["A", "B"]], "xnor": [["A", "B"]],
    "a21oi": [["A1", "A2"]], "a21o": [["A1", "A2"]], "o21ai": [["A1", "A2"]],
    "a22oi": [["A1", "A2"], ["B1", "B2"]], "a221oi": [["A1", "A2"], ["B1", "B2"]],
}


class Structure:
    """Each net's cone as gates, interned as small numbers shared by both netlists

    Buffers are passed through, drive strengths ignored and the inputs of
    symmetric gates sorted. Equal numbers mean equal functions.
    """

    def __init__(self, netlist, macros, table):
        self.netlist = netlist
        self.macros = macros
        self.table = table
        self.memo = {}

    def intern(self, key):
        number = self.table.get(key)
        if number is None:
            number = len(self.table)
            self.table[key] = number
        return number

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            pending = [n for n in logic_inputs(self.netlist, self.macros, current) if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = self._describe(current)
            stack.pop()
        return self.memo[net]

    def _describe(self, net):
        netlist = self.netlist
        if net in CONSTANTS:
            return self.intern(("constant", CONSTANTS[net]))
        driver = netlist.driver.get(net)
        if not driver:
            return self.intern(("undriven", net))
        instance, pin = driver
        if not instance:
            return self.intern(("port", pin))
        cell = netlist.cells[instance]
        sort = kind(cell, self.macros)
        if sort == "buffer":
            return self.memo[netlist.pins[instance]["A"]]
        if sort == "tie":
            return self.intern(("constant", TIE[cell]))
        if sort in ("flop", "macro", "latch", "gate"):
            return self.intern(("output", instance if sort != "gate" else "gate", pin))
        directions = netlist.directions[cell]
        inputs = {p: self.memo[n] for p, n in netlist.pins[instance].items() if directions.get(p) == "INPUT"}
        name = family(cell)
        for group in SYMMETRIC.get(re.sub(r"\d+$", "", name), []):
            present = [p for p in group if p in inputs]
            for p, value in zip(present, sorted(inputs[p] for p in present)):
                inputs[p] = value
        if name in ("a22oi", "a221oi"):
            pairs = sorted([(inputs["A1"], inputs["A2"]), (inputs["B1"], inputs["B2"])])
            inputs["A1"], inputs["A2"] = pairs[0]
            inputs["B1"], inputs["B2"] = pairs[1]
        return self.intern((name, pin, tuple(sorted(inputs.items()))))


def logic_inputs(netlist, macros, net):
    """Input nets of the logic cell or buffer that drives a net"""
    if net in CONSTANTS:
        return []
    driver = netlist.driver.get(net)
    if not driver or not driver[0]:
        return []
    instance = driver[0]
    cell = netlist.cells[instance]
    sort = kind(cell, macros)
    if sort == "buffer":
        return [netlist.pins[instance]["A"]]
    if sort == "logic":
        directions = netlist.directions[cell]
        return [n for p, n in netlist.pins[instance].items() if directions.get(p) == "INPUT"]
    return []


def support(cones, net):
    """The cone's inputs, as the leaf keys of Cones"""
    netlist = cones.netlist
    keys = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        inputs = logic_inputs(netlist, cones.macros, current)
        if inputs:
            stack.extend(inputs)
            continue
        if current in CONSTANTS:
            continue
        driver = netlist.driver.get(current)
        if not driver:
            keys.add(("undriven", current))
        elif not driver[0]:
            keys.add(("port", driver[1]))
        else:
            sort = kind(netlist.cells[driver[0]], cones.macros)
            if sort == "gate":
                keys.add(("gated clock", cones.gate_key(driver[0])))
            elif sort != "tie":
                keys.add(("output", driver[0], driver[1]))
    return keys


class Proof:
    """Equality of nets of the two netlists, proved by a SAT solver

    Each cone is written in conjunctive normal form, a gate by its truth
    table, with the register outputs, ports and macro outputs as shared
    inputs. One miter asks whether any pair differs; each solution names the
    pairs that differ, and the rest are asked again until the solver proves
    that none can.
    """

    def __init__(self, command, work):
        self.command = command
        self.work = work
        self.count = 0
        self.clauses = []
        self.variables = {}
        self.tables = {}
        self.calls = 0

    def fresh(self):
        self.count += 1
        return self.count

    def leaf(self, key):
        variable = self.variables.get(("leaf", key))
        if variable is None:
            variable = self.fresh()
            self.variables[("leaf", key)] = variable
        return variable

    def table(self, cones, cell, pin, inputs):
        key = (cell, pin, tuple(inputs))
        rows = self.tables.get(key)
        if rows is None:
            code = compile(cones.functions[cell][pin], cell, "eval")
            rows = []
            for number in range(1 << len(inputs)):
                values = {name: (number >> index) & 1 for index, name in enumerate(inputs)}
                rows.append((number, eval(code, {"M": 1, "v": values}) & 1))
            self.tables[key] = rows
        return rows

    def net(self, cones, tag, net):
        """The variable of a net of one netlist, with its cone's clauses"""
        netlist = cones.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.variables:
                stack.pop()
                continue
            pending = [n for n in logic_inputs(netlist, cones.macros, current) if (tag, n) not in self.variables]
            if pending:
                stack.extend(pending)
                continue
            self.variables[(tag, current)] = self._encode(cones, tag, current)
            stack.pop()
        return self.variables[(tag, net)]

    def _encode(self, cones, tag, net):
        netlist = cones.netlist
        if net in CONSTANTS:
            variable = self.fresh()
            self.clauses.append([variable if CONSTANTS[net] else -variable])
            return variable
        driver = netlist.driver.get(net)
        if not driver:
            return self.leaf(("undriven", net))
        instance, pin = driver
        if not instance:
            return self.leaf(("port", pin))
        cell = netlist.cells[instance]
        sort = kind(cell, cones.macros)
        if sort == "buffer":
            return self.variables[(tag, netlist.pins[instance]["A"])]
        if sort == "tie":
            variable = self.fresh()
            self.clauses.append([variable if TIE[cell] else -variable])
            return variable
        if sort == "gate":
            return self.leaf(("gated clock", cones.gate_key(instance)))
        if sort in ("flop", "macro", "latch"):
            return self.leaf(("output", instance, pin))
        directions = netlist.directions[cell]
        inputs = sorted(p for p in netlist.pins[instance] if directions.get(p) == "INPUT")
        variables = [self.variables[(tag, netlist.pins[instance][p])] for p in inputs]
        output = self.fresh()
        for number, value in self.table(cones, cell, pin, inputs):
            clause = [(-v if (number >> index) & 1 else v) for index, v in enumerate(variables)]
            clause.append(output if value else -output)
            self.clauses.append(clause)
        return output

    def equal_pairs(self, new_cones, old_cones, pairs):
        """The pairs (new net, old net) proved equal; the others differ"""
        differences = {}
        for new_net, old_net in pairs:
            first = self.net(new_cones, "new", new_net)
            second = self.net(old_cones, "old", old_net)
            difference = self.fresh()
            self.clauses.extend([[-difference, first, second], [-difference, -first, -second],
                                 [difference, -first, second], [difference, first, -second]])
            differences[(new_net, old_net)] = difference
        open_pairs = dict(differences)
        while open_pairs:
            model = self.solve([list(open_pairs.values())])
            if model is None:
                break
            differing = [pair for pair, variable in open_pairs.items() if variable in model]
            if not differing:
                raise SystemExit("eco_cones: the solver's solution shows no differing pair")
            for pair in differing:
                del open_pairs[pair]
        return [pair for pair in pairs if pair in open_pairs]

    def solve(self, extra):
        """The set of true variables of a solution, or None when there is none"""
        self.calls += 1
        path = os.path.join(self.work, "miter.cnf")
        clauses = self.clauses + extra
        with open(path, "w") as handle:
            handle.write(f"p cnf {self.count} {len(clauses)}\n")
            for clause in clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
        result = subprocess.run(self.command + [path, os.path.join(self.work, "miter.proof")],
                                capture_output=True, text=True)
        if result.returncode == 20:
            return None
        if result.returncode != 10:
            raise SystemExit(f"eco_cones: the solver ended with {result.returncode}: {result.stderr[-400:]}")
        true = set()
        for line in result.stdout.splitlines():
            if line.startswith("v "):
                true.update(int(word) for word in line.split()[1:] if int(word) > 0)
        return true


def endpoints(netlist, macros):
    """(instance, pin, role) of every endpoint; instance '' for an output port"""
    result = []
    for instance, cell in netlist.cells.items():
        sort = kind(cell, macros)
        pins = netlist.pins[instance]
        directions = netlist.directions[cell]
        if sort == "flop":
            for pin in ("D", "CLK", "RESET_B"):
                if pin in pins:
                    result.append((instance, pin, "clock" if pin == "CLK" else "data"))
        elif sort == "latch":
            for pin, net in pins.items():
                if directions.get(pin) == "INPUT":
                    result.append((instance, pin, "clock" if pin == "GATE_N" else "data"))
        elif sort == "macro":
            for pin in pins:
                if directions.get(pin) == "INPUT":
                    result.append((instance, pin, "clock" if pin.endswith("_CLK") else "data"))
    for port, direction in netlist.ports.items():
        if direction == "output":
            result.append(("", port, "data"))
    return result


def gate_sinks(netlist, macros, instance):
    """Registers and macros that a clock gate clocks, through buffers"""
    sinks = set()
    stack = [netlist.pins[instance]["GCLK"]]
    while stack:
        net = stack.pop()
        for load, pin in netlist.loads.get(net, []):
            if not load:
                continue
            sort = kind(netlist.cells[load], macros)
            if sort == "buffer":
                stack.append(netlist.pins[load]["X"])
            elif sort in ("flop", "macro", "latch", "gate"):
                sinks.add(load)
    return sinks


class Patch:
    """New cells and nets for the routed layout, written as Tcl data"""

    def __init__(self, new, routed, macros, prefix):
        self.new = new
        self.routed = routed
        self.macros = macros
        self.prefix = prefix
        self.cells = {}
        self.nets = {}
        self.connections = []
        self.count = 0
        self.ties = []
        self.reuse = None
        self.reused = set()

    def fresh(self, what):
        self.count += 1
        return f"{self.prefix}_{what}_{self.count}"

    def routed_port_net(self, port):
        # An input port's net, past the buffers that the layout put at the port
        routed = self.routed
        net = routed.canonical(port)
        while True:
            loads = routed.loads.get(net, [])
            if len(loads) == 1 and loads[0][0] and kind(routed.cells[loads[0][0]], self.macros) == "buffer":
                net = routed.pins[loads[0][0]]["X"]
                continue
            return net

    def map_net(self, net, new_registers):
        """The routed layout's net for a net of the new netlist"""
        new = self.new
        if net in self.nets:
            return self.nets[net]
        if net in CONSTANTS:
            return self.tie(CONSTANTS[net])
        driver = new.driver.get(net)
        if driver is None:
            raise ValueError(f"net {net} of the new netlist has no driver")
        instance, pin = driver
        if not instance:
            mapped = self.routed_port_net(pin)
            self.nets[net] = mapped
            return mapped
        cell = new.cells[instance]
        sort = kind(cell, self.macros)
        if sort == "buffer":
            mapped = self.map_net(new.pins[instance]["A"], new_registers)
            self.nets[net] = mapped
            return mapped
        if sort == "tie":
            return self.tie(TIE[cell])
        if sort in ("flop", "macro", "latch") and instance not in new_registers:
            routed_pins = self.routed.pins.get(instance)
            if routed_pins is None or pin not in routed_pins:
                raise ValueError(f"{instance}/{pin} is not in the routed layout")
            mapped = routed_pins[pin]
            self.nets[net] = mapped
            return mapped
        if sort == "gate" and instance not in new_registers:
            raise ValueError(f"gated clock {net} used as data")

        # A logic net that the old netlist already has, and so the layout
        if sort == "logic" and self.reuse is not None:
            old_net = self.reuse(net)
            if old_net is not None and old_net in self.routed.driver:
                self.nets[net] = old_net
                self.reused.add(old_net)
                return old_net

        # A new register's output, or a logic cell: make the net, then its driver
        mapped = self.fresh("net")
        self.nets[net] = mapped
        if sort == "logic":
            self.copy_cell(instance, new_registers)
        return mapped

    def copy_cell(self, instance, new_registers):
        new = self.new
        cell = new.cells[instance]
        name = self.fresh("cell")
        self.cells[name] = (cell, instance)
        directions = new.directions[cell]
        for pin, net in new.pins[instance].items():
            if directions.get(pin) == "OUTPUT":
                self.connections.append((name, pin, self.nets[net]))
        for pin, net in new.pins[instance].items():
            if directions.get(pin) == "INPUT":
                self.connections.append((name, pin, self.map_net(net, new_registers)))

    def tie(self, value):
        name = self.fresh("tie")
        net = self.fresh("net")
        cell = "sg13g2_tiehi" if value else "sg13g2_tielo"
        self.cells[name] = (cell, "")
        self.connections.append((name, "L_HI" if value else "L_LO", net))
        self.ties.append(name)
        return net


def tcl_list(items):
    def word(text):
        text = str(text)
        if text == "":
            return "{}"
        if re.search(r"[\s{}\[\]$\\\"]", text):
            return "{" + text + "}"
        return text
    return " ".join(word(item) for item in items)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--inserted-ports", nargs="*", default=[],
                        help="output ports that the layout adds a driver to (scan outputs), not compared")
    parser.add_argument("--sat", required=True, help="a SAT solver's command: CNF and proof paths follow, exit 10 or 20")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    macros = set(arguments.macros)
    print(f"eco_cones: reading {arguments.old}, {arguments.new} and {arguments.routed}", flush=True)
    old = Netlist(arguments.old).index(directions)
    new = Netlist(arguments.new).index(directions)
    routed = Netlist(arguments.routed).index(directions)
    functions = read_functions(arguments.liberty)
    # The routed layout is what the new netlist is compared with: its gates
    # differ from synthesis (sizes, buffers, inverter pairs), its functions not
    old_cones = Cones(routed, macros, functions)
    new_cones = Cones(new, macros, functions)
    table = {}
    old_structure = Structure(routed, macros, table)
    new_structure = Structure(new, macros, table)
    os.makedirs(arguments.out, exist_ok=True)
    proof = Proof(arguments.sat.split(), arguments.out)

    def same_gates(new_net, old_net):
        return new_structure.net(new_net) == old_structure.net(old_net)

    def same_values(new_net, old_net):
        return new_cones.net(new_net) == old_cones.net(old_net)

    # Pair the clock gates: by enable and clock, else by the registers they clock
    old_gates = {i for i, c in old.cells.items() if kind(c, macros) == "gate"}
    new_gates = {i for i, c in new.cells.items() if kind(c, macros) == "gate"}
    old_by_key = collections.defaultdict(list)
    for gate in sorted(old_gates):
        old_by_key[old_cones.gate_key(gate)].append(gate)
    gate_pair = {}
    taken = set()

    # A gate of the same name that clocks mostly the same registers is the same gate
    for gate in sorted(new_gates & old_gates):
        sinks = gate_sinks(new, macros, gate)
        old_gate_sinks = gate_sinks(old, macros, gate)
        if sinks and 2 * len(sinks & old_gate_sinks) > min(len(sinks), len(old_gate_sinks)):
            gate_pair[gate] = gate
            taken.add(gate)
    for gate in sorted(new_gates - set(gate_pair)):
        candidates = [g for g in old_by_key.get(new_cones.gate_key(gate), []) if g not in taken]
        if candidates:
            gate_pair[gate] = candidates[0]
            taken.add(candidates[0])
    old_sinks = {g: gate_sinks(old, macros, g) for g in old_gates if g not in taken}
    changed_gates = []
    for gate in sorted(new_gates - set(gate_pair)):
        sinks = gate_sinks(new, macros, gate)
        best, overlap = None, 0
        for candidate, candidate_sinks in old_sinks.items():
            if candidate in taken:
                continue
            common = len(sinks & candidate_sinks)
            if common > overlap:
                best, overlap = candidate, common
        if best and overlap * 2 > min(len(sinks), len(old_sinks[best])):
            gate_pair[gate] = best
            taken.add(best)
            changed_gates.append(gate)
    new_gate_cells = sorted(new_gates - set(gate_pair))
    removed_gates = sorted(old_gates - taken)

    # Registers and macros by name
    old_registers = {i for i, c in old.cells.items() if kind(c, macros) in ("flop", "latch", "macro")}
    new_registers = {i for i, c in new.cells.items() if kind(c, macros) in ("flop", "latch", "macro")}
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    for name in added:
        if kind(new.cells[name], macros) != "flop":
            raise SystemExit(f"eco_cones: {name} ({new.cells[name]}) is new and not a flop")

    # Compare every endpoint of the new netlist with the old
    # The same gates, or equal values and a proof, make an endpoint the same.
    changed = []
    rows = []
    pending = []
    skipped = set(arguments.inserted_ports)
    for instance, pin, role in sorted(endpoints(new, macros)):
        if instance in added or (not instance and pin.split("[")[0] in skipped):
            continue
        if role == "clock":
            if not clock_same(new, routed, macros, instance, pin, gate_pair, new_cones, old_cones):
                changed.append((instance, pin, role))
            continue
        new_net = new.canonical(pin) if not instance else new.pins[instance].get(pin)
        old_net = routed_output(routed, macros, pin) if not instance else routed.pins.get(instance, {}).get(pin)
        if new_net is None or old_net is None or not same_values(new_net, old_net):
            changed.append((instance, pin, role))
        elif not same_gates(new_net, old_net):
            pending.append(((instance, pin, role), new_net, old_net))
    for gate in sorted(new_gates):
        paired = gate_pair.get(gate)
        if paired is None:
            continue
        new_net = new.pins[gate]["GATE"]
        old_net = routed.pins[paired]["GATE"]
        if not same_values(new_net, old_net):
            changed.append((gate, "GATE", "enable"))
        elif not same_gates(new_net, old_net):
            pending.append(((gate, "GATE", "enable"), new_net, old_net))
    print(f"eco_cones: {len(pending)} endpoints with equal values and other gates go to the solver", flush=True)
    proved = set(proof.equal_pairs(new_cones, old_cones, [(n, o) for _, n, o in pending]))
    disproved = [endpoint for endpoint, n, o in pending if (n, o) not in proved]
    changed.extend(disproved)
    changed_set = set(changed)
    for instance, pin, role in sorted(endpoints(new, macros)):
        if instance not in added and not (not instance and pin.split("[")[0] in skipped):
            rows.append((instance or "port", pin, role, "changed" if (instance, pin, role) in changed_set else "same"))
    clock_changes = [c for c in changed if c[2] == "clock"]
    reset_changes = [c for c in changed if c[1] == "RESET_B"]
    if clock_changes or reset_changes:
        listed = ", ".join(f"{i}/{p}" for i, p, _ in (clock_changes + reset_changes)[:10])
        raise SystemExit(f"eco_cones: an existing register changes its clock or reset ({listed}); "
                         "the ECO hangs only new registers on the trees")
    if removed or removed_gates:
        listed = ", ".join((removed + removed_gates)[:10])
        raise SystemExit(f"eco_cones: registers or clock gates of the old netlist are gone ({listed})")

    # Old logic nets by value, to take unchanged logic from the layout
    # A net is taken only with the same gates or a proof.
    old_index = collections.defaultdict(list)
    for net, driver in routed.driver.items():
        if not driver[0] or kind(routed.cells[driver[0]], macros) != "logic":
            continue
        value = old_cones.net(net)
        if value in (0, old_cones.mask):
            continue
        old_index[hash_value(value)].append(net)

    # Candidates in the changed cones, proved in one batch
    def cone_nets(start_nets):
        seen = set()
        stack = list(start_nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            stack.extend(logic_inputs(new, macros, net))
        return seen

    starts = [new.pins[instance][pin] if role != "enable" else new.pins[instance]["GATE"]
              for instance, pin, role in changed if instance]
    for name in added:
        starts.append(new.pins[name]["D"])
    for name in new_gates:
        if name not in gate_pair:
            starts.append(new.pins[name]["GATE"])
    taken = {}
    to_prove = []
    for net in cone_nets(starts):
        driver = new.driver.get(net)
        if not driver or not driver[0] or kind(new.cells[driver[0]], macros) != "logic":
            continue
        value = new_cones.net(net)
        if value in (0, new_cones.mask):
            continue
        candidates = old_index.get(hash_value(value), [])
        exact = [c for c in candidates if same_gates(net, c)]
        if exact:
            taken[net] = exact[0]
        elif candidates:
            to_prove.append((net, candidates[0]))
    print(f"eco_cones: {len(taken)} cone nets found in the layout by their gates, {len(to_prove)} go to the solver", flush=True)
    proved = set(proof.equal_pairs(new_cones, old_cones, to_prove))
    for net, candidate in to_prove:
        if (net, candidate) in proved:
            taken[net] = candidate

    def reuse(net):
        return taken.get(net)

    # Copy the cones into the routed layout
    patch = Patch(new, routed, macros, arguments.prefix)
    patch.reuse = reuse
    new_sequential = set(added) | set(new_gate_cells)
    disconnect = []
    for instance, pin, role in changed:
        if role == "enable":
            routed_instance = gate_pair[instance]
            net = new.pins[instance]["GATE"]
        elif instance:
            routed_instance = instance
            net = new.pins[instance][pin]
        else:
            raise SystemExit(f"eco_cones: output port {pin} changes; the ECO changes no port's driver")
        mapped = patch.map_net(net, new_sequential)
        disconnect.append((routed_instance, pin))
        patch.connections.append((routed_instance, pin, mapped))

    # New registers and clock gates: data pins here, trees and chains in layout
    for name in new_gate_cells:
        if new.pins[name]["GCLK"] not in patch.nets:
            patch.nets[new.pins[name]["GCLK"]] = patch.fresh("net")
    reset_sources = {}

    def layout_net(net):
        """The layout's net for a logic net of the new netlist, by gates or by proof"""
        value = new_cones.net(net)
        for candidate in old_index.get(hash_value(value), []):
            if candidate in routed.driver and (same_gates(net, candidate)
                                               or proof.equal_pairs(new_cones, old_cones, [(net, candidate)])):
                return candidate
        return None

    sinks = []
    for name in sorted(new_sequential):
        cell = new.cells[name]
        pins = new.pins[name]
        if name in added:
            routed_name = name
            master = SCAN_FLOP.get(cell)
            if master is None:
                raise SystemExit(f"eco_cones: no scan flop for {cell} of {name}")
            patch.cells[routed_name] = (master, name)
            patch.connections.append((routed_name, "D", patch.map_net(pins["D"], new_sequential)))
            if pins["Q"] in patch.nets:
                patch.connections.append((routed_name, "Q", patch.nets[pins["Q"]]))
            else:
                patch.nets[pins["Q"]] = patch.fresh("net")
                patch.connections.append((routed_name, "Q", patch.nets[pins["Q"]]))
            reset_source = reset_sources.get(pins["RESET_B"])
            if reset_source is None:
                reset_source = source_register(new, macros, pins["RESET_B"], layout_net)
                reset_sources[pins["RESET_B"]] = reset_source
            sinks.append((routed_name, "CLK", "clock", clock_source(new, macros, pins["CLK"], gate_pair, patch)))
            if reset_source.startswith("tie:"):

                # A register without a reset has its reset pin tied, as in the layout
                patch.connections.append((routed_name, "RESET_B", patch.tie(int(reset_source[4:]))))
            else:
                sinks.append((routed_name, "RESET_B", "reset", reset_source))
            sinks.append((routed_name, "SCE", "scan_en", "scan_en"))
        else:

            # A gate keeps the new netlist's name unless the layout has it already,
            # as synthesis numbers the gates it makes afresh
            routed_name = name if name not in routed.cells else patch.fresh("clockgate")
            patch.cells[routed_name] = (cell, name)
            patch.connections.append((routed_name, "GATE", patch.map_net(pins["GATE"], new_sequential)))
            patch.connections.append((routed_name, "GCLK", patch.nets[pins["GCLK"]]))
            sinks.append((routed_name, "CLK", "clock", clock_source(new, macros, pins["CLK"], gate_pair, patch)))
            sinks.append((routed_name, "SCE", "scan_en", "scan_en"))

    # Sweep what lost its last load in the routed layout
    gained = collections.Counter(net for _, _, net in patch.connections if net in routed.driver)
    swept = sweep(routed, macros, disconnect, gained)

    write_patch(os.path.join(arguments.out, "patch.tcl"), patch, disconnect, sinks, swept, added)
    with open(os.path.join(arguments.out, "endpoints.tsv"), "w") as handle:
        handle.write("# generated by scripts/eco_cones.py; endpoints of the new netlist against the old\n")
        handle.write("instance\tpin\trole\tstate\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    by_unit = collections.Counter(unit(i) for i, _, _ in changed)
    new_by_unit = collections.Counter(unit(i) for i in added)
    copied = collections.Counter(family(c) for c, _ in patch.cells.values())
    lines = [
        "# generated by scripts/eco_cones.py",
        f"endpoints compared {len(rows)}, changed {len(changed)}; with other gates {len(pending)}, "
        f"of them proved equal {len(pending) - len(disproved)}; solver runs {proof.calls}",
        f"registers added {len(added)}, clock gates added {len(new_gate_cells)}, clock gates with a new enable {len(changed_gates)}",
        f"cells copied {len(patch.cells)} (ties {len(patch.ties)}), connections {len(patch.connections)}, "
        f"layout nets taken unchanged {len(patch.reused)}",
        f"routed cells swept {len(swept)}",
        "changed endpoints by unit: " + ", ".join(f"{u} {n}" for u, n in sorted(by_unit.items())),
        "new registers by unit: " + ", ".join(f"{u} {n}" for u, n in sorted(new_by_unit.items())),
        "copied cells by function: " + ", ".join(f"{c} {n}" for c, n in copied.most_common()),
    ]
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join("eco_cones: " + line for line in lines[1:]))


def unit(instance):
    return instance.split(".")[0] if "." in instance else (instance or "port")


def routed_output(routed, macros, port):
    """An output port's net in the layout, ahead of the buffer at the port"""
    net = routed.canonical(port)
    driver = routed.driver.get(net)
    while driver and driver[0] and kind(routed.cells[driver[0]], macros) == "buffer":
        net = routed.pins[driver[0]]["A"]
        driver = routed.driver.get(net)
    return net


def clock_same(new, old, macros, instance, pin, gate_pair, new_cones, old_cones):
    new_gate = driving_gate(new, macros, new.pins[instance][pin])
    old_gate = driving_gate(old, macros, old.pins[instance][pin])
    if new_gate is None or old_gate is None:
        if new_gate is not None or old_gate is not None:
            return False
        return new_cones.clock(new.pins[instance][pin]) == old_cones.clock(old.pins[instance][pin])
    return gate_pair.get(new_gate) == old_gate


def driving_gate(netlist, macros, net):
    while True:
        driver = netlist.driver.get(net)
        if not driver or not driver[0]:
            return None
        sort = kind(netlist.cells[driver[0]], macros)
        if sort == "buffer":
            net = netlist.pins[driver[0]]["A"]
            continue
        return driver[0] if sort == "gate" else None


def clock_source(new, macros, net, gate_pair, patch):
    """Where a new sink hangs: the routed gate's output or a clock port"""
    gate = driving_gate(new, macros, net)
    if gate is None:
        while True:
            driver = new.driver.get(net)
            if not driver[0]:
                return "port:" + driver[1]
            net = new.pins[driver[0]]["A"]
    if gate in gate_pair:
        return "gate:" + gate_pair[gate]
    return "net:" + patch.nets[new.pins[gate]["GCLK"]]


def source_register(new, macros, net, layout_net):
    """Where a reset net comes from, through buffers: a register, a port, or
    the layout's net of the gate that drives the reset tree"""
    while True:
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_cones: reset net {net} has no driver")
        instance, pin = driver
        if not instance:
            return "port:" + pin
        sort = kind(new.cells[instance], macros)
        if sort == "buffer":
            net = new.pins[instance]["A"]
            continue
        if sort == "flop":
            return "register:" + instance
        if sort == "tie":
            return f"tie:{TIE[new.cells[instance]]}"
        mapped = layout_net(net)
        if mapped is None:
            raise SystemExit(f"eco_cones: the reset net {net} from {instance} ({new.cells[instance]}) is not in the layout")
        return "net:" + mapped


PROTECTED = re.compile(r"sg13g2_(tielo|tiehi|antennanp|decap_\d+|fill_\d+)$")


def sweep(routed, macros, disconnect, gained):
    """Cells of the routed layout left without a load once the endpoints move"""
    removed_loads = collections.Counter()
    start = []
    for instance, pin in disconnect:
        net = routed.pins[instance].get(pin)
        if net is not None:
            removed_loads[net] += 1
            start.append(net)
    swept = []
    gone = set()
    stack = list(dict.fromkeys(start))
    while stack:
        net = stack.pop()
        if net in routed.ports:
            continue
        remaining = len(routed.loads.get(net, [])) - removed_loads[net] + gained[net]
        if remaining > 0:
            continue
        driver = routed.driver.get(net)
        if not driver or not driver[0] or driver[0] in gone:
            continue
        instance = driver[0]
        cell = routed.cells[instance]
        if PROTECTED.match(cell) or kind(cell, macros) not in ("logic", "buffer"):
            continue
        if instance.startswith("spare"):
            continue
        outputs = [n for p, n in routed.pins[instance].items() if routed.directions[cell].get(p) == "OUTPUT"]
        if any(len(routed.loads.get(n, [])) - removed_loads[n] + gained[n] > 0 for n in outputs if n != net):
            continue
        gone.add(instance)
        swept.append(instance)
        for pin, input_net in routed.pins[instance].items():
            if routed.directions[cell].get(pin) == "INPUT":
                removed_loads[input_net] += 1
                stack.append(input_net)
    return swept


def write_patch(path, patch, disconnect, sinks, swept, added):
    with open(path, "w") as handle:
        handle.write("# generated by scripts/eco_cones.py; the edits of the functional ECO\n")
        handle.write("set ::eco_cells {\n")
        for name, (cell, origin) in sorted(patch.cells.items()):
            handle.write(f"  {{{tcl_list([layout_name(name), cell, origin])}}}\n")
        handle.write("}\n")
        handle.write("set ::eco_disconnect {\n")
        for instance, pin in disconnect:
            handle.write(f"  {{{tcl_list([layout_name(instance), pin])}}}\n")
        handle.write("}\n")
        handle.write("set ::eco_connect {\n")
        for instance, pin, net in patch.connections:
            handle.write(f"  {{{tcl_list([layout_name(instance), pin, layout_name(net)])}}}\n")
        handle.write("}\n")
        handle.write("set ::eco_sinks {\n")
        for instance, pin, tree, source in sinks:
            handle.write(f"  {{{tcl_list([layout_name(instance), pin, tree, layout_name(source)])}}}\n")
        handle.write("}\n")
        handle.write("set ::eco_swept {\n")
        for instance in swept:
            handle.write(f"  {{{layout_name(instance)}}}\n")
        handle.write("}\n")
        handle.write("set ::eco_new_registers {\n")
        for instance in added:
            handle.write(f"  {{{layout_name(instance)}}}\n")
        handle.write("}\n")


if __name__ == "__main__":
    main()
