#!/usr/bin/env python3
"""Writes small GDS layouts with gaps at short edges, for the short-edge gap measurement.

For each layer and rule that the measurement covers, one pair of shapes faces with a gap:
a wire's tip against the long side of a bar (rule S.2), or two wires' tips (S.3 to S.5), with
tips of 18, 24 or 30 nm as the rule asks. '--gap under' draws every gap 1 nm under its rule's
value, 'at' draws it at the value. Both layouts also hold two parallel wires 18 nm apart
(rule S.1, which is met). '--drop LAYER' leaves a layer out.
"""
import argparse

import klayout.db as db

LAYERS = {"LISD": 17, "LIG": 16, "M1": 19, "M2": 20, "M3": 30}
VALUES = {"S.2": 25, "S.3": 27, "S.4": 31, "S.5": 31}
# tip widths of the two facing shapes; S.2's second shape is a bar with a long side
TIPS = {"S.2": (18, None), "S.3": (30, 30), "S.4": (18, 18), "S.5": (18, 30)}
LISD_TIPS = {"S.2": (24, None), "S.3": (30, 30)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--gap", choices=("under", "at"), required=True)
    parser.add_argument("--drop", action="append", default=[])
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("short_edge_gaps")

    def box(layer, x0, y0, x1, y1):
        scale = 1 / (1000 * layout.dbu)
        top.shapes(layer).insert(db.Box(*(round(v * scale) for v in (x0, y0, x1, y1))))

    y = 0
    for name, gds_layer in LAYERS.items():
        if name in args.drop:
            continue
        layer = layout.layer(gds_layer, 0)
        x = 0
        for rule, (tip_a, tip_b) in (LISD_TIPS if name == "LISD" else TIPS).items():
            gap = VALUES[rule] - (1 if args.gap == "under" else 0)
            box(layer, x, y, x + 200, y + tip_a)
            if tip_b is None:
                box(layer, x + 200 + gap, y - 100, x + 200 + gap + 40, y + 140)
            else:
                box(layer, x + 200 + gap, y, x + 400 + gap, y + tip_b)
            x += 2000
        # side to side at 18 nm, which rule S.1 allows
        box(layer, x, y, x + 400, y + 24)
        box(layer, x, y + 42, x + 400, y + 66)
        y += 2000
    layout.write(args.gds)


if __name__ == "__main__":
    main()
