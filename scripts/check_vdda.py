#!/usr/bin/env python3
"""Static drop on the PLL's own supply, from the sign-off drop analysis of the top."""
import argparse
import csv
import os
import re
import sys

DROP_LIMIT = 0.02
COLUMNS = {"Instance", "Voltage", "X location", "Y location"}


class ReportError(Exception):
    pass


def supply_voltage(log):
    """The solver's supply from the last drop report in its log."""
    found = re.findall(r"^Supply voltage\s*:\s*(\S+)\s*V", open(log).read(), re.M)
    if not found:
        raise ReportError(f"{log}: no supply voltage in the drop report")
    return float(found[-1])


def pin_voltages(path, instance):
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, skipinitialspace=True)
        if reader.fieldnames is None or not COLUMNS <= {name.strip() for name in reader.fieldnames}:
            raise ReportError(f"{path}: columns {reader.fieldnames}, expected {sorted(COLUMNS)}")
        rows = []
        for number, row in enumerate(reader, start=2):
            row = {key.strip(): (value or "").strip() for key, value in row.items() if key}
            try:
                voltage = float(row["Voltage"])
                x, y = float(row["X location"]), float(row["Y location"])
            except ValueError:
                raise ReportError(f"{path}: line {number} not understood: {row}")
            rows.append((row["Instance"].replace("\\", ""), voltage, x, y))
    pins = [row for row in rows if row[0] == instance]
    if not pins:
        raise ReportError(f"{path}: no pin of {instance} among {len(rows)} rows")
    if len(pins) != len(rows):
        others = sorted({row[0] for row in rows} - {instance})
        raise ReportError(f"{path}: the net also feeds {others[:5]}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", required=True, help="folder of the drop analysis of the top")
    parser.add_argument("--net", default="VDDA")
    parser.add_argument("--instance", default="u_pll")
    args = parser.parse_args()

    log = os.path.join(args.ir_dir, f"{args.net}.log")
    voltages = os.path.join(args.ir_dir, f"{args.net}.voltage.csv")
    supply = supply_voltage(log)
    if not 0.3 < supply < 1.0:
        raise ReportError(f"{log}: supply of {supply} V is no core voltage")
    pins = pin_voltages(voltages, args.instance)
    worst = min(pins, key=lambda row: row[1])
    drop = supply - worst[1]
    share = drop / supply

    print(f"{args.net}: supply {supply:.3f} V, {len(pins)} pins of {args.instance}, "
          f"worst {worst[1]:.4f} V at ({worst[2]:g}, {worst[3]:g}) um")
    print(f"FIGURE {args.net.lower()}_supply_v {supply:.3f}")
    print(f"FIGURE {args.net.lower()}_drop_mv {1e3 * drop:.2f}")
    print(f"FIGURE {args.net.lower()}_drop_pct {100 * share:.3f}")
    if share > DROP_LIMIT:
        print(f"CHECK VDDA FAIL: {100 * share:.2f}% drop on {args.net}, over {100 * DROP_LIMIT:.0f}%")
        return 1
    print(f"CHECK VDDA PASS: {100 * share:.2f}% drop on {args.net}, limit {100 * DROP_LIMIT:.0f}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ReportError) as error:
        print(f"CHECK VDDA ERROR: {error}")
        sys.exit(2)
