#!/usr/bin/env python3
"""Writes a file list whose AXI slave ignores live in its outputs, handshakes and writes."""
import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("file_list")
parser.add_argument("folder")
parser.add_argument("--source", default="rtl/top/ctrl_axi.sv", help="the AXI slave as the file list names it")
args = parser.parse_args()

qualified = {
    "  assign axi_awready = awready_q & live;\n": "  assign axi_awready = awready_q;\n",
    "  assign axi_wready = wready_q & live;\n": "  assign axi_wready = wready_q;\n",
    "  assign axi_arready = arready_q & live;\n": "  assign axi_arready = arready_q;\n",
    "  assign axi_bvalid = bvalid_q & live;\n": "  assign axi_bvalid = bvalid_q;\n",
    "  assign axi_rvalid = rvalid_q & live;\n": "  assign axi_rvalid = rvalid_q;\n",
    "  assign wr_en = aw_held & w_held & live;\n": "  assign wr_en = aw_held & w_held;\n",
}

source = args.source
text = open(source).read()
for line, plain in qualified.items():
    assert text.count(line) == 1, f"ctrl_axi.sv has changed; update this case ({line.strip()})"
    text = text.replace(line, plain)

os.makedirs(args.folder, exist_ok=True)
faulty = os.path.join(args.folder, "ctrl_axi_unqualified.sv")
open(faulty, "w").write(text)
lines = open(args.file_list).readlines()
assert sum(line.strip() == source for line in lines) == 1, f"{args.file_list} does not list {source}"
with open(os.path.join(args.folder, os.path.basename(args.file_list)), "w") as out:
    for line in lines:
        out.write(faulty + "\n" if line.strip() == source else line)
