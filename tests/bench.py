#!/usr/bin/env python3
"""Build the top-level testbench in Verilator and run each of its plusargs entries."""

import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VERILATOR_REPORT = re.compile(r"^- (?:Verilator|S i m u l a t i o n|.*: Verilog \$finish)")


def macro_models(config):
    """Simulation models of the macros that have one, by module name."""
    if not config.exists():
        return {}
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    models = {}
    for macro in settings.get("macro", []):
        files = macro.get("model", [])
        if isinstance(files, str):
            files = [files]
        if files:
            models[macro["name"]] = files
    return models


def declares(path, name):
    text = (ROOT / path).read_text(errors="replace")
    return re.search(rf"^\s*module\s+{re.escape(name)}\b", text, re.M) is not None


def sources(design, models):
    """Design files with each modelled macro's stub replaced by its model, then the bench."""
    files = []
    for path in design["files"]:
        if not any(declares(path, name) for name in models):
            files.append(path)
    for name, model in models.items():
        files.extend(model)
    return files + design["bench"]["files"]


def build(design, models, folder, threads):
    bench = design["bench"]
    folder.mkdir(parents=True, exist_ok=True)
    includes = [*design.get("inc", []), *bench.get("inc", [])]
    defines = [*design.get("defines", []), *bench.get("defines", [])]
    argv = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
            "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
            "-j", str(threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O1",
            "--top-module", bench["top"], "--Mdir", str(folder / "obj"), "-o", "bench",
            *(f"-I{path}" for path in includes), *(f"-D{name}" for name in defines),
            *sources(design, models)]
    log = folder / "build.log"
    started = time.time()
    with open(log, "w") as handle:
        done = subprocess.run(argv, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    print(f"build {'done' if done.returncode == 0 else 'FAILED'} in {time.time() - started:.0f} s, log {log}")
    if done.returncode:
        errors = [line for line in log.read_text(errors="replace").splitlines() if "%Error" in line or " error:" in line]
        for line in errors[:10]:
            print(f"  {line}")
        return None
    return folder / "obj" / "bench"


def verdict(output, code):
    """None for a pass, else the reason."""
    body = [line.strip() for line in output.splitlines()
            if line.strip() and not VERILATOR_REPORT.match(line) and not line.startswith("FIGURE ")]
    if "BENCH FAIL" in output:
        failures = [line for line in body if line.startswith("FAIL ")]
        return failures[0] if failures else "BENCH FAIL"
    stop = re.search(r"%(?:Error|Fatal).*", output)
    if stop:
        return stop[0]
    if code:
        return f"exit code {code}"
    if not body or body[-1] != "BENCH PASS":
        return f"last line is {body[-1]!r}" if body else "no output"
    return None


def run(program, plusargs, period, folder, timeout):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = folder / f"run.{name}.log"
    argv = [str(program), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period:g}"]
    started = time.time()
    try:
        done = subprocess.run(argv, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        output = done.stdout + done.stderr
        reason = verdict(output, done.returncode)
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        reason = f"no verdict after {timeout} s"
    seconds = time.time() - started
    log.write_text(output)
    figures = " ".join(f"{match[1]} {match[2]}" for match in re.finditer(r"^FIGURE (\w+) (\S+)", output, re.M)
                       if match[1] != "cycles")
    cycles = re.search(r"^FIGURE cycles (\d+)", output, re.M)
    counts = re.search(r"^(\d+) passed, (\d+) failed", output, re.M)
    return name, reason, seconds, figures, cycles[1] if cycles else "-", counts[0] if counts else "no count"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/louvar_sch.json")
    parser.add_argument("--config", default="signoff/louvar_sch.toml")
    parser.add_argument("--folder", default="build/bench")
    parser.add_argument("--only", nargs="*", help="run only the plusargs entries that contain these words")
    parser.add_argument("--jobs", type=int, default=2, help="runs side by side")
    parser.add_argument("--threads", type=int, default=4, help="build threads")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one run")
    parser.add_argument("--no-build", action="store_true", help="run the bench built last")
    options = parser.parse_args()

    design = json.loads((ROOT / options.design).read_text())
    folder = ROOT / options.folder
    models = macro_models(ROOT / options.config)
    if options.no_build:
        program = folder / "obj" / "bench"
    else:
        program = build(design, models, folder, options.threads)
    if program is None or not program.exists():
        print("0 passed, 1 failed")
        return 1

    period = next((clock["period_ns"] for clock in design["clocks"] if clock.get("period_ns")), 10.0)
    runs = design["bench"]["plusargs"]
    if options.only:
        runs = [entry for entry in runs if any(word in entry for word in options.only)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda entry: run(program, entry, period, folder, options.timeout), runs))

    failed = 0
    total = 0.0
    for name, reason, seconds, figures, cycles, counts in results:
        total += seconds
        failed += reason is not None
        status = "PASS" if reason is None else "FAIL"
        print(f"{status} {name:22s} {seconds:6.1f} s  {cycles:>7s} cycles  {counts}  {figures}")
        if reason:
            print(f"     {reason}")
    print(f"runs took {total:.1f} s together")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
