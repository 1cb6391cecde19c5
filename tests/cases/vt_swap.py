#!/usr/bin/env python3
"""Writes a copy of a netlist with a share of its RVT and LVT cells made SLVT, for the SLVT check."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--share", type=float, default=0.5, help="share of RVT and LVT cells to swap")
args = parser.parse_args()

cell = re.compile(r"^(\s+(?!FILLER|DECAP|TAPCELL)[A-Za-z0-9]+_ASAP7_75t_)(R|L)(\s)", re.M)
text = open(args.netlist).read()
total = len(cell.findall(text))
budget = int(args.share * total)


def swap(match):
    global budget
    if budget <= 0:
        return match.group(0)
    budget -= 1
    return match.group(1) + "SL" + match.group(3)


with open(args.out, "w") as out:
    out.write(cell.sub(swap, text))
print(f"{int(args.share * total)} of {total} cells made SLVT in {args.out}")
