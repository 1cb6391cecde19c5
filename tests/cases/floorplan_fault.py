#!/usr/bin/env python3
"""Writes a DEF with a floorplan fault for the partition check: a partition moved east, or core rows dropped."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_in")
parser.add_argument("def_out")
parser.add_argument("--move", nargs=2, metavar=("INSTANCE", "MICRONS"), help="move one instance east")
parser.add_argument("--drop-rows", type=int, default=0, help="drop this many rows from the top of the core")
args = parser.parse_args()

text = open(args.def_in).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

if args.move:
    name, distance = args.move[0], float(args.move[1])
    pattern = re.compile(r"(-\s+" + re.escape(name) + r"\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)", re.S)
    text, found = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + round(distance * units)),
                               text, count=1)
    assert found == 1, f"{name} not found"

if args.drop_rows:
    rows = sorted({int(match.group(1)) for match in re.finditer(r"^ROW \S+ \S+ -?\d+ (-?\d+)", text, re.M)})
    dropped = set(rows[-args.drop_rows:])
    text = "".join(line for line in text.splitlines(keepends=True)
                   if not (line.startswith("ROW ") and int(line.split()[4]) in dropped))

open(args.def_out, "w").write(text)
