#!/usr/bin/env python3
"""Writes the hand-off manifest: each file with its level, stage, run, commit and checksum."""
import argparse
import csv
import hashlib
import io
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("files", nargs="+")
args = parser.parse_args()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


# The run of a level is the last layout run in the runs table as committed, not as edited since:
# the last row of its finish stage. Sign-off rows, such as those of a release, name no layout.
runs = {}
for row in csv.DictReader(io.StringIO(git("show", "HEAD:runs/runs.csv"))):
    if row["stage"] == "finish":
        runs[row["level"]] = row["run"]

commit = git("rev-parse", "--short=12", "HEAD")
if git("status", "--porcelain", "--untracked-files=no"):
    commit += "+modified"

STAGES = {
    ".gds": "7_final, routed layout merged with the kit's cells",
    ".v": "7_final, netlist after the last layout stage",
    ".lef": "handoff, abstract of 7_final.def",
    ".spef": "handoff, extraction of 7_final.def",
    ".sdc": "handoff, write_sdc on 7_final with its parasitics",
    ".lib": "handoff, timing model of 7_final with its parasitics",
}

rows = []
for name in args.files:
    path = Path(args.folder) / name
    if not path.is_file() or path.stat().st_size == 0:
        sys.exit(f"handoff_manifest: {path} is missing or empty")
    checksum = hashlib.md5(path.read_bytes()).hexdigest()
    if name.startswith("louvar_pll"):
        source = f"macros/louvar_pll/{name}"
        rows.append([name, "louvar_pll", "committed view", "", git("log", "-1", "--format=%h", "--", source), checksum])
        continue
    level = "louvar_pg" if name.startswith("louvar_pg") else "louvar_sch"
    if name.endswith("_stub.v"):
        stage = "handoff, ports of 7_final.v"
    elif "_joined_" in name:
        stage = "handoff, louvar_sch.spef and louvar_pg.spef joined at each copy's pins by join_spef.py"
    else:
        stage = STAGES[path.suffix]
    if level not in runs:
        sys.exit(f"handoff_manifest: the runs table has no run of {level}")
    rows.append([name, level, stage, runs[level], commit, checksum])

with open(args.out, "w", newline="") as out:
    writer = csv.writer(out)
    writer.writerow(["file", "level", "stage", "run", "commit", "md5"])
    writer.writerows(rows)
print(f"handoff_manifest: {args.out}: {len(rows)} files, runs {runs.get('louvar_pg')} and {runs.get('louvar_sch')}, commit {commit}")
