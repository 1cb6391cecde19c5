#!/usr/bin/env python3
"""Copy of a DEF with the first placed standard cell moved by one site."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("out")
args = parser.parse_args()

pattern = re.compile(r"^(\s*- \S+ \S+_ASAP7_75t_\w+ \+ PLACED \( )(\d+) (\d+ \) \w+ ;)$")
moved = None
lines = []
with open(args.source) as source:
    for line in source:
        match = pattern.match(line.rstrip("\n"))
        if moved is None and match:
            line = f"{match.group(1)}{int(match.group(2)) + 54} {match.group(3)}\n"
            moved = line.split()[1]
        lines.append(line)
if moved is None:
    sys.exit("eco_base_fault: no placed standard cell in " + args.source)
with open(args.out, "w") as out:
    out.writelines(lines)
print(f"eco_base_fault: moved {moved} by one site")
