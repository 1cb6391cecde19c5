#!/usr/bin/env python3
"""Writes a copy of the top's constraints without the derate on the port groups' SRAMs."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.sdc).read()
block = re.compile(r"^if \{[^\n]*fakeram_256x128[^\n]*\{\n(?:[ \t]+[^\n]*\n)*\}\n", re.M)
assert len(block.findall(text)) == 1, "the SRAM derate has changed; update this case"
text = block.sub("", text)
assert "fakeram_256x128" not in text, "the SRAM derate has changed; update this case"
open(args.out, "w").write(text)
