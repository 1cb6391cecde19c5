#!/usr/bin/env python3
"""Writes a file list whose egress unit never clears eg_valid, for the four-state reset check."""
import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("file_list")
parser.add_argument("folder")
parser.add_argument("--source", default="rtl/top/egress.sv", help="the egress unit as the file list names it")
args = parser.parse_args()

source = args.source
text = open(source).read()
cleared = "      eg_valid <= 1'b0;\n"
updated = "      eg_valid <= word_ready;\n"
assert text.count(cleared) == 1 and text.count(updated) == 1, "egress.sv has changed; update this case"
text = text.replace(cleared, "").replace(updated, "      eg_valid <= eg_valid | word_ready;\n")

os.makedirs(args.folder, exist_ok=True)
faulty = os.path.join(args.folder, "egress_no_clear.sv")
open(faulty, "w").write(text)
lines = open(args.file_list).readlines()
assert sum(line.strip() == source for line in lines) == 1, f"{args.file_list} does not list {source}"
with open(os.path.join(args.folder, "reset_x_fault.f"), "w") as out:
    for line in lines:
        out.write(faulty + "\n" if line.strip() == source else line)
