#!/usr/bin/env python3
"""Build the unit benches of tests/unit in Verilator and run each once.

A bench passes when its last printed line is BENCH PASS and no line says BENCH FAIL. A bench
that does not build, crashes, runs past its time limit or ends otherwise fails, and so does
the whole run. --swap replaces one source file by another (the fault cases use it to run a
bench on a changed copy of a module).
"""

import argparse
import concurrent.futures
import json
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCHES = ["egress", "datapath", "ctrl", "pg"]
LIMIT_S = 600


def design_files():
    """The plane's sources with each macro stub replaced by its simulation model."""
    design = json.loads((ROOT / "designs/louvar_sch.json").read_text())
    with open(ROOT / "signoff/louvar_sch.toml", "rb") as handle:
        config = tomllib.load(handle)
    models = {m["name"]: m.get("model", []) for m in config.get("macro", [])}
    files = []
    for path in design["files"]:
        text = (ROOT / path).read_text(errors="replace")
        if any(f"module {name}" in text for name, model in models.items() if model):
            continue
        if path.endswith("louvar_sch.sv"):
            continue
        files.append(path)
    for model in models.values():
        files.extend([model] if isinstance(model, str) else model)
    return files


def run(bench, files, out):
    folder = out / bench
    folder.mkdir(parents=True, exist_ok=True)
    start = time.time()
    top = f"{bench}_tb"
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", top, "-Mdir", str(folder), "-o", "sim", "-j", "2",
         *files, f"tests/unit/{top}.sv"],
        cwd=ROOT, capture_output=True, text=True)
    (folder / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        return bench, False, f"build failed (status {build.returncode}), see {folder}/build.log"
    try:
        sim = subprocess.run([str(folder / "sim")], cwd=ROOT, capture_output=True, text=True,
                             timeout=LIMIT_S)
    except subprocess.TimeoutExpired:
        return bench, False, f"no end within {LIMIT_S} s"
    (folder / "run.log").write_text(sim.stdout + sim.stderr)
    lines = [line for line in sim.stdout.splitlines()
             if line.strip() and not line.startswith("- ")]
    last = lines[-1] if lines else "(no output)"
    failed = [line for line in lines if "FAIL" in line]
    ok = sim.returncode == 0 and last == "BENCH PASS" and not failed
    detail = failed[0] if failed else last
    return bench, ok, f"{detail} ({time.time() - start:.0f} s, status {sim.returncode})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/unit")
    parser.add_argument("--bench", action="append", choices=BENCHES,
                        help="run only these benches (default: all)")
    parser.add_argument("--swap", action="append", default=[], metavar="FILE=NEW",
                        help="use NEW in place of the source FILE")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    files = design_files()
    for swap in args.swap:
        old, new = swap.split("=", 1)
        if old not in files:
            print(f"UNIT FAIL: {old} is not a source of the benches")
            return 1
        files[files.index(old)] = str(Path(new).resolve())
    out = (ROOT / args.out).resolve()
    benches = args.bench or BENCHES
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for bench, ok, detail in pool.map(lambda b: run(b, files, out), benches):
            results[bench] = ok
            print(f"{'PASS' if ok else 'FAIL'}  {bench}_tb: {detail}")
    if len(results) != len(benches):
        print("UNIT FAIL: not every bench reported")
        return 1
    if all(results.values()):
        print(f"UNIT PASS: {len(benches)} unit benches")
        return 0
    print(f"UNIT FAIL: {sum(not ok for ok in results.values())} of {len(benches)} unit benches")
    return 1


if __name__ == "__main__":
    sys.exit(main())
