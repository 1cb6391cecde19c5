#!/usr/bin/env python3
"""Copies a synthesized netlist with one more register changed: its data input inverted, or its name."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--register", required=True, help="name without the cell-type suffix")
parser.add_argument("--fault", choices=["invert", "rename"], default="invert")
args = parser.parse_args()

text = open(args.netlist).read()
pattern = r"^\s*DFF\w+\s+\\" + re.escape(args.register) + r"(\$_[A-Z0-9_]+_)?\s+\((.*?)\);\n"
flops = list(re.finditer(pattern, text, re.M | re.S))
if len(flops) != 1:
    sys.exit(f"eco_register_fault: {len(flops)} registers named {args.register}")
flop = flops[0]
statement = flop.group(0)

if args.fault == "invert":
    data = re.search(r"\.D\(\s*([^()]*?)\s*\)", statement)
    if not data:
        sys.exit(f"eco_register_fault: {args.register} has no data pin")
    changed = statement.replace(data.group(0), ".D(eco_fault_data)", 1)
    changed += f"  INVx1_ASAP7_75t_R eco_fault_inverter (\n    .Y(eco_fault_data),\n    .A({data.group(1)})\n  );\n"
    first_wire = re.search(r"^\s*wire\s", text, re.M)
    text = (text[:first_wire.start()] + "  wire eco_fault_data;\n" + text[first_wire.start():flop.start()]
            + changed + text[flop.end():])
    print(f"eco_register_fault: data input of {args.register} inverted, was {data.group(1)}")
else:
    name = "\\" + args.register + (flop.group(1) or "")
    changed = statement.replace(name, "\\" + args.register + "_moved" + (flop.group(1) or ""), 1)
    text = text[:flop.start()] + changed + text[flop.end():]
    print(f"eco_register_fault: {args.register} renamed to {args.register}_moved")

open(args.out, "w").write(text)
