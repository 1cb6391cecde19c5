#!/usr/bin/env python3
"""Writes a copy of a hand-off SDC without one clock, the clocks generated from it and every line that names them."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("out")
parser.add_argument("--clock", required=True)
args = parser.parse_args()

lines = open(args.sdc).readlines()
assert any(f"-name {args.clock} " in line for line in lines), f"{args.clock} is not defined in {args.sdc}"

clocks = {args.clock}
for line in lines:
    generated = re.match(r"create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\]", line)
    if generated and generated.group(2) in clocks:
        clocks.add(generated.group(1))


def names_one(line):
    for clock in clocks:
        name = re.escape(clock)
        if re.search(rf"-name {name}\b|get_clocks \{{{name}\}}|\s{name}$", line.rstrip("\n")):
            return True
    return False


kept = [line for line in lines if not names_one(line)]
open(args.out, "w").writelines(kept)
print(f"handoff_clock_fault: left out {', '.join(sorted(clocks))} in {len(lines) - len(kept)} lines")
