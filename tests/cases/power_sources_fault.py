#!/usr/bin/env python3
"""Write a copy of the power grid's feed points with one VDD point moved by one bump pitch."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--grid", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.grid).read()
start = text.index("sources.VDD")
match = re.compile(r'\["M9", ([0-9.]+), ([0-9.]+)\]').search(text, start)
moved = f'["M9", {match.group(1)}, {float(match.group(2)) + 36.0:.3f}]'
with open(args.out, "w") as handle:
    handle.write(text[:match.start()] + moved + text[match.end():])
