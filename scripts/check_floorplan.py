#!/usr/bin/env python3
"""Holds a placed port group and the flow's settings to the floorplan and scan targets."""
import argparse
import glob
import os
import re
import sys

UTILIZATION_TOLERANCE = 0.03
SCAN_BALANCE = 0.10
SCAN_CHAINS = 8
SRAM_MASTER = "fakeram_256x128"
TOP_LAYER = "M6"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    text = open(path).read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) for value in die.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x), int(y), int(count_x), int(step_x)))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            design["components"][entry.split()[1]] = (entry.split()[2], None, None, None)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ USE POWER" in entry or "+ USE GROUND" in entry
        design["pins"][match.group(1)] = (layer.group(1) if layer else None,
                                          (int(place.group(1)), int(place.group(2))) if place else None, special)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"][match.group(1)] = connections
    return design


def unescape(name):
    return name.replace("\\", "")


def port_bits(name, low, count):
    return [f"{name}[{bit}]" for bit in range(low, low + count)]


class Checker:
    def __init__(self):
        self.passes = 0
        self.failures = 0

    def expect(self, ok, message):
        print(("PASS  " if ok else "FAIL  ") + message)
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()
    check = Checker()

    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    units = design["units"]
    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs.append(os.path.join(args.platform, "lef", SRAM_MASTER + ".lef"))
    sizes = read_sizes(lefs)

    # Settings
    check.expect(abs(float(settings.get("utilization", 0)) - 0.54) < 1e-6, "flow sizes the core for 54% utilization")
    check.expect(settings.get("signal_layers") == "M2-M6", f"signal layers M2-M6 (flow: {settings.get('signal_layers')})")
    check.expect(settings.get("route_top_layer") == TOP_LAYER, f"top routing layer {TOP_LAYER}")
    check.expect(settings.get("sram_west_orient") == "R180" and settings.get("sram_east_orient") == "MX",
                 "SRAM pairs set to R180 and MX")
    check.expect(int(settings.get("scan_chains", 0)) == SCAN_CHAINS, f"{SCAN_CHAINS} scan chains")

    # Utilization
    cores = [(x, y, x + count * step, y) for x, y, count, step in design["rows"]]
    row_height = 0.27 * units
    core_x0 = min(row[0] for row in cores)
    core_y0 = min(row[1] for row in cores)
    core_x1 = max(row[2] for row in cores)
    core_y1 = max(row[1] for row in cores) + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / units ** 2
    used = 0.0
    unplaced = []
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            check.expect(False, f"size of {master} known")
            continue
        if x is None:
            unplaced.append(name)
        width, height = sizes[master]
        used += width * height
    check.expect(not unplaced, f"every instance placed ({len(unplaced)} not)")
    utilization = used / core_area
    check.expect(abs(utilization - 0.54) <= UTILIZATION_TOLERANCE,
                 f"utilization {100 * utilization:.1f}% within {100 * UTILIZATION_TOLERANCE:.0f} points of 54%")

    # SRAM pairs
    srams = sorted((x, name, orient, y) for name, (master, x, y, orient) in design["components"].items()
                   if master == SRAM_MASTER)
    check.expect(len(srams) == 4, f"four SRAMs ({len(srams)} found)")
    orients = [orient for _, _, orient, _ in srams]
    check.expect(orients == ["S", "FS", "S", "FS"], f"SRAM orientations west to east R180 MX R180 MX ({orients})")
    sram_width, sram_height = (value * units for value in sizes[SRAM_MASTER])
    if len(srams) == 4:
        column_a = srams[1][0] - (srams[0][0] + sram_width)
        column_b = srams[3][0] - (srams[2][0] + sram_width)
        check.expect(column_a > 10 * units and column_b > 10 * units,
                     f"logic columns between the pairs ({column_a / units:.1f} and {column_b / units:.1f} um)")
        middle = (core_y0 + core_y1) / 2
        centred = all(abs(y + sram_height / 2 - middle) < 2 * row_height for _, _, _, y in srams)
        check.expect(centred, "SRAMs centred north to south")

    # Keep-out around the SRAMs
    halo = float(settings.get("sram_halo", 0)) * units
    intruders = []
    for name, (master, x, y, orient) in design["components"].items():
        if master == SRAM_MASTER or x is None or master not in sizes:
            continue
        width, height = (value * units for value in sizes[master])
        for sx, _, _, sy in srams:
            if x < sx + sram_width + halo and x + width > sx - halo and y < sy + sram_height + halo and y + height > sy - halo:
                intruders.append(name)
    check.expect(halo > 0 and not intruders, f"no cell in the {halo / units:.1f} um SRAM halo ({len(intruders)} found)")

    # Pins
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width = die_x1 - die_x0
    pins = {unescape(name): value for name, value in design["pins"].items() if not value[2]}
    bad_layer = [name for name, (layer, _, _) in pins.items() if layer not in LAYERS[:LAYERS.index(TOP_LAYER) + 1]]
    check.expect(not bad_layer, f"signal pins on {TOP_LAYER} or below ({len(bad_layer)} above)")
    south, north = [], []
    for port in range(4):
        south.append(port_bits("in_valid", port, 1) + port_bits("in_sop", port, 1) + port_bits("in_eop", port, 1)
                     + port_bits("in_data", 32 * port, 32) + port_bits("in_ready", port, 1) + port_bits("in_credit", port, 1))
        north.append(port_bits("req_vector", 16 * port, 16) + port_bits("gnt_valid", port, 1)
                     + port_bits("gnt_port", 4 * port, 4) + port_bits("dep_valid", port, 1)
                     + port_bits("dep_data", 32 * port, 32) + port_bits("evt_drop", port, 1))
    missing = [name for group in south + north for name in group if name not in pins or pins[name][1] is None]
    check.expect(not missing, f"every port pin placed ({len(missing)} not)")
    if not missing:
        on_south = all(pins[name][1][1] <= die_y0 + units for group in south for name in group)
        on_north = all(pins[name][1][1] >= die_y1 - units for group in north for name in group)
        check.expect(on_south, "ingress pins on the south edge")
        check.expect(on_north, "request, grant, departure and drop pins on the north edge")
        for edge, groups in (("south", south), ("north", north)):
            spans = [(min(pins[name][1][0] for name in group), max(pins[name][1][0] for name in group)) for group in groups]
            ordered = all(spans[port][1] < spans[port + 1][0] for port in range(3))
            check.expect(ordered, f"{edge} pins grouped by port, west to east")
        shared = ["clk", "rst", "scan_en"] + port_bits("scan_in", 0, 8) + port_bits("scan_out", 0, 8) \
            + port_bits("cfg_voq_limit", 0, 7)
        on_north = all(name in pins and pins[name][1] and pins[name][1][1] >= die_y1 - units for name in shared)
        check.expect(on_north, "clock, reset, scan and configuration pins on the north edge")
        clk_x = pins["clk"][1][0]
        check.expect(abs(clk_x - (die_x0 + die_x1) / 2) < width / 8, "clock pin near the middle of the north edge")

    # Scan chains
    chains = {}
    for line in open(args.chains):
        words = line.split()
        if len(words) == 3:
            chains.setdefault(int(words[0]), []).append(words[2])
    lengths = [len(chains.get(chain, [])) for chain in range(SCAN_CHAINS)]
    check.expect(len(chains) == SCAN_CHAINS and min(lengths) > 0, f"{SCAN_CHAINS} chains recorded ({lengths})")
    if min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check.expect(spread <= SCAN_BALANCE, f"chains balanced within {100 * SCAN_BALANCE:.0f}% ({100 * spread:.1f}%)")
    scan_flops = {name for name, (master, *_) in design["components"].items() if master.startswith("SDFH")}
    chained = [unescape(name) for chain in chains.values() for name in chain]
    check.expect(len(chained) == len(set(chained)) and set(chained) == {unescape(name) for name in scan_flops},
                 f"every scan flop on exactly one chain ({len(scan_flops)} flops, {len(chained)} chained)")

    # Chain wiring in the layout, traced back through buffers
    masters = {unescape(name): master for name, (master, *_) in design["components"].items()}
    driver_of = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            inst, pin = unescape(inst), unescape(pin)
            net_of[(inst, pin)] = net
            if pin in ("QN", "Y") or (inst == "PIN" and pin.startswith("scan_in")):
                driver_of[net] = (inst, pin)

    # Repair may put buffers or pairs of inverters into a chain, which keep its polarity.
    def source(inst, pin):
        net = net_of.get((inst, pin))
        inverted = False
        for _ in range(50):
            driver = driver_of.get(net)
            master = masters.get(driver[0], "") if driver else ""
            if driver is None or driver[1] != "Y" or not master.startswith(("BUF", "INV")):
                return driver if not inverted else None
            inverted ^= master.startswith("INV")
            net = net_of.get((driver[0], "A"))
        return None

    broken = 0
    for chain, flops in chains.items():
        expected = ("PIN", f"scan_in[{chain}]")
        for flop in flops:
            if source(unescape(flop), "SI") != expected:
                broken += 1
                break
            expected = (unescape(flop), "QN")
        out_net = net_of.get(("PIN", f"scan_out[{chain}]"))
        if driver_of.get(out_net) is None or source("PIN", f"scan_out[{chain}]") != expected:
            broken += 1
    check.expect(broken == 0, f"chains wired from scan_in through each flop to scan_out ({broken} broken)")

    print(f"{check.passes} passed, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
