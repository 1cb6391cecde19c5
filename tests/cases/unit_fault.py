#!/usr/bin/env python3
"""Run two unit benches on changed copies of the RTL, each of which must fail.

Each change is one that the plane's top-level bench does not see (a surviving control
mutant of sign-off's draw):

* egress: bit 0 of the cell FIFO's write slot inverted at the write address. In the plane,
  cells reach an egress FIFO at the same phase of the cell time after every reset, so each
  cell still lands where it is read; the unit bench feeds cells at any cycle offset.
* departure: the serializer's "more words" condition stuck at 1, so that ``dep_valid``
  stays high once a cell has been sent (in every port of the copy). In the plane, the crossbar
  passes a port's words only in the cell time after its grant, so the extra valid cycles
  reach no output; the unit bench of the port group checks ``dep_valid`` in every cycle.

The copies are written into the output folder; the RTL is not touched. The case passes when
every changed copy makes its bench fail, and fails when a change no longer applies or a bench
passes on it.
"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
OUT = ROOT / "build/unit-fault"

FAULTS = [
    ("egress", "rtl/top/egress.sv",
     ".waddr ({write_slot, write_word[3:1]}),",
     ".waddr ({write_slot[3:1], ~write_slot[0], write_word[3:1]}),"),
    ("pg", "rtl/pg/pg_departure.sv",
     "sending_q <= word_q != 4'd15;",
     "sending_q <= 1'b1;"),
]


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    missed = 0
    for bench, path, old, new in FAULTS:
        text = (ROOT / path).read_text()
        if text.count(old) != 1:
            print(f"UNIT FAULT FAIL: the change for {bench}_tb no longer applies to {path}")
            return 1
        copy = OUT / f"{bench}_{Path(path).name}"
        copy.write_text(text.replace(old, new))
        result = subprocess.run(
            [sys.executable, "tests/unit.py", "--bench", bench, "--swap", f"{path}={copy}",
             "--out", f"build/unit-fault/{bench}"],
            cwd=ROOT, capture_output=True, text=True)
        print(result.stdout.rstrip())
        if result.returncode == 0:
            print(f"UNIT FAULT FAIL: {bench}_tb passes with {path} changed")
            missed += 1
        elif f"FAIL  {bench}_tb:" not in result.stdout or "build failed" in result.stdout:
            print(f"UNIT FAULT FAIL: {bench}_tb did not run to a verdict on the changed copy")
            missed += 1
    if missed:
        return 1
    print(f"UNIT FAULT PASS: the unit benches fail all {len(FAULTS)} changed copies")
    return 0


if __name__ == "__main__":
    sys.exit(main())
