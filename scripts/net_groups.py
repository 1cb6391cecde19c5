"""Net groups of the plane top by layout and stage (openroad -python -exit scripts/net_groups.py --help)."""

import argparse
import collections
import re
import sys

import odb

# Groups
# Registers by instance name, first match wins. The layout stages name their own cells
# (rebuffer*, load_slew*, hold*, ...), and synthesis leaves combinational cells unnamed (_12345_),
# so those cells join the group of the net that they buffer or the registers that they feed.
REGISTER_GROUPS = [
    ("crossbar input", r"^u_xbar\.stage_"),
    ("crossbar select", r"^u_xbar\.select_(valid|input)"),
    ("crossbar selected", r"^u_xbar\.selected_"),
    ("crossbar output", r"^u_xbar\.word_"),
    ("egress low word", r"^g_egress\[\d+\]\.u_egress\.low_word"),
    ("egress data out", r"^g_egress\[\d+\]\.u_egress\.eg_data"),
    ("egress control", r"^g_egress\[\d+\]\.u_egress\."),
    ("scheduler select", r"^u_sched\.select_"),
    ("scheduler", r"^u_sched\."),
    ("reset stages", r"^u_ctrl\.u_resets\."),
    ("control", r"^u_ctrl\."),
]

# Partition and macro pins by terminal name
PIN_GROUPS = [
    ("departure", "louvar_pg", r"^dep_"),
    ("request", "louvar_pg", r"^req_vector"),
    ("grant", "louvar_pg", r"^gnt_"),
    ("partition scan", "louvar_pg", r"^scan_(in|out)"),
    ("partition reset", "louvar_pg", r"^rst$"),
    ("partition ingress", "louvar_pg", r"^(in_|evt_drop)"),
    ("partition config", "louvar_pg", r"^cfg_"),
    ("egress write data", "fakeregfile_128x64", r"^wdata_in"),
    ("egress write address", "fakeregfile_128x64", r"^(waddr_in|wen_in|wmask_in)"),
    ("egress read", "fakeregfile_128x64", r"^(raddr_in|ren_in|rdata_out)"),
]

# Roots of the reset trees: the last stage of each domain and the test-mode reset gate
RESET_ROOTS = [
    ("core reset", r"^u_ctrl\.u_resets\.core_stage\[1\]"),
    ("AXI reset", r"^u_ctrl\.u_resets\.axi_stage\[1\]"),
    ("divider reset", r"^u_ctrl\.u_resets\.div_stage\[7\]"),
    ("reference reset", r"^u_ctrl\.u_resets\.ref_stage\[1\]"),
    ("test-mode reset", r"^u_ctrl\.u_resets\.u_test_reset\."),
]
RESET_SIDE_INPUTS = ("test_mode", "rst_n")

BUFFER_MASTERS = re.compile(r"^(BUF|HB|INV)")
LAYOUT_NAME = re.compile(r"^([A-Za-z]+(?:_[A-Za-z]+)*)")
CONE_DEPTH = 8


def register_group(name):
    for group, pattern in REGISTER_GROUPS:
        if re.search(pattern, name):
            return group
    return None


def pin_group(master, terminal):
    for group, master_name, pattern in PIN_GROUPS:
        if master == master_name and re.search(pattern, terminal):
            return group
    return None


def clean(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "louvar_pg"]

    # Pins of a net
    def driver(self, net):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def sinks(self, net):
        found = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        found += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        return found

    def point(self, term):
        if isinstance(term, odb.dbBTerm):
            box = term.getBBox()
            return ((box.xMin() + box.xMax()) / 2 / self.dbu, (box.yMin() + box.yMax()) / 2 / self.dbu)
        placed, x, y = term.getAvgXY()
        if not placed:
            box = term.getInst().getBBox()
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        return (x / self.dbu, y / self.dbu)

    def hpwl(self, net):
        points = [self.point(term) for term in list(net.getITerms()) + list(net.getBTerms())]
        if len(points) < 2:
            return 0.0
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def routed(self, net):
        wire = net.getWire()
        return wire.getLength() / self.dbu if wire is not None else 0.0

    def band_bottom(self):
        return max(inst.getBBox().yMax() for inst in self.partitions) / self.dbu


def is_clock_net(net):
    if net.getSigType() == "CLOCK":
        return True
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getSigType() == "CLOCK":
            return True
        if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "clk", "rclk", "wclk"):
            return True
    return False


def is_register(inst):
    return inst.getMaster().getName().startswith(("DFF", "SDF", "ASYNC_DFF"))


def is_buffer(inst):
    return bool(BUFFER_MASTERS.match(inst.getMaster().getName()))


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def classify(layout):
    """Group of every signal net, and the reset trees apart."""
    block = layout.block
    nets = [net for net in block.getNets() if not net.getSigType() in ("POWER", "GROUND")]

    # Reset trees: forward from each root through buffers, inverters and gates whose other
    # inputs come only from the tree or the test controls
    reset_of = {}
    side = set()
    for name in RESET_SIDE_INPUTS:
        bterm = block.findBTerm(name)
        if bterm is not None and bterm.getNet() is not None:
            side.add(bterm.getNet().getName())
    # The test-mode reset joins every domain's reset, so its gate counts as a side input too. Its
    # own root comes last and keeps only the nets that no domain reached.
    test_gate = RESET_ROOTS[-1][1]
    for inst in block.getInsts():
        if re.search(test_gate, clean(inst.getName())):
            side.update(net.getName() for net in output_nets(inst))
    while True:
        grown = set(side)
        for net_name in side:
            for iterm in block.findNet(net_name).getITerms():
                inst = iterm.getInst()
                if iterm.isInputSignal() and is_buffer(inst):
                    grown.update(n.getName() for n in output_nets(inst))
        if grown == side:
            break
        side = grown
    for domain, pattern in RESET_ROOTS:
        roots = [inst for inst in block.getInsts() if re.search(pattern, clean(inst.getName()))]
        queue = []
        for inst in roots:
            for net in output_nets(inst):
                queue.append(net)
        while queue:
            net = queue.pop()
            if net.getName() in reset_of or is_clock_net(net) or (net.getName() in side and pattern != test_gate):
                continue
            reset_of[net.getName()] = domain
            for iterm in layout.sinks(net):
                if isinstance(iterm, odb.dbBTerm):
                    continue
                inst = iterm.getInst()
                if is_register(inst) or inst.getMaster().isBlock():
                    continue
                others = [other.getNet() for other in inst.getITerms()
                          if other.isInputSignal() and other.getNet() is not None and other.getNet() != net]
                if is_buffer(inst) or all(o.getName() in reset_of or o.getName() in side for o in others):
                    queue.extend(output_nets(inst))

    # Group of each net by its driver, then by its loads
    group_of = {}
    for net in nets:
        name = net.getName()
        if is_clock_net(net):
            group_of[name] = "clocks"
            continue
        if name in reset_of:
            group_of[name] = reset_of[name]
            continue
        sinks = layout.sinks(net)
        terminals = [s.getMTerm().getName() for s in sinks if isinstance(s, odb.dbITerm)]
        if terminals and all(t == "SI" for t in terminals):
            group_of[name] = "scan chains"
            continue
        if "SE" in terminals:
            group_of[name] = "scan_en"
            continue
        for sink in sinks:
            if isinstance(sink, odb.dbITerm):
                found = pin_group(sink.getInst().getMaster().getName(), sink.getMTerm().getName())
                if found in ("grant", "egress write data", "egress write address", "partition reset"):
                    group_of[name] = found
                    break
        if name in group_of:
            continue
        driver = layout.driver(net)
        if driver is None:
            group_of[name] = "undriven"
        elif isinstance(driver, odb.dbBTerm):
            group_of[name] = "ports"
        else:
            inst = driver.getInst()
            found = pin_group(inst.getMaster().getName(), driver.getMTerm().getName())
            if found is None and is_register(inst):
                found = register_group(clean(inst.getName()))
                found = f"{found} regs" if found else "other regs"
            group_of[name] = found

    # Buffer trees join the group of the net that they buffer
    def upstream(net, depth=0):
        name = net.getName()
        if group_of.get(name) is not None or depth > 12:
            return group_of.get(name)
        driver = layout.driver(net)
        if isinstance(driver, odb.dbITerm) and is_buffer(driver.getInst()):
            for iterm in driver.getInst().getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    return upstream(iterm.getNet(), depth + 1)
        return None

    for net in nets:
        if group_of.get(net.getName()) is None:
            found = upstream(net)
            if found is not None:
                group_of[net.getName()] = found

    # Remaining logic nets take the group of the registers, pins or ports that they feed
    def cone(net):
        seen = {net.getName()}
        frontier = [net]
        for _ in range(CONE_DEPTH):
            targets = collections.Counter()
            following = []
            for current in frontier:
                for sink in layout.sinks(current):
                    if isinstance(sink, odb.dbBTerm):
                        targets["output ports"] += 1
                        continue
                    inst = sink.getInst()
                    master = inst.getMaster()
                    if is_register(inst):
                        targets[register_group(clean(inst.getName())) or "other"] += 1
                    elif master.isBlock():
                        targets[pin_group(master.getName(), sink.getMTerm().getName()) or master.getName()] += 1
                    else:
                        for out in output_nets(inst):
                            if out.getName() not in seen:
                                seen.add(out.getName())
                                following.append(out)
            if targets:
                return targets.most_common(1)[0][0]
            frontier = following
        return None

    for net in nets:
        if group_of.get(net.getName()) is None:
            found = cone(net)
            group_of[net.getName()] = f"logic to {found}" if found else "other logic"
    return group_of


def measure(layout, group_of):
    rows = collections.defaultdict(lambda: collections.defaultdict(float))
    for net in layout.block.getNets():
        group = group_of.get(net.getName())
        if group is None:
            continue
        row = rows[group]
        sinks = layout.sinks(net)
        row["nets"] += 1
        row["pins"] += len(sinks)
        row["max fanout"] = max(row["max fanout"], len(sinks))
        row["hpwl"] += layout.hpwl(net)
        row["routed"] += layout.routed(net)
        driver = layout.driver(net)
        if driver is not None:
            x, y = layout.point(driver)
            row["driver x"] += x
            row["driver y"] += y
            row["drivers"] += 1
        for sink in sinks:
            x, y = layout.point(sink)
            row["sink x"] += x
            row["sink y"] += y
    return rows


def register_places(layout):
    places = collections.defaultdict(list)
    for inst in layout.block.getInsts():
        if not is_register(inst):
            continue
        group = register_group(clean(inst.getName())) or "other"
        box = inst.getBBox()
        places[group].append(((box.xMin() + box.xMax()) / 2 / layout.dbu, (box.yMin() + box.yMax()) / 2 / layout.dbu))
    return places


def layout_cells(block):
    """Cells placed by the layout stages, by the prefix of their names."""
    counts = collections.Counter()
    for inst in block.getInsts():
        name = clean(inst.getName())
        if "." in name or name.startswith("_") or inst.getMaster().isBlock():
            continue
        match = LAYOUT_NAME.match(name)
        counts[match.group(1) if match else name] += 1
    return counts


def netlist_cells(path):
    """Cells of a synthesized netlist by function and by the module of named instances."""
    by_function = collections.Counter()
    by_module = collections.Counter()
    pattern = re.compile(r"^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    with open(path) as source:
        text = source.read()
    for master, name in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        function = re.sub(r"(x\d+(p\d+)?)?_ASAP7_75t_[RLS]+$", "", master)
        by_function[function] += 1
        name = clean(name)
        if "$" in name:
            kind = re.search(r"\$_([A-Z0-9]+?)_", name)
            module = re.sub(r"\[\d+\]", "", name.split("$")[0])
            module = ".".join(module.split(".")[:-1]) or "top"
            by_module[f"{module} {kind.group(1) if kind else 'register'}"] += 1
        elif "." in name:
            by_module[".".join(re.sub(r"\[\d+\]", "", name).split(".")[:-1])] += 1
        else:
            by_module["unnamed logic"] += 1
    return by_function, by_module


def congestion_entries(path):
    """Overflowing gcell edges of a global route congestion report."""
    entries = []
    pattern = re.compile(r"violation type: (\w+) congestion\s+srcs: (.*?)\s+comment: capacity:(\d+) usage:(\d+) "
                         r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    with open(path) as report:
        text = report.read()
    for match in pattern.finditer(text):
        direction, sources, capacity, usage, overflow, x0, y0, x1, y1 = match.groups()
        entries.append({
            "direction": direction,
            "nets": [item[4:] for item in sources.split() if item.startswith("net:")],
            "overflow": int(overflow),
            "box": (float(x0), float(y0), float(x1), float(y1)),
        })
    if text.count("violation type:") != len(entries):
        raise ValueError(f"{path}: {text.count('violation type:')} entries, {len(entries)} understood")
    return entries


def congestion_tables(entries, group_of, band):
    summary = collections.defaultdict(lambda: collections.defaultdict(int))
    by_height = collections.defaultdict(lambda: collections.defaultdict(int))
    by_group = collections.defaultdict(lambda: collections.defaultdict(int))
    row = summary["all edges"]
    for entry in entries:
        x0, y0, x1, y1 = entry["box"]
        row["edges"] += 1
        row["overflow"] += entry["overflow"]
        summary[entry["direction"].lower()]["edges"] += 1
        summary[entry["direction"].lower()]["overflow"] += entry["overflow"]
        low = int((y0 - band) // 10) * 10
        by_height[f"y {band + low:.0f} to {band + low + 10:.0f} um"]["overflow"] += entry["overflow"]
        by_height[f"y {band + low:.0f} to {band + low + 10:.0f} um"]["edges"] += 1
        groups = collections.Counter(group_of.get(net, "unknown") for net in entry["nets"])
        for group, count in groups.items():
            by_group[group]["net crossings"] += count
        row["net crossings"] += len(entry["nets"])
    return summary, by_height, by_group


def write_png(path, width, height, pixels):
    """RGB picture from a list of rows of (r, g, b) tuples."""
    import struct
    import zlib

    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        picture.write(chunk(b"IEND", b""))


def congestion_map(path, layout, entries, scale=2):
    """Overflow of the global route over the macros and the crossbar registers."""
    die = layout.block.getDieArea()
    width = int(die.xMax() / layout.dbu * scale) + 1
    height = int(die.yMax() / layout.dbu * scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(box, colour, outline=False):
        x0, y0, x1, y1 = (int(value * scale) for value in box)
        for y in range(max(y0, 0), min(y1 + 1, height)):
            for x in range(max(x0, 0), min(x1 + 1, width)):
                if not outline or y in (y0, y1) or x in (x0, x1):
                    pixels[height - 1 - y][x] = colour

    for inst in layout.block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            fill([box.xMin() / layout.dbu, box.yMin() / layout.dbu, box.xMax() / layout.dbu, box.yMax() / layout.dbu],
                 (200, 200, 200))
    colours = {"crossbar input": (0, 160, 0), "crossbar selected": (160, 0, 160), "crossbar output": (0, 0, 200)}
    for inst in layout.block.getInsts():
        group = register_group(clean(inst.getName())) if is_register(inst) else None
        if group in colours:
            x, y = inst.getLocation()
            fill([x / layout.dbu, y / layout.dbu, x / layout.dbu + 0.5, y / layout.dbu + 0.5], colours[group])
    for entry in entries:
        level = min(entry["overflow"], 8) / 8
        fill(entry["box"], (255, int(200 * (1 - level)), 0))
    write_png(path, width, height, pixels)


def side_by_side(title, names, tables, fields, formats, sort_field=None):
    keys = set()
    for table in tables:
        keys.update(table)
    if sort_field is None:
        keys = sorted(keys)
    else:
        keys = sorted(keys, key=lambda k: -max(t.get(k, {}).get(sort_field, 0) for t in tables))
    header = f"{'':28s}" + "".join(f"{names[i] + ' ' + field:>{len(names[i]) + 16}s}"
                                   for field in fields for i in range(len(names)))
    print(f"\n{title}\n{header}")
    for key in keys:
        cells = []
        for field, style in zip(fields, formats):
            for index, table in enumerate(tables):
                value = table.get(key, {}).get(field) if isinstance(table.get(key), dict) else table.get(key)
                width = len(names[index]) + 16
                cells.append(f"{'-':>{width}s}" if value is None else f"{value:>{width}{style}}")
        print(f"{key:28s}" + "".join(cells))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", default=[], help="technology LEF first")
    parser.add_argument("--layout", action="append", default=[], help="NAME=FILE.def")
    parser.add_argument("--netlist", action="append", default=[], help="NAME=synth.v")
    parser.add_argument("--congestion", action="append", default=[],
                        help="NAME=6_congestion.rpt, read against the layout of the same name")
    parser.add_argument("--map", action="append", default=[], help="NAME=FILE.png, overflow over the layout")
    parser.add_argument("--list", metavar="GROUP", help="write the names of one group's nets to NAME.GROUP.nets")
    args = parser.parse_args()
    if not args.layout and not args.netlist:
        parser.error("give at least one --layout or --netlist")

    reports = dict(item.split("=", 1) for item in args.congestion)
    maps = dict(item.split("=", 1) for item in args.map)
    layout_names = {item.split("=", 1)[0] for item in args.layout}
    for name in list(reports) + list(maps):
        if name not in layout_names:
            parser.error(f"{name} names no --layout")
    for name in maps:
        if name not in reports:
            parser.error(f"the map of {name} needs its --congestion report")
    congestion = {}
    names = []
    group_tables = []
    place_tables = []
    cell_tables = []
    for item in args.layout:
        name, path = item.split("=", 1)
        db = odb.dbDatabase.create()
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
        if db.getChip() is None or db.getChip().getBlock() is None:
            print(f"net_groups: {path} could not be read")
            return 1
        layout = Layout(db.getChip().getBlock())
        group_of = classify(layout)
        rows = measure(layout, group_of)
        if args.list:
            with open(f"{name}.{args.list.replace(' ', '_')}.nets", "w") as listing:
                for net_name, group in sorted(group_of.items()):
                    if group == args.list:
                        listing.write(net_name + "\n")
        table = {}
        for group, row in rows.items():
            drivers = max(row["drivers"], 1)
            pins = max(row["pins"], 1)
            table[group] = {
                "nets": int(row["nets"]),
                "fanout": row["pins"] / max(row["nets"], 1),
                "max": int(row["max fanout"]),
                "hpwl mm": row["hpwl"] / 1000,
                "routed mm": row["routed"] / 1000,
                "drv x": row["driver x"] / drivers,
                "drv y": row["driver y"] / drivers,
                "load y": row["sink y"] / pins,
            }
        table["total"] = {
            "nets": sum(r["nets"] for r in table.values()),
            "hpwl mm": sum(r["hpwl mm"] for r in table.values()),
            "routed mm": sum(r["routed mm"] for r in table.values()),
        }
        places = {}
        band = layout.band_bottom()
        for group, points in register_places(layout).items():
            ys = sorted(p[1] for p in points)
            xs = sorted(p[0] for p in points)
            places[group] = {
                "regs": len(points),
                "x": sum(xs) / len(xs),
                "y": sum(ys) / len(ys),
                "y above band": sum(ys) / len(ys) - band,
                "y 10%": ys[len(ys) // 10],
                "y 90%": ys[(9 * len(ys)) // 10],
            }
        if name in reports:
            entries = congestion_entries(reports[name])
            congestion[name] = congestion_tables(entries, group_of, band)
            if name in maps:
                congestion_map(maps[name], layout, entries)
        names.append(name)
        group_tables.append(table)
        place_tables.append(places)
        cell_tables.append(layout_cells(layout.block))
        print(f"net_groups: {name} read from {path}, {len(group_of)} nets, band bottom at y = {band:.1f} um",
              file=sys.stderr)
        db.destroy(db)

    if names:
        side_by_side("Net groups: count, fanout, wire", names, group_tables,
                     ["nets", "fanout", "max", "hpwl mm", "routed mm"], ["d", ".2f", "d", ".2f", ".2f"],
                     sort_field="hpwl mm")
        side_by_side("Net groups: mean driver and load position (um)", names, group_tables,
                     ["drv x", "drv y", "load y"], [".1f", ".1f", ".1f"], sort_field="hpwl mm")
        side_by_side("Registers: count and position (um)", names, place_tables,
                     ["regs", "x", "y", "y above band", "y 10%", "y 90%"], ["d", ".1f", ".1f", ".1f", ".1f", ".1f"])
        side_by_side("Cells named by the layout stages", names, [{k: {"cells": v} for k, v in t.items()}
                                                               for t in cell_tables], ["cells"], ["d"],
                     sort_field="cells")

    if congestion:
        labels = list(congestion)
        for index, title in enumerate(["Global route overflow", "Global route overflow by height",
                                       "Nets through overflowing edges, by group"]):
            side_by_side(title, labels, [congestion[label][index] for label in labels],
                         ["edges", "overflow"] if index < 2 else ["net crossings"],
                         ["d", "d"] if index < 2 else ["d"], sort_field=None if index < 2 else "net crossings")

    netlist_names = []
    function_tables = []
    module_tables = []
    for item in args.netlist:
        name, path = item.split("=", 1)
        by_function, by_module = netlist_cells(path)
        netlist_names.append(name)
        function_tables.append({k: {"cells": v} for k, v in by_function.items()})
        module_tables.append({k: {"cells": v} for k, v in by_module.items()})
    if netlist_names:
        side_by_side("Synthesized cells by function", netlist_names, function_tables, ["cells"], ["d"],
                     sort_field="cells")
        side_by_side("Synthesized cells by module and register kind", netlist_names, module_tables, ["cells"],
                     ["d"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
