#!/usr/bin/env python3
"""Print the table of flat slack per partition port group and copy from the flat check's logs."""

import argparse
import re
import sys

LINE = re.compile(r"^BUDGET (\w+) (setup|hold) (\w+) (u_pg\d) (-?[0-9.]+)$")
COPIES = ["u_pg0", "u_pg1", "u_pg2", "u_pg3"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True, help="log of the func SS session")
    parser.add_argument("--hold", required=True, help="log of the func FF session")
    args = parser.parse_args()

    slack = {}
    groups = []
    for path, session, check in ((args.setup, "func_SS", "setup"), (args.hold, "func_FF", "hold")):
        found = 0
        for line in open(path):
            match = LINE.match(line.strip())
            if not match:
                continue
            if match.group(1) != session or match.group(2) != check:
                continue
            group = match.group(3)
            if group not in groups:
                groups.append(group)
            slack[(check, group, match.group(4))] = float(match.group(5))
            found += 1
        if not found:
            sys.exit(f"no {check} budget lines of {session} in {path}")

    header = ["Port group"] + [f"{copy} setup" for copy in COPIES] + [f"{copy} hold" for copy in COPIES]
    rows = []
    misses = 0
    for group in groups:
        row = [f"``{group}``"]
        for check in ("setup", "hold"):
            for copy in COPIES:
                value = slack.get((check, group, copy))
                if value is None:
                    sys.exit(f"no {check} slack for {group} on {copy}")
                misses += value < 0
                row.append(f"{value:+.1f}")
        rows.append(row)
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
