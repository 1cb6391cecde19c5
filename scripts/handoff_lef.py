#!/usr/bin/env python3
"""Holds an abstract LEF to its netlist: every port a pin on the outline, the supplies and the obstructions."""
import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("netlist")
parser.add_argument("module")
parser.add_argument("--obstructions", nargs="+", required=True, help="layers that must be obstructed")
parser.add_argument("--supplies", nargs="+", required=True)
args = parser.parse_args()

# Ports of the netlist, bit by bit
text = open(args.netlist).read()
header = re.search(rf"^module {re.escape(args.module)}\s*\(.*?\);(.*?)endmodule", text, re.M | re.S)
if not header:
    sys.exit(f"handoff_lef: no module {args.module} in {args.netlist}")
ports = set()
for match in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", header.group(1), re.M):
    high, low, names = match.groups()
    for name in (name.strip() for name in names.split(",")):
        if high is None:
            ports.add(name)
        else:
            step = 1 if int(high) >= int(low) else -1
            ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))

# Pins, their shapes and the obstructions of the macro
lef = open(args.lef).read()
macro = re.search(rf"^MACRO {re.escape(args.module)}\n(.*?)^END {re.escape(args.module)}", lef, re.M | re.S)
if not macro:
    sys.exit(f"handoff_lef: no macro {args.module} in {args.lef}")
body = macro.group(1)
width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())

pins = {}
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
    use = re.search(r"USE (\w+)", pin.group(2))
    shapes = []
    layer = None
    for line in pin.group(2).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, *map(float, words[1:5])))
    pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", shapes)

obstruction = re.search(r"^  OBS\n(.*?)^  END", body, re.M | re.S)
obstructed = set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set()

faults = []
signals = {name for name, (use, _) in pins.items() if use not in ("POWER", "GROUND")}
for name in sorted(ports - signals):
    faults.append(f"port {name} has no pin")
for name in sorted(signals - ports):
    faults.append(f"pin {name} is no port of the netlist")

edges = Counter()
for name in sorted(signals & ports):
    use, shapes = pins[name]
    sides = set()
    for layer, left, bottom, right, top in shapes:
        if left <= 0:
            sides.add("west")
        if right >= width:
            sides.add("east")
        if bottom <= 0:
            sides.add("south")
        if top >= height:
            sides.add("north")
        edges[(layer, tuple(sorted(sides)))] += 1
    if not sides:
        faults.append(f"pin {name} does not reach the outline")

for supply in args.supplies:
    if supply not in pins or pins[supply][0] not in ("POWER", "GROUND") or not pins[supply][1]:
        faults.append(f"supply pin {supply} is missing or has no shape")
for layer in args.obstructions:
    if layer not in obstructed:
        faults.append(f"no obstruction on {layer}")

for (layer, sides), count in sorted(edges.items()):
    print(f"handoff_lef: {args.module} {count} pins on {layer} at {'/'.join(sides) or 'no edge'}")
supplies = ", ".join(f"{name} on {'/'.join(sorted({shape[0] for shape in pins[name][1]}))}"
                     for name in args.supplies if name in pins)
print(f"handoff_lef: {args.module} supplies {supplies}; obstructions on {' '.join(sorted(obstructed))}")
for fault in faults[:20]:
    print(f"FAIL {fault}")
if faults:
    sys.exit(f"handoff_lef: {args.lef} has {len(faults)} faults")
print(f"handoff_lef: {args.lef}: {len(ports)} ports, all on the outline")
