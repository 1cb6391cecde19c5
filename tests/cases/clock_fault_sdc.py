#!/usr/bin/env python3
"""Writes a copy of the top's constraints with a faster core clock, a late PLL output, no lock bound or a cut drop read path, for the flat checks."""
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("out")
parser.add_argument("--period", type=float, help="clk_core period in ps")
parser.add_argument("--late", type=float, help="source latency added to clk_core and clk_axi, in ps")
parser.add_argument("--no-lock-bound", action="store_true", help="drop the bound on u_pll/lock")
parser.add_argument("--cut-drop-read", action="store_true",
                    help="false path from the drop counters to the AXI read data registers")
args = parser.parse_args()

text = open(args.sdc).read()
if args.period:
    line = "create_clock -name clk_core -period 1176 [get_pins u_pll/clk_out]"
    assert text.count(line) == 1, "the clk_core definition has changed; update this case"
    text = text.replace(line, line.replace("1176", f"{args.period:g}"))
if args.late:
    text += f"\nif {{$mode eq \"func\"}} {{\n    set_clock_latency -source {args.late:g} [get_clocks {{clk_core clk_axi}}]\n}}\n"
if args.no_lock_bound:
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if "u_pll/lock" not in line]
    assert len(lines) - len(kept) == 4, "the lock bound has changed; update this case"
    text = "".join(kept)
if args.cut_drop_read:
    text += "\nset_false_path -from [get_cells u_ctrl.u_drop.count*] -to [get_cells u_ctrl.u_axi.axi_rdata*]\n"
open(args.out, "w").write(text)
