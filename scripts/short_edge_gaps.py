#!/usr/bin/env python3
"""Measures the gaps at short edges of a GDS layout on the whole die.

The ASAP7 design rule manual sets the spacing of LISD (Table 3.9.1), LIG (Table 3.10.1) and
M1 to M3 (Table 3.12.1) by the lengths of the two facing edges: 18 nm side to side when both
are over 36 nm (rule S.1), 25 nm tip to side when one is 36 nm or less and the other over 36 nm
(S.2), 27 nm tip to tip when both are from 24 to 36 nm (S.3), and 31 nm tip to tip when both
are under 24 nm (S.4) or one is under 24 nm and the other from 24 to 36 nm (S.5; LISD has no
S.4 or S.5, since its edges are at least 24 nm wide). This script measures rules S.2 to S.5 on
every facing pair of edges of the merged layer, in projection, across the whole layout, counts
the gaps under each rule's value and lists the first of them with their places.

Exit status: 0 when no gap is short, 1 when one is, 2 when the layout can't be measured (a
file or layer that is missing, or SRAMDRC shapes, whose own tip-to-tip rules are not measured).
"""
import argparse
import hashlib
import sys

import klayout.db as db

# (name, GDS layer, rules measured)
LAYERS = [
    ("LISD", 17, ("S.2", "S.3")),
    ("LIG", 16, ("S.2", "S.3", "S.4", "S.5")),
    ("M1", 19, ("S.2", "S.3", "S.4", "S.5")),
    ("M2", 20, ("S.2", "S.3", "S.4", "S.5")),
    ("M3", 30, ("S.2", "S.3", "S.4", "S.5")),
]
SRAMDRC = 99
RULES = {
    "S.2": (25, "tip to side, one edge 36 nm or less and the other over 36 nm"),
    "S.3": (27, "tip to tip, both edges from 24 to 36 nm"),
    "S.4": (31, "tip to tip, both edges under 24 nm"),
    "S.5": (31, "tip to tip, one edge under 24 nm and the other from 24 to 36 nm"),
}


def fail(message):
    print(f"SHORT EDGE GAPS ERROR: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell (default: the layout's only top cell)")
    parser.add_argument("--list", type=int, default=20, help="gaps listed for each rule")
    args = parser.parse_args()

    try:
        with open(args.gds, "rb") as stream:
            digest = hashlib.md5(stream.read()).hexdigest()
    except OSError as error:
        fail(f"can't read {args.gds}: {error}")
    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{args.gds} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    dbu = layout.dbu
    print(f"layout {args.gds} (MD5 {digest}), top cell {top.name}, database unit {dbu * 1000:g} nm")

    def units(nm):
        return int(round(nm / 1000.0 / dbu))

    def shapes(gds_layer):
        index = layout.find_layer(gds_layer, 0)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    if not shapes(SRAMDRC).is_empty():
        fail("the layout holds SRAMDRC shapes, whose tip-to-tip rules this script does not measure")

    short_max = units(36) + 1  # an edge of 36 nm or less is short
    total = 0
    for name, gds_layer, rules in LAYERS:
        region = shapes(gds_layer)
        if region.is_empty():
            fail(f"layer {name} ({gds_layer}/0) has no shapes under {top.name}")
        region.merge()
        edges = region.edges()
        short = edges.with_length(None, short_max, False)
        long_ = edges.with_length(short_max, None, False)
        below24 = edges.with_length(None, units(24), False)
        from24 = edges.with_length(units(24), short_max, False)
        projection = db.Metrics.Projection
        found = {
            "S.2": lambda d: short.separation_check(long_, d, True, projection),
            "S.3": lambda d: from24.space_check(d, True, projection),
            "S.4": lambda d: below24.space_check(d, True, projection),
            "S.5": lambda d: below24.separation_check(from24, d, True, projection),
        }
        print(f"{name}: {region.count()} polygons, {edges.count()} edges, {short.count()} of 36 nm or less")
        for rule in rules:
            value, text = RULES[rule]
            pairs = found[rule](units(value))
            count = pairs.count()
            total += count
            print(f"  {name}.{rule} ({text}: {value} nm): {count} gaps under {value} nm")
            for number, pair in enumerate(pairs.each()):
                if number >= args.list:
                    print(f"    ... {count - args.list} more")
                    break
                # placed at the middle of the shorter edge
                edge = min(pair.first, pair.second, key=lambda e: e.length()).to_dtype(dbu)
                x, y = (edge.x1 + edge.x2) / 2, (edge.y1 + edge.y2) / 2
                print(
                    f"    at ({x:.3f}, {y:.3f}) um: gap {pair.distance() * dbu * 1000:.1f} nm"
                    f" between edges of {pair.first.length() * dbu * 1000:.1f} and {pair.second.length() * dbu * 1000:.1f} nm"
                )
    if total:
        print(f"SHORT EDGE GAPS FAIL: {total} gaps under their rule's value")
        sys.exit(1)
    print("SHORT EDGE GAPS PASS: no gap under its rule's value")


if __name__ == "__main__":
    main()
