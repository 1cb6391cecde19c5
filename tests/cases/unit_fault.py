#!/usr/bin/env python3
"""Run two unit benches on changed copies of the RTL, each of which must fail.

Each change is a surviving control mutant of sign-off's draw, which the plane's top-level
bench does not see, written out in the RTL:

* egress: bit 0 of the cell FIFO's write slot inverted at its register's output, where
  every reader (the write address and the slot's own increment and hold) sees it. The
  register then loads its own inverted bit and toggles in every cycle without a slot step. In
  the plane, cells reach an egress FIFO at the same phase of the cell time after every reset,
  and rows are written every second cycle, so each row still lands in the slot that is read;
  the unit bench feeds cells at any cycle offset.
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

EGRESS_SLOT = """  always_ff @(posedge clk) begin
    if (rst) begin
      write_word <= '0;
      write_slot <= '0;
    end else if (word_valid) begin
      write_word <= write_word + 4'd1;
      if (write_word == 4'(WORDS - 1)) begin
        write_slot <= write_slot + 4'd1;
      end
    end
  end
"""

EGRESS_SLOT_INVERTED = """  logic [3:0]  write_slot_q;
  assign write_slot = {write_slot_q[3:1], ~write_slot_q[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_word <= '0;
      write_slot_q <= '0;
    end else begin
      write_slot_q <= write_slot;
      if (word_valid) begin
        write_word <= write_word + 4'd1;
        if (write_word == 4'(WORDS - 1)) begin
          write_slot_q <= write_slot + 4'd1;
        end
      end
    end
  end
"""

FAULTS = [
    ("egress", "rtl/top/egress.sv", EGRESS_SLOT, EGRESS_SLOT_INVERTED),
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
