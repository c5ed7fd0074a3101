#!/usr/bin/env python3
"""Copy a flat netlist, turning the named output ports into plain wires."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)\\?" + re.escape(port) + r"\s*;", re.M)
    if not declaration.search(text):
        sys.exit(f"drop_ports: no output {port} in {source}")
    text = declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text, count=1)
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name.lstrip("\\").strip() != port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
open(target, "w").write(text)
print(f"drop_ports: {len(ports)} ports made wires in {target}")
