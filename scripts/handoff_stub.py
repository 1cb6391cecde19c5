#!/usr/bin/env python3
"""Writes a ports-only Verilog module of a level from its final netlist."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("module")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.netlist).read()
start = re.search(rf"^module {re.escape(args.module)}\s*\((.*?)\);", text, re.M | re.S)
if not start:
    sys.exit(f"handoff_stub: no module {args.module} in {args.netlist}")
order = [name.strip() for name in start.group(1).split(",") if name.strip()]

body = text[start.end():text.index("endmodule", start.end())]
declared = {}
for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
    direction, width, names = match.groups()
    for name in names.split(","):
        declared[name.strip()] = (direction, (width or "").strip())

missing = [name for name in order if name not in declared]
if missing or len(declared) != len(order):
    sys.exit(f"handoff_stub: ports without a declaration or not in the header: {missing[:5]}")

lines = [f"// {args.module}, ports only (black box for integration)", f"module {args.module} ("]
for index, name in enumerate(order):
    direction, width = declared[name]
    separator = "," if index < len(order) - 1 else ""
    lines.append("  " + " ".join(part for part in (direction, "wire", width, name + separator) if part))
lines += [");", "endmodule", ""]
open(args.out, "w").write("\n".join(lines))
print(f"handoff_stub: {args.out}: {len(order)} ports")
