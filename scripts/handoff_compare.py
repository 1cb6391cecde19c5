#!/usr/bin/env python3
"""Compares the worst slack of the hand-off read-back with the flat check, session by session."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--flat", required=True, help="folder of the flat check's session logs")
parser.add_argument("--readback", required=True, help="folder of the read-back of the hand-off set")
parser.add_argument("--tolerance", type=float, required=True, help="ps")
parser.add_argument("--exact", required=True, help="folder of the read-back on the layouts' parasitics")
parser.add_argument("--exact-tolerance", type=float, required=True, help="ps")
parser.add_argument("--sessions", nargs="+", required=True, help="MODE_CORNER")
parser.add_argument("--table", help="file for the table")
args = parser.parse_args()

faults = []


def figures(path, session, passed):
    if not path.is_file():
        faults.append(f"{session}: {path} is missing")
        return {}
    text = path.read_text()
    if passed and f"READBACK {session} PASS" not in text:
        faults.append(f"{session}: {path.name} did not pass")
    # The timer's warnings that a name matches nothing: a constraint or a query that reads the
    # wrong object. The session's own rule reports them too, but make goes on past it.
    unmatched = re.findall(r"^Warning (?:36\d|471):.*$", text, re.M)
    if unmatched:
        faults.append(f"{session}: {path.name} holds {len(unmatched)} warnings of names that match "
                      f"nothing, such as: {unmatched[0]}")
    found = {}
    for line in text.splitlines():
        match = re.match(r"FIGURE (\S+) (-?[\d.]+)$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


rows = []
for session in args.sessions:
    mode, corner = session.split("_")
    flat = figures(Path(args.flat) / f"flat_{session}.log.out", session, False)
    handoff = figures(Path(args.readback) / f"readback_{session}.log.out", session, True)
    exact = figures(Path(args.exact) / f"readback_{session}.log.out", session, False)

    # The flat check times setup at SS only, and hold at every corner.
    for check in ["setup", "hold"] if corner == "SS" else ["hold"]:
        theirs = flat.get(f"flat_{check}_wns_{session}_ps")
        ours = handoff.get(f"readback_{check}_wns_{session}_ps")
        same = exact.get(f"readback_{check}_wns_{session}_ps")
        if None in (theirs, ours, same):
            faults.append(f"{session}: a {check} figure is missing")
            continue
        verdict = "equal"
        if abs(same - theirs) > args.exact_tolerance:
            faults.append(f"{session}: {check} {same:.1f} ps on the layouts' parasitics against {theirs:.1f} ps")
            verdict = "DIFFERENT"
        if abs(ours - theirs) > args.tolerance:
            faults.append(f"{session}: {check} {ours:.1f} ps from the hand-off set against {theirs:.1f} ps")
            verdict = "DIFFERENT"
        rows.append((mode, corner, check, ours, same, theirs, verdict))

header = f"{'mode':<6} {'corner':<6} {'check':<6} {'hand-off':>9} {'diff':>6} {'layout RC':>10} {'diff':>6} {'flat':>8}  verdict"
lines = [header, "-" * len(header)]
for mode, corner, check, ours, same, theirs, verdict in rows:
    lines.append(f"{mode:<6} {corner:<6} {check:<6} {ours:>9.1f} {ours - theirs:>+6.1f} {same:>10.1f} "
                 f"{same - theirs:>+6.1f} {theirs:>8.1f}  {verdict}")
print("\n".join(lines))
if args.table:
    Path(args.table).write_text("\n".join(lines) + "\n")

for fault in faults:
    print(f"FAIL {fault}")
if faults or not rows:
    print(f"HANDOFF READ-BACK FAIL (within {args.tolerance:g} ps, and {args.exact_tolerance:g} ps on the layouts' parasitics)")
    sys.exit(1)
print(f"HANDOFF READ-BACK PASS: within {args.tolerance:g} ps of the flat check, "
      f"and {args.exact_tolerance:g} ps on the layouts' parasitics")
