#!/usr/bin/env python3
"""Writes the plane SPEF with each boundary net left in its two parts, for the flat checks to fail on."""
import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from join_spef import JoinError, Plane, Spef, write_plane  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--partition", required=True)
parser.add_argument("--copies", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

try:
    plane = Plane(Spef(args.top), Spef(args.partition), args.copies, join=False)
    partial = f"{args.out}.partial"
    with open(partial, "w") as out:
        write_plane(plane, out, f"Written by tests/cases/unjoined_spef.py: {args.top} and {args.partition} "
                                f"at {' '.join(args.copies)}, not joined")
    os.replace(partial, args.out)
except (JoinError, OSError) as error:
    sys.exit(f"unjoined_spef: {error}")
print(f"unjoined_spef: {args.out}: {len(plane.top_boundary)} top nets left apart from the partition's part")
