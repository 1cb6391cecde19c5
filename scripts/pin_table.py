#!/usr/bin/env python3
"""Pin table of a placed block, by edge and in order, from its DEF."""
import argparse
import re
import sys

# West-edge groups of louvar_sch, in the order they are listed
WEST_GROUPS = [
    ("clocks, resets and test", r"(ref_clk|link_clk|axi_clk|test_clk|rst_n|rst_axi_n|test_mode|scan_en)$"),
    ("scan chains", r"scan_(in|out)\["),
    ("AXI write address", r"axi_aw"),
    ("AXI write data", r"axi_w(valid|ready|data|strb)"),
    ("AXI write response", r"axi_b"),
    ("AXI read address", r"axi_ar"),
    ("AXI read data", r"axi_r(valid|ready|data|resp)"),
]
PORTS = 16


class DefError(Exception):
    pass


def read_pins(path):
    """Die box, units and every pin with its shapes in microns."""
    units = die = None
    statements = []
    inside = False
    text = ""
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise DefError(f"{path}: die area is not a rectangle: {line.strip()}")
                    die = numbers
                elif re.match(r"PINS \d+ ;", line):
                    expected = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            text += line
            if text.rstrip().endswith(";"):
                statements.append(text)
                text = ""
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA before the pins")
    if not inside:
        raise DefError(f"{path}: no PINS section")
    if len(statements) != expected:
        raise DefError(f"{path}: {len(statements)} pins read, the section declares {expected}")

    pins = []
    for statement in statements:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if tokens[0] != "-":
            raise DefError(f"{path}: pin statement not understood: {statement.strip()[:80]}")
        name = tokens[1]
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else ""
        shapes = []
        layers = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "LAYER":
                numbers = [int(value) for value in tokens[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)]
                layers.append((tokens[index + 1], numbers[:4]))
                index += 2
            elif token in ("FIXED", "PLACED", "COVER"):
                x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                if orient != "N":
                    raise DefError(f"{path}: pin {name} has orientation {orient}, which this script does not turn")
                for layer, (x0, y0, x1, y1) in layers:
                    shapes.append((layer, (x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units))
                layers = []
                index += 6
            else:
                index += 1
        if not shapes:
            raise DefError(f"{path}: pin {name} has no placed shape")
        pins.append({"name": name, "use": use, "direction": direction, "shapes": shapes})
    return [value / units for value in die], pins


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    die_x0, die_y0, die_x1, die_y1 = die
    if x0 <= die_x0:
        return "west"
    if x1 >= die_x1:
        return "east"
    if y0 <= die_y0:
        return "south"
    if y1 >= die_y1:
        return "north"
    return "over the block"


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def compress(names):
    """Runs of one bus with consecutive bits become one entry, and buses that alternate bit by bit
    are named once."""
    parts = [split_name(name) for name in names]

    for period in (2, 3):
        if len(parts) >= 2 * period and len(parts) % period == 0:
            buses = [bus for bus, _ in parts[:period]]
            start = parts[0][1]
            if start is not None and len(set(buses)) == period and all(
                    part == (buses[index % period], start + index // period) for index, part in enumerate(parts)):
                last = start + len(parts) // period - 1
                return [" and ".join(f"``{bus}[k]``" for bus in buses) + f" alternately, k = {start} to {last}"]

    entries = []
    index = 0
    while index < len(parts):
        bus, bit = parts[index]
        end = index
        while (bit is not None and end + 1 < len(parts) and parts[end + 1][0] == bus
               and parts[end + 1][1] == parts[end][1] + (1 if parts[end][1] >= bit else -1)):
            end += 1
        if end > index:
            entries.append(f"``{bus}[{bit}]`` to ``{bus}[{parts[end][1]}]``")
        else:
            entries.append(f"``{names[index]}``")
        index = end + 1
    return entries


def port_of(name, widths):
    bus, bit = split_name(name)
    if bit is None:
        raise DefError(f"pin {name} on a port edge is not a bit of a bus")
    return bit // (widths[bus] // PORTS)


def pitch_text(positions):
    steps = sorted(round(abs(b - a), 3) for a, b in zip(positions, positions[1:]))
    if not steps:
        return ""
    if steps[0] == steps[-1]:
        return f"{steps[0]:.3f}"
    return f"{steps[0]:.3f} to {steps[-1]:.3f}"


def group_rows(edge, pins, widths):
    """Rows of one edge: by port on the north and south edges, by interface on the west edge."""
    horizontal = edge in ("north", "south")
    def centre(pin):
        _, x0, y0, x1, y1 = pin["shapes"][0]
        return (x0 + x1) / 2 if horizontal else (y0 + y1) / 2
    ordered = sorted(pins, key=centre, reverse=not horizontal)

    groups = []
    if horizontal:
        for pin in ordered:
            port = port_of(pin["name"], widths)
            if not groups or groups[-1][0] != f"port {port}":
                groups.append((f"port {port}", []))
            groups[-1][1].append(pin)
        labels = [label for label, _ in groups]
        if len(labels) != len(set(labels)):
            raise DefError(f"the pins of one port are not together on the {edge} edge")
    else:
        for pin in ordered:
            matches = [label for label, pattern in WEST_GROUPS if re.match(pattern, pin["name"])]
            if len(matches) != 1:
                raise DefError(f"west pin {pin['name']} matches {len(matches)} groups")
            if not groups or groups[-1][0] != matches[0]:
                groups.append((matches[0], []))
            groups[-1][1].append(pin)

    rows = []
    for label, members in groups:
        positions = [centre(pin) for pin in members]
        layers = sorted({pin["shapes"][0][0] for pin in members})
        names = [pin["name"] for pin in members]
        if horizontal:
            # One bit a port needs no index, since the row names its port.
            names = [split_name(name)[0] if widths[split_name(name)[0]] == PORTS else name for name in names]
        rows.append([edge, label, ", ".join(layers), f"{positions[0]:.3f}", f"{positions[-1]:.3f}",
                     pitch_text(positions), ", ".join(compress(names))])
    return rows


def supply_rows(pins):
    rows = []
    for pin in pins:
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if len(pin["shapes"]) == 1:
            _, x0, y0, x1, y1 = pin["shapes"][0]
            place = f"one shape of {x1 - x0:.3f} x {y1 - y0:.3f} um, centre x = {(x0 + x1) / 2:.3f}, y = {(y0 + y1) / 2:.3f}"
        else:
            vertical = all(y1 - y0 > x1 - x0 for _, x0, y0, x1, y1 in pin["shapes"])
            axis = (1, 3) if vertical else (2, 4)
            lines = sorted({round((shape[axis[0]] + shape[axis[1]]) / 2, 3) for shape in pin["shapes"]})
            width = min(min(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in pin["shapes"])
            low = min(shape[2 if vertical else 1] for shape in pin["shapes"])
            high = max(shape[4 if vertical else 3] for shape in pin["shapes"])
            across, along = ("x", "y") if vertical else ("y", "x")
            pieces = len(pin["shapes"])
            split = f" in {pieces} pieces" if pieces != len(lines) else ""
            place = (f"{len(lines)} {'vertical' if vertical else 'horizontal'} straps{split}, {width:.3f} um wide, "
                     f"{across} = {lines[0]:.3f} to {lines[-1]:.3f} at a pitch of {pitch_text(lines)} um, "
                     f"{along} = {low:.3f} to {high:.3f}")
        rows.append([pin["name"], pin["use"].lower(), ", ".join(layers), place])
    return rows


def simple_table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/louvar_sch/7_final.def")
    parser.add_argument("--out", help="file for the tables, standard output without it")
    args = parser.parse_args()

    try:
        die, pins = read_pins(args.def_file)
        signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
        supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
        widths = {}
        for pin in signals:
            bus, bit = split_name(pin["name"])
            widths[bus] = max(widths.get(bus, 0), (bit or 0) + 1)

        by_edge = {}
        for pin in signals:
            edges = {edge_of(shape, die) for shape in pin["shapes"]}
            if len(edges) != 1:
                raise DefError(f"pin {pin['name']} has shapes on {sorted(edges)}")
            by_edge.setdefault(edges.pop(), []).append(pin)
        unknown = set(by_edge) - {"south", "north", "west"}
        if unknown:
            names = [pin["name"] for edge in unknown for pin in by_edge[edge]][:5]
            raise DefError(f"signal pins off the south, north and west edges: {names}")

        rows = []
        for edge in ("south", "north", "west"):
            rows += group_rows(edge, by_edge.get(edge, []), widths)
    except (DefError, OSError) as error:
        sys.exit(f"pin_table: {error}")

    counts = ", ".join(f"{len(by_edge.get(edge, []))} {edge}" for edge in ("south", "north", "west"))
    signal_table = simple_table(["Edge", "Group", "Layer", "First (um)", "Last (um)", "Pitch (um)", "Pins, in order"],
                                rows)
    supply_table = simple_table(["Pin", "Use", "Layer", "Shapes"], supply_rows(supplies))
    text = (f".. Written by scripts/pin_table.py from {args.def_file}: {len(signals)} signal pins "
            f"({counts}), {len(supplies)} supply pins.\n\n{signal_table}\n\n{supply_table}\n")
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
