#!/usr/bin/env python3
"""Writes a copy of a netlist with one scan flop's scan input tied low, which breaks its chain."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--flop", type=int, default=1000, help="which scan flop, in netlist order")
args = parser.parse_args()

text = open(args.netlist).read()
flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
chosen = flops[args.flop]
cut = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", chosen.group(0), count=1)
assert cut != chosen.group(0), "no SI pin found"
open(args.out, "w").write(text[:chosen.start()] + cut + text[chosen.end():])
print(f"scan input of {chosen.group(1)} tied low in {args.out}")
