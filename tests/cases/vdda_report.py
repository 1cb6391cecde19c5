#!/usr/bin/env python3
"""Writes a small drop report of the PLL supply in the solver's format, with a chosen drop."""
import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--supply", type=float, default=0.63)
parser.add_argument("--drop-mv", type=float, required=True, help="drop at the farthest PLL pin")
parser.add_argument("--stranger", action="store_true", help="add a core cell on the net")
args = parser.parse_args()

os.makedirs(args.folder, exist_ok=True)
worst = args.supply - args.drop_mv / 1e3
with open(os.path.join(args.folder, "VDDA.voltage.csv"), "w") as out:
    out.write("Instance, Terminal, Layer, X location, Y location, Voltage\n")
    out.write(f"u_pll, VDDA, M8, 6.0, 181.6, {args.supply - args.drop_mv / 4e3:.6f}\n")
    out.write(f"u_pll, VDDA, M8, 6.0, 195.2, {worst:.6f}\n")
    if args.stranger:
        out.write(f"u_ctrl.u_regs._1234_, VDD, M1, 40.0, 190.0, {worst:.6f}\n")
with open(os.path.join(args.folder, "VDDA.log"), "w") as out:
    out.write("########## IR report #################\n")
    out.write("Net              : VDDA\n")
    out.write("Corner           : SS\n")
    out.write("Total power      : 8.00e-03 W\n")
    out.write(f"Supply voltage   : {args.supply:.2e} V\n")
    out.write(f"Worstcase voltage: {worst:.2e} V\n")
    out.write("######################################\n")
