#!/usr/bin/env python3
# Scan shift check of a stitched netlist

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
CORE_CHAINS = 7
BALANCE = 0.10
CHAIN_CLOCKS = ["clk"] * CORE_CHAINS + ["pclk"]
BENCH = "tb/scan_shift_tb.sv"
CELL_MODELS = "tb/cell_models"
DEFAULT_NETLIST = "build/segmenter/global_place.v"
DEFAULT_REPORT = "build/segmenter/flow/reports/ihp-sg13g2/segmenter/base/scan_chains.txt"
KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", name)
    for name in (
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
        "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    )
]
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
FLOP = re.compile(r"^sg13g2_s?df\w+$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
AND_GATE = re.compile(r"^sg13g2_and2_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
# Spare cells stand unconnected, their inputs tied, on no chain (doc/plan.rst, Spare cells)
SPARE_PREFIX = "spare_"


class CheckFailed(Exception):
    pass


def say(text):
    print(text, flush=True)


def need_file(path, what):
    if not os.path.isfile(path):
        raise CheckFailed(f"missing {what}: {path}")


def need_tool(name):
    if shutil.which(name) is None:
        raise CheckFailed(f"{name} is not on PATH")


# Netlist reading

def net_key(token):
    token = token.strip()
    if token.startswith("\\"):
        return token.split()[0]
    return re.sub(r"\s+", "", token)


def instance_name(token):
    return token.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.instances = {}
        self.port_bits = {}
        self.aliases = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        start = re.search(r"\bmodule\s+segmenter\b", text)
        if start is None:
            raise CheckFailed(f"{path} has no module segmenter")
        text = text[start.end():]
        text = text[: text.index("endmodule")]
        for statement in text.split(";")[1:]:
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout"):
                self.read_ports(word, statement)
            elif word in ("wire", "supply0", "supply1"):
                continue
            elif word == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.join(net_key(left), net_key(right))
            else:
                self.read_instance(statement)
        self.build(directions)

    def read_ports(self, direction, statement):
        match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        names = [name.strip() for name in match.group(4).split(",")]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.port_bits[f"{name}[{bit}]"] = direction
            else:
                self.port_bits[name] = direction

    def read_instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if match is None:
            raise CheckFailed(f"cannot read the statement '{statement[:80]}' in {self.path}")
        cell, name, body = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body, re.S):
            if value and not value.startswith("{") and "'" not in value:
                pins[pin] = net_key(value)
        self.instances[instance_name(name)] = (cell, pins)

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.aliases[left] = right

    def find(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def build(self, directions):
        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.outputs = {}
        self.inputs = {}
        for bit, direction in self.port_bits.items():
            if direction == "output":
                self.outputs[self.find(bit)] = bit
            else:
                self.inputs[self.find(bit)] = bit
        missing = set()
        for name, (cell, pins) in self.instances.items():
            if cell not in directions:
                missing.add(cell)
                continue
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                if directions[cell].get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if missing:
            raise CheckFailed(f"no simulation model for cells {sorted(missing)}")

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)


# Chain tracing

def next_on_chain(netlist, net):
    """Scan flops and scan outputs that a net reaches through buffers, inverters and scan_mode gates."""
    found = []
    frontier = [(net, False)]
    visited = set()
    while frontier:
        current, inverted = frontier.pop()
        if current in visited:
            continue
        visited.add(current)
        if netlist.outputs.get(current, "").startswith("scan_out["):
            found.append(("port", netlist.outputs[current], inverted))
        for name, pin in netlist.loads.get(current, []):
            cell = netlist.cell(name)
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append(("flop", name, inverted))
            elif BUFFER.match(cell) and pin == "A" and netlist.pin(name, "X"):
                frontier.append((netlist.pin(name, "X"), inverted))
            elif INVERTER.match(cell) and pin == "A" and netlist.pin(name, "Y"):
                frontier.append((netlist.pin(name, "Y"), not inverted))
            elif AND_GATE.match(cell) and pin in ("A", "B") and netlist.pin(name, "X"):
                other = netlist.pin(name, "B" if pin == "A" else "A")
                if input_behind_buffers(netlist, other) == "scan_mode":
                    frontier.append((netlist.pin(name, "X"), inverted))
    return found


def input_behind_buffers(netlist, net):
    """Input port that drives a net, through buffers and inverter pairs, or None."""
    inverted = False
    for _ in range(64):
        if net is None:
            return None
        if net in netlist.inputs:
            return None if inverted else netlist.inputs[net]
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        cell = netlist.cell(driver[0])
        if INVERTER.match(cell):
            inverted = not inverted
        elif not BUFFER.match(cell):
            return None
        net = netlist.pin(driver[0], "A")
    return None


def trace_chain(netlist, chain):
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    if start not in netlist.port_bits or end not in netlist.port_bits:
        raise CheckFailed(f"{start} or {end} is not a port of the netlist")
    flops = []
    on_chain = set()
    net = netlist.find(start)
    inverted = False
    while True:
        found = next_on_chain(netlist, net)
        flops_found = [entry for entry in found if entry[0] == "flop"]
        ports_found = [entry for entry in found if entry[0] == "port"]
        where = f"after {flops[-1]}" if flops else f"at {start}"
        if len(flops_found) == 1 and not ports_found:
            name = flops_found[0][1]
            if name in on_chain:
                raise CheckFailed(f"chain {chain} loops back to {name}")
            flops.append(name)
            on_chain.add(name)
            inverted = flops_found[0][2]
            net = netlist.pin(name, "Q")
            if net is None:
                raise CheckFailed(f"chain {chain} breaks at {name}: Q is not connected")
            continue
        if not flops_found and [entry[1] for entry in ports_found] == [end]:
            return flops, inverted != ports_found[0][2]
        reached = [entry[1] for entry in flops_found + ports_found]
        if len(ports_found) == 1 and not flops_found:
            raise CheckFailed(f"chain {chain} ends at {ports_found[0][1]}, not {end}")
        if not reached:
            raise CheckFailed(f"chain {chain} breaks {where}: it reaches no scan flop and not {end}")
        raise CheckFailed(f"chain {chain} forks {where}: it reaches {reached[:4]}")


def clock_root(netlist, name):
    net = netlist.pin(name, "CLK")
    for _ in range(64):
        if net is None:
            return None
        if net in netlist.inputs:
            return netlist.inputs[net]
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        cell = netlist.cell(driver[0])
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = netlist.pin(driver[0], "A")
        elif CLOCK_GATE.match(cell):
            net = netlist.pin(driver[0], "CLK")
        else:
            return f"{cell} {driver[0]}"
    return None


def read_report(path):
    chains = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            current = int(words[1])
            chains[current] = {"clock": words[2], "count": int(words[3]), "flops": []}
        elif current is not None:
            chains[current]["flops"].append(re.sub(r"\\(.)", r"\1", line.strip()))
    return chains


def check_structure(netlist, report):
    """Return the traced chains and a list of faults."""
    faults = []
    traced = {}
    spare_flops = {name for name, (cell, _) in netlist.instances.items()
                   if SCAN_FLOP.match(cell) and name.startswith(SPARE_PREFIX)}
    scan_flops = {name for name, (cell, _) in netlist.instances.items()
                  if SCAN_FLOP.match(cell) and name not in spare_flops}
    if spare_flops:
        say(f"  {len(spare_flops)} spare scan flops ({SPARE_PREFIX}*) belong to no chain and are left out")
    plain_flops = {name for name, (cell, _) in netlist.instances.items()
                   if FLOP.match(cell) and not SCAN_FLOP.match(cell)}
    if not scan_flops:
        raise CheckFailed(f"chains are missing: {netlist.path} has no scan flops "
                          f"({len(plain_flops)} plain flops), so it was written before the scan swap")
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops have no scan twin, e.g. {sorted(plain_flops)[:3]}")

    on_chains = set()
    for chain in range(CHAINS):
        try:
            flops, inverted = trace_chain(netlist, chain)
        except CheckFailed as fault:
            faults.append(str(fault))
            continue
        traced[chain] = (flops, inverted)
        on_chains.update(flops)
        roots = collections.Counter(clock_root(netlist, flop) for flop in flops)
        expected_clock = CHAIN_CLOCKS[chain]
        say(f"  chain {chain}: {len(flops)} flops traced, clocks {dict(roots)}"
            + (", inverting" if inverted else ""))
        if set(roots) != {expected_clock}:
            faults.append(f"chain {chain} holds flops of {sorted(map(str, roots))}, not only {expected_clock}")
        entry = report.get(chain)
        if entry is None:
            faults.append(f"chain {chain} is not in the chain report")
        elif flops != entry["flops"] or len(flops) != entry["count"]:
            position = next((index for index, (a, b) in enumerate(zip(flops, entry["flops"])) if a != b),
                            min(len(flops), len(entry["flops"])))
            faults.append(f"chain {chain} differs from the report at flop {position}: "
                          f"{len(flops)} traced, {entry['count']} reported")

    left_out = scan_flops - on_chains
    if left_out and len(traced) == CHAINS:
        faults.append(f"{len(left_out)} scan flops are on no chain, e.g. {sorted(left_out)[:3]}")

    lengths = [len(traced[chain][0]) for chain in range(CORE_CHAINS) if chain in traced]
    if len(lengths) == CORE_CHAINS:
        spread = (max(lengths) - min(lengths)) / max(min(lengths), 1)
        say(f"  chains 0 to {CORE_CHAINS - 1}: {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.1f}%")
        if spread > BALANCE:
            faults.append(f"chains 0 to {CORE_CHAINS - 1} are unbalanced: {min(lengths)} to {max(lengths)} "
                          f"flops, {100 * spread:.1f}% > {100 * BALANCE:.0f}%")
    return traced, faults


# Simulation

def write_models(work):
    """Write combinational cell models from the Liberty, and list every cell's pin directions."""
    own = {}
    for file in sorted(os.listdir(os.path.join(ROOT, CELL_MODELS))):
        if file.endswith(".v"):
            own[file[:-2]] = os.path.join(ROOT, CELL_MODELS, file)
    raw = os.path.join(work, "liberty_cells.v")
    command = ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {raw}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckFailed(f"cell models from the Liberty failed: {result.stderr.strip()[-300:]}")
    text = open(raw).read()
    kept = []
    for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule\s*$", text, re.S | re.M):
        name = match.group(1)
        if name in own or "always" in match.group(0):
            continue
        kept.append(match.group(0))
    combinational = os.path.join(work, "combinational_cells.v")
    with open(combinational, "w") as output:
        output.write("// Combinational cells from the Liberty functions\n\n")
        output.write("\n\n".join(kept) + "\n")

    directions = {}
    for path in [combinational] + list(own.values()) + SRAM_MODELS:
        source = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", source, re.S | re.M):
            pins = directions.setdefault(match.group(1), {})
            for direction, name in re.findall(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)",
                                              match.group(2)):
                pins[name] = direction
    return [combinational] + list(own.values()), directions


def simulate(work, netlist_path, models, lengths, inversions, seed):
    need_tool("verilator")
    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    files = SRAM_MODELS + models + [netlist_path, os.path.join(ROOT, BENCH)]
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
        "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_shift_tb",
        "--Mdir", build, "-o", "scan_shift_tb", "--build-jobs", "4", "-j", "4",
        "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1",
    ] + files
    say(f"building the simulation in {build}")
    start = time.time()
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = open(os.path.join(work, "build.log")).read().splitlines()[-15:]
        raise CheckFailed("the simulation did not build:\n  " + "\n  ".join(tail))
    say(f"  built in {time.time() - start:.0f} s")

    arguments = [f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    arguments += [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    arguments += [f"+inverted{chain}" for chain, inverted in enumerate(inversions) if inverted]
    start = time.time()
    result = subprocess.run([os.path.join(build, "scan_shift_tb")] + arguments, capture_output=True, text=True)
    output = result.stdout + result.stderr
    open(os.path.join(work, "run.log"), "w").write(output)
    say(f"  ran in {time.time() - start:.0f} s")
    lines = [line for line in output.splitlines() if line.startswith(("chain", "SCAN", "shifting", "  the stream"))]
    for line in lines:
        say("  " + line)
    return any(line.startswith("SCAN PASS") for line in lines), lines


# Whole check

def check(netlist_path, report_path, work, seed):
    """Run the whole check and return its faults, structural and simulated."""
    for path, what in ((netlist_path, "netlist"), (os.path.join(ROOT, BENCH), "bench"), (LIBERTY, "Liberty"),
                       *((path, "SRAM model") for path in SRAM_MODELS)):
        need_file(path, what)
    need_tool("yosys")
    if not os.path.isfile(report_path):
        raise CheckFailed(f"chains are missing: no chain report {report_path}; the chains are stitched "
                          f"in global placement")
    report = read_report(report_path)
    if sorted(report) != list(range(CHAINS)):
        raise CheckFailed(f"the chain report lists chains {sorted(report)}, not 0 to {CHAINS - 1}")
    os.makedirs(work, exist_ok=True)

    say(f"reading {netlist_path}")
    models, directions = write_models(work)
    netlist = Netlist(netlist_path, directions)
    say(f"  {len(netlist.instances)} instances")
    say("tracing the chains")
    traced, faults = check_structure(netlist, report)

    # Shift with the reported lengths, which the netlist must give
    lengths = [report[chain]["count"] for chain in range(CHAINS)]
    inversions = [traced.get(chain, ([], False))[1] for chain in range(CHAINS)]
    passed, lines = simulate(work, netlist_path, models, lengths, inversions, seed)
    if not passed:
        if not any(line.startswith("SCAN") for line in lines):
            faults.append("the simulation gave no verdict (see run.log)")
        faults += [f"simulation: {line}" for line in lines if line.startswith("chain") and "wrong" in line]
    return faults, lines


def swap_chain_inputs(netlist_path, report_path, copy_path):
    """Write a copy of the netlist with the scan inputs of two flops in chains 0 and 1 swapped."""
    report = read_report(report_path)
    names = (report[0]["flops"][5], report[1]["flops"][17])
    text = open(netlist_path).read()
    spans = []
    for name in names:
        pattern = re.compile(r"(?<=\s)\\?" + re.escape(name) + r"\s*\([^;]*?\.SCD\s*\(\s*([^()]*?)\s*\)", re.S)
        match = pattern.search(text)
        if match is None:
            raise CheckFailed(f"self-test: no scan input of {name} in {netlist_path}")
        spans.append((match.start(1), match.end(1), match.group(1)))

    # Escaped names end at a space, so each net is written with one behind it
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    text = text[:first_start] + second_net + " " + text[first_end:second_start] + first_net + " " + text[second_end:]
    open(copy_path, "w").write(text)
    say(f"self-test: scan inputs of {names[0]} (chain 0) and {names[1]} (chain 1) swapped in {copy_path}")


def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of a netlist")
    parser.add_argument("--netlist", default=DEFAULT_NETLIST, help="stitched netlist")
    parser.add_argument("--chains", default=DEFAULT_REPORT, help="chain report of the stitcher")
    parser.add_argument("--work", default="build/segmenter/checks/scan_shift", help="work folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    parser.add_argument("--selftest", action="store_true", help="swap two chain links and expect a failure")
    options = parser.parse_args()
    os.chdir(ROOT)

    try:
        if not options.selftest:
            faults, _ = check(options.netlist, options.chains, options.work, options.seed)
            if faults:
                for fault in faults:
                    say(f"  {fault}")
                say(f"SCAN FAIL: {len(faults)} faults in {options.netlist}")
                return 1
            say(f"SCAN PASS: every chain of {options.netlist} shifts at its reported length")
            return 0

        work = os.path.join(options.work, "selftest")
        os.makedirs(work, exist_ok=True)
        need_file(options.netlist, "netlist")
        need_file(options.chains, "chain report")
        copy = os.path.join(work, "swapped.v")
        swap_chain_inputs(options.netlist, options.chains, copy)
        faults, lines = check(copy, options.chains, work, options.seed)
        for fault in faults:
            say(f"  {fault}")
        simulated = [line for line in lines if re.match(r"chain [01]: .*wrong", line)]
        if len(simulated) != 2:
            say("SCAN FAIL: self-test, the swapped chains 0 and 1 were not both caught in the simulation")
            return 1
        say("SCAN PASS: self-test, the check failed on the swapped chains as it must")
        return 0
    except CheckFailed as fault:
        say(f"SCAN FAIL: {fault}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
