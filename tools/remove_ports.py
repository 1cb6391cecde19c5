#!/usr/bin/env python3
"""Turns output ports of a flat Verilog netlist into plain wires, for a copy that equivalence reads."""
import re
import sys

source, target, module = sys.argv[1], sys.argv[2], sys.argv[3]
ports = sys.argv[4:]
text = open(source).read()
start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
if not start:
    sys.exit(f"remove_ports: no module {module} in {source}")
head_end = text.index(";", start.end())
head = text[start.start():head_end]
for port in ports:
    pattern = r"(,\s*)?\b" + re.escape(port) + r"\b(\s*,)?"
    found = re.search(pattern, head)
    if not found:
        sys.exit(f"remove_ports: {port} is not a port of {module}")
    keep = "," if found.group(1) and found.group(2) else ""
    head = head[:found.start()] + keep + head[found.end():]
body = text[head_end:]
for port in ports:
    body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"wire\1" + port + ";", body, count=1)
    if count != 1:
        sys.exit(f"remove_ports: no output declaration of {port}")
open(target, "w").write(text[:start.start()] + head + body)
