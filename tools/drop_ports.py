#!/usr/bin/env python3
"""Netlist copy for the equivalence check"""
import argparse
import re
import sys

# Arguments
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("ports", nargs="+")
parser.add_argument("--change-gate", action="store_true",
                    help="turn the first two-input NAND into a NOR, so that the check must fail")
arguments = parser.parse_args()
text = open(arguments.source).read()

# Turn the ports into wires
for port in arguments.ports:
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)\\?" + re.escape(port) + r"\s*;", re.M)
    if not declaration.search(text):
        sys.exit(f"drop_ports: no output {port} in {arguments.source}")
    text = declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text, count=1)
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name.lstrip("\\").strip() != port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
print(f"drop_ports: {len(arguments.ports)} ports made wires in {arguments.target}")

# Change one gate
# Both cells have pins A, B and Y, so the copy still reads; only its function differs.
if arguments.change_gate:
    gate = re.search(r"^(\s*)sg13g2_nand2_1(\s+)(\S+)(\s*\()", text, re.M)
    if not gate:
        sys.exit(f"drop_ports: no sg13g2_nand2_1 in {arguments.source}")
    text = text[:gate.start()] + f"{gate.group(1)}sg13g2_nor2_1{gate.group(2)}{gate.group(3)}{gate.group(4)}" \
        + text[gate.end():]
    print(f"drop_ports: {gate.group(3)} changed from sg13g2_nand2_1 to sg13g2_nor2_1")

open(arguments.target, "w").write(text)
