#!/usr/bin/env python3
"""Copies a partition netlist with the test enable of one clock gate left unconnected, for the
netlist reset check. The gate is the one that clocks the request flag of port 0's VOQ 0."""
import argparse
import re
import sys

FLOP = re.compile(r"\\?g_port\[0\]\.u_port\.u_queues\.request\[0\]\S*")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.netlist).read()
instances = {}
driver = {}
for match in INSTANCE.finditer(text):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    pins = dict(CONNECTION.findall(body))
    instances[name] = (master, pins, match)
    for pin in ("Y", "GCLK"):
        if pins.get(pin):
            driver[pins[pin]] = name

flops = [name for name in instances if FLOP.fullmatch(name)]
if len(flops) != 1:
    sys.exit(f"gate_enable_fault: {len(flops)} flops named like port 0's request flag for VOQ 0")

# Back from the flop's clock pin through clock buffers and inverters to its gate
net = instances[flops[0]][1]["CLK"]
gate = None
for _ in range(64):
    if net not in driver:
        break
    name = driver[net]
    master, pins, _ = instances[name]
    if master.startswith("ICG"):
        gate = name
        break
    if not master.startswith(("BUF", "INV", "HB")):
        break
    net = pins["A"]
if gate is None:
    sys.exit(f"gate_enable_fault: {flops[0]} is clocked from {net}, which no clock gate drives")

master, pins, match = instances[gate]
statement = match.group(0)
floating = re.sub(r"\.SE\s*\(\s*[^()]*?\s*\)", ".SE()", statement)
if floating == statement or text.count(statement) != 1:
    sys.exit(f"gate_enable_fault: cannot disconnect SE of {gate}")
clocked = sum(1 for _, other, _ in instances.values() if other.get("CLK") == pins["GCLK"])
open(args.out, "w").write(text.replace(statement, floating))
print(f"gate_enable_fault: {gate} ({master}) left with SE floating, was {pins['SE']}; "
      f"it clocks {clocked} cells directly, {flops[0]} among them")
