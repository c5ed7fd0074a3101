"""Gate-level netlist reader for the functional ECO

Reads a flat structural Verilog netlist, as synthesis or the router writes
it, and the cell pins' directions from LEF. Names are kept as the netlist
spells them, without the escape's backslash; layout_name() gives the form
that the layout database uses.
"""

import re

CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read_directions(lef_paths):
    """Pin directions of every macro in the LEF files: {cell: {pin: 'INPUT'|'OUTPUT'|'INOUT'}}"""
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def strip_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def layout_name(name):
    """The layout database escapes the brackets of a flat name"""
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.alias = {}
        self._read(path)
        self._resolve_aliases()

    # Split the text into statements; an escaped name runs to the next blank
    def _statements(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statement = []
        index = 0
        length = len(text)
        while index < length:
            char = text[index]
            if char == "\\":
                end = index
                while end < length and not text[end].isspace():
                    end += 1
                statement.append(text[index:end] + " ")
                index = end
                continue
            if char == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(char)
            index += 1

    def _read(self, path):
        with open(path) as handle:
            text = handle.read()
        connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
        for statement in self._statements(text):
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("module", "endmodule"):
                continue
            if head in ("input", "output", "inout"):
                body = statement[len(head):].strip()
                width = None
                match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body, flags=re.S)
                if match:
                    width = (int(match.group(1)), int(match.group(2)))
                    body = match.group(3)
                for name in body.split(","):
                    name = strip_name(name)
                    if not name:
                        continue
                    if width:
                        high, low = width
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = head
                    else:
                        self.ports[name] = head
                continue
            if head in ("wire", "reg", "supply0", "supply1"):
                continue
            if head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.alias[strip_name(left)] = strip_name(right)
                continue
            match = re.match(r"(\S+)\s+((?:\\\S+\s)|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                raise ValueError(f"{path}: statement not understood: {statement[:120]}")
            cell = match.group(1)
            name = strip_name(match.group(2))
            pins = {}
            for pin, net in connection.findall(match.group(3)):
                net = net.strip()
                if net.startswith("{"):

                    # Give each bit of a concatenation its own pin, the first the highest
                    parts = [strip_name(part) for part in net.strip("{} ").split(",")]
                    for bit, part in enumerate(reversed(parts)):
                        pins[f"{pin}[{bit}]"] = part
                    continue
                net = strip_name(net)
                if net:
                    pins[pin] = net
            self.cells[name] = cell
            self.pins[name] = pins

    # Follow assign statements to one name per net
    def _resolve_aliases(self):
        def root(name):
            seen = set()
            while name in self.alias and name not in seen:
                seen.add(name)
                name = self.alias[name]
            return name
        self.net_of = {}
        for left in self.alias:
            self.net_of[left] = root(left)
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                pins[pin] = self.net_of.get(net, net)

    def canonical(self, net):
        return self.net_of.get(net, net)

    def index(self, directions):
        """Driver and loads of every net"""
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for name, pins in self.pins.items():
            cell_pins = directions.get(self.cells[name])
            if cell_pins is None:
                raise ValueError(f"{self.path}: cell {self.cells[name]} of {name} is in no LEF")
            for pin, net in pins.items():
                direction = cell_pins.get(pin)
                if direction is None:
                    raise ValueError(f"{self.path}: pin {pin} of {self.cells[name]} is in no LEF")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise ValueError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            net = self.canonical(port)
            if direction == "input":
                self.driver.setdefault(net, ("", port))
            else:
                self.loads.setdefault(net, []).append(("", port))
        return self


def read_functions(liberty_path):
    """Output functions of the combinational cells: {cell: {pin: python expression}}"""
    functions = {}
    cell = None
    pin = None
    with open(liberty_path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                functions.setdefault(cell, {})
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[cell][pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
    """A Liberty function as a Python expression over ints; M is the all-ones mask"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!*&+|^()']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and (peek() in ("*", "&", "!", "(") or re.match(r"\w", peek())):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return f"(M ^ {parse_unary()})"
        token = take()
        if token == "(":
            inner = parse_or()
            take()
            value = inner
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    expression = parse_or()
    if position[0] != len(tokens):
        raise ValueError(f"function not understood: {text}")
    return expression
