#!/usr/bin/env python3
"""Pairs the registers of two gatesyn netlists by name for eqcheck, and reads its report back."""
import argparse
import json
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT = re.compile(r"^\s*output\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", re.M)
BOXES_SEEN = re.compile(r"^boxes, compared at their pins alone: (\d+)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def fail(message):
    print(f"register changes: {message}")
    sys.exit(2)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_netlist(path, top, boxes):
    text = Path(path).read_text()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if modules != [top]:
        fail(f"{path} holds modules {modules}, not only {top}")

    registers = {}
    clock_gates = set()
    macros = {}
    for match in INSTANCE.finditer(text):
        master, name = match.groups()
        if master in KEYWORDS:
            continue
        plain = name.lstrip("\\")
        if REGISTER.match(master):
            stripped = SUFFIX.sub("", plain)
            if stripped in registers:
                fail(f"{path}: {registers[stripped]} and {plain} are both {stripped} without the suffix")
            registers[stripped] = plain
        elif CLOCK_GATE.match(master):
            clock_gates.add(plain)
        elif master in boxes:
            macros[plain] = master

    outputs = []
    for high, low, name in OUTPUT.findall(text):
        if high:
            step = 1 if int(low) >= int(high) else -1
            outputs += [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
        else:
            outputs.append(name)
    return text, registers, clock_gates, macros, outputs


def one_sided(kind, frozen, patched):
    only_frozen = sorted(set(frozen) - set(patched), key=natural)
    only_patched = sorted(set(patched) - set(frozen), key=natural)
    if only_frozen or only_patched:
        for name in only_frozen[:20]:
            print(f"register changes: {kind} {name} is only in the frozen netlist")
        for name in only_patched[:20]:
            print(f"register changes: {kind} {name} is only in the patched netlist")
        fail(f"{len(only_frozen) + len(only_patched)} {kind} names do not pair")


def prepare(args):
    boxes = set(args.boxes.split())
    designs = {}
    for role, path in (("frozen", args.frozen), ("patched", args.patched)):
        designs[role] = read_netlist(path, args.top, boxes)
    _, frozen_registers, frozen_gates, frozen_macros, frozen_outputs = designs["frozen"]
    _, patched_registers, patched_gates, patched_macros, patched_outputs = designs["patched"]

    one_sided("register", frozen_registers, patched_registers)
    one_sided("clock gate", frozen_gates, patched_gates)
    one_sided("macro", frozen_macros, patched_macros)
    if frozen_outputs != patched_outputs:
        fail("the two netlists have different outputs")
    for name, master in frozen_macros.items():
        if patched_macros[name] != master:
            fail(f"macro {name} is {master} in the frozen netlist and {patched_macros[name]} in the patched one")
    if not frozen_registers:
        fail("no registers found")
    if set(frozen_macros.values()) != boxes:
        fail(f"the netlists hold macros {sorted(set(frozen_macros.values()))}, expected {sorted(boxes)}")

    # Both copies get the stripped names, so that the checker pairs registers by them alone.
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for role in ("frozen", "patched"):
        text, registers, _, _, _ = designs[role]
        renamed = {"\\" + plain: "\\" + stripped for stripped, plain in registers.items() if plain != stripped}

        def rename(match):
            return match.group(0).replace(match.group(2), renamed.get(match.group(2), match.group(2)), 1)

        text = INSTANCE.sub(rename, text)
        (out / f"{role}.v").write_text(text)

    names = {
        "registers": sorted(frozen_registers, key=natural),
        "clock_gates": sorted(frozen_gates, key=natural),
        "macros": frozen_macros,
        "outputs": frozen_outputs,
    }
    (out / "names.json").write_text(json.dumps(names, indent=1) + "\n")
    print(f"register changes: {len(frozen_registers)} registers, {len(frozen_gates)} clock gates, "
          f"{len(frozen_macros)} macros and {len(frozen_outputs)} output bits pair by name")


def read_report(args, names):
    if args.status not in (0, 1):
        if Path(args.report).is_file():
            report = json.loads(Path(args.report).read_text())
            print(f"register changes: {report.get('verdict')}: {report.get('why')}")
        fail(f"the equivalence checker gave no answer (exit {args.status})")
    if not Path(args.report).is_file():
        fail(f"the equivalence checker wrote no report (exit {args.status})")
    report = json.loads(Path(args.report).read_text())
    verdict = {0: "EQUIVALENT", 1: "NOT-EQUIVALENT"}[args.status]
    if report.get("verdict") != verdict or report.get("exit_code") != args.status:
        fail(f"the report says {report.get('verdict')} (exit {report.get('exit_code')}), the checker exited {args.status}")

    comparison = report["comparison"]
    if comparison["differences_truncated"] or comparison["differences_found"] != len(comparison["differences"]):
        fail("the report does not list every difference")
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        fail(f"{comparison['compare_points_comparable'] - comparison['compare_points_compared']} points were not compared")
    for design in report["designs"]:
        points = design["compare_points"]
        variables = design["free_variables"]
        skipped = sum(points["skipped"].values())
        left = points["one_sided"] + points["open"] + points["agreed_open"] + points["broken"] + skipped
        if left or variables["one_sided"]:
            fail(f"{design['role']}: {points['one_sided']} one-sided, {points['open'] + points['agreed_open']} open, "
                 f"{points['broken']} broken and {skipped} skipped points, {variables['one_sided']} one-sided inputs")
    undecided = report.get("diagnosis", {}).get("undecided", 0)
    if undecided:
        fail(f"{undecided} points are undecided")

    counted = report["counted"]
    stores = len(names["registers"]) + len(names["clock_gates"])
    if counted["stores"] != [stores, stores]:
        fail(f"the checker read {counted['stores']} registers and clock gates, the netlists hold {stores}")
    if counted["outputs_compared"] != len(names["outputs"]):
        fail(f"the checker compared {counted['outputs_compared']} outputs, the top has {len(names['outputs'])}")
    if any(counted["instances_dropped"]) or counted["sinks_let_off"]:
        fail(f"the checker dropped {counted['instances_dropped']} instances and let off {counted['sinks_let_off']} sinks")
    boxes = [BOXES_SEEN.match(line) for line in report["assumes"]]
    boxes = [int(match.group(1)) for match in boxes if match]
    if boxes != [len(names["macros"])]:
        fail(f"the checker took {boxes} boxes, the netlists hold {len(names['macros'])} macros")
    return report


def compare(args):
    out = Path(args.out)
    out.unlink(missing_ok=True)
    names = json.loads(Path(args.names).read_text())
    try:
        report = read_report(args, names)
    except (KeyError, TypeError, ValueError) as error:
        fail(f"the report cannot be read ({type(error).__name__}: {error})")

    stores = set(names["registers"]) | set(names["clock_gates"])
    outputs = set(names["outputs"])
    changed = {}
    changed_outputs = []
    changed_pins = []
    for difference in report["comparison"]["differences"]:
        point = difference["golden"]
        if difference["candidate"] != point:
            fail(f"the frozen point {point} was compared with the patched point {difference['candidate']}")
        store, _, pin = point.rpartition(":")
        instance, _, _ = point.rpartition(".")
        if store in stores:
            changed.setdefault(store, []).append(pin)
        elif point in outputs:
            changed_outputs.append(point)
        elif instance in names["macros"]:
            changed_pins.append(point)
        else:
            fail(f"the difference at {point} is neither a register, an output nor a macro input")

    found = sorted(changed, key=natural)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(f"{name}\n" for name in found))
    for name in found:
        print(f"register changes: {name} ({', '.join(changed[name])})")
    for point in changed_outputs:
        print(f"register changes: output {point} differs")
    for point in changed_pins:
        print(f"register changes: macro input {point} differs")

    expected = [line.strip() for line in Path(args.expected).read_text().splitlines()]
    expected = sorted((line for line in expected if line and not line.startswith("#")), key=natural)
    extra = [name for name in found if name not in expected]
    missing = [name for name in expected if name not in found]
    for name in extra:
        print(f"+ {name}")
    for name in missing:
        print(f"- {name}")
    print(f"register changes: {len(found)} registers differ, {len(expected)} expected, "
          f"{len(extra)} not expected, {len(missing)} missing; "
          f"{len(changed_outputs)} outputs and {len(changed_pins)} macro inputs differ")
    if extra or missing or changed_outputs or changed_pins:
        sys.exit(1)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
prepare_command = commands.add_parser("prepare")
prepare_command.add_argument("--top", required=True)
prepare_command.add_argument("--boxes", required=True)
prepare_command.add_argument("frozen")
prepare_command.add_argument("patched")
prepare_command.add_argument("out")
compare_command = commands.add_parser("compare")
compare_command.add_argument("--status", type=int, required=True)
compare_command.add_argument("names")
compare_command.add_argument("report")
compare_command.add_argument("expected")
compare_command.add_argument("out")
arguments = parser.parse_args()
{"prepare": prepare, "compare": compare}[arguments.command](arguments)
