#!/usr/bin/env python3
"""Turns the timer's write_sdc output into a stand-alone constraints file for the hand-off."""
import argparse
import re
import sys

COMMANDS = {
    "current_design", "set_units",
    "create_clock", "create_generated_clock", "set_propagated_clock", "set_clock_latency",
    "set_clock_uncertainty", "set_clock_transition", "set_clock_groups", "set_clock_sense",
    "set_sense", "set_case_analysis", "set_disable_timing", "set_disable_inferred_clock_gating",
    "set_clock_gating_check", "set_input_delay", "set_output_delay", "set_load",
    "set_driving_cell", "set_input_transition", "set_timing_derate", "set_false_path",
    "set_max_delay", "set_min_delay", "set_multicycle_path", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_min_pulse_width", "group_path",
}

QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
           "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}

# Variables and the sign-off helper's procedures
FORBIDDEN = re.compile(r"SIGNOFF_MODE|mean_arrival|mean_clock_arrival|\$")

parser = argparse.ArgumentParser()
parser.add_argument("written", help="write_sdc output")
parser.add_argument("out")
parser.add_argument("--no-drivers", action="store_true",
                    help="leave out set_driving_cell, for the sessions that write timing models")
args = parser.parse_args()

commands = []
pending = ""
for line in open(args.written):
    line = line.rstrip("\n")
    if line.endswith("\\"):
        pending += line[:-1] + " "
        continue
    commands.append(pending + line)
    pending = ""
if pending:
    sys.exit(f"handoff_sdc: {args.written} ends inside a command")

kept = []
seen = set()
errors = []
count = {}
for number, command in enumerate(commands, 1):
    stripped = command.strip()
    if not stripped or stripped.startswith("#"):
        kept.append(command)
        continue
    name = stripped.split()[0]
    if name not in COMMANDS:
        errors.append(f"line {number}: {name} is not a standard SDC command")
        continue
    # Object names stand in braces and may hold any character.
    bare = re.sub(r"\{[^{}]*\}", "{}", stripped)
    unknown = set(re.findall(r"\[\s*(\S+)", bare)) - QUERIES
    if FORBIDDEN.search(bare) or unknown:
        errors.append(f"line {number}: {stripped[:100]}")
        continue

    # The driver and the typical-only derates name the corner's library. Without the library
    # name they resolve in a session of any corner.
    stripped = re.sub(r" -library \S+", "", stripped)
    stripped = re.sub(r"get_lib_cells \{[^/{} ]+/([^/{} ]+)\}", r"get_lib_cells {*/\1}", stripped)
    if name == "set_driving_cell" and args.no_drivers:
        continue

    # A session with several corners writes each corner's derate line once.
    if stripped in seen:
        continue
    seen.add(stripped)
    kept.append(stripped)
    count[name] = count.get(name, 0) + 1

if errors:
    for error in errors[:10]:
        print(f"handoff_sdc: {args.written} {error}")
    print(f"handoff_sdc: {len(errors)} lines refused")
    sys.exit(1)
for needed in ("create_clock", "set_propagated_clock"):
    if needed not in count:
        sys.exit(f"handoff_sdc: {args.written} has no {needed}")

with open(args.out, "w") as out:
    out.write("\n".join(kept) + "\n")
summary = ", ".join(f"{name} {count[name]}" for name in sorted(count))
print(f"handoff_sdc: {args.out}: {summary}")
