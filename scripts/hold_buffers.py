#!/usr/bin/env python3
"""Hold buffers of one level's final DEF against the level's bar."""
import argparse
import re
import sys


class DefError(Exception):
    pass


def component_names(path):
    """Names of the components of a DEF, checked against the count that its header gives."""
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not match:
        raise DefError(f"{path}: no COMPONENTS section")
    declared = int(match.group(1))
    names = []
    for number, statement in enumerate(match.group(2).split(";")):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise DefError(f"{path}: component statement {number} not understood: {statement.strip()[:80]!r}")
        names.append(words[1])
    if len(names) != declared:
        raise DefError(f"{path}: {len(names)} components read, the section declares {declared}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--level", required=True, help="name of the level in the report")
    parser.add_argument("--max", type=int, required=True, help="most hold buffers the level may hold")
    args = parser.parse_args()

    try:
        names = component_names(args.def_file)
    except DefError as error:
        print(f"CHECK HOLD BUFFERS ERROR {error}")
        return 2
    buffers = sum(name.startswith("hold") for name in names)
    print(f"FIGURE hold_buffers_{args.level} {buffers}")
    if buffers > args.max:
        print(f"CHECK HOLD BUFFERS FAIL {args.level}: {buffers} hold buffers, at most {args.max}")
        return 1
    print(f"CHECK HOLD BUFFERS PASS {args.level}: {buffers} hold buffers, at most {args.max}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
