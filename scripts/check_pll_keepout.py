"""PLL keep-out and VDDA isolation on a placed or routed top (run with openroad -python)."""

import argparse
import sys

import odb

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ANALOG_NETS = {"VDDA": "POWER", "VSSA": "GROUND"}
CORE_NETS = ("VDD", "VSS")


def overlaps(a, b):
    """True when two (x1, y1, x2, y2) boxes share area, not just an edge."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def within(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def gap(a, b):
    """Distance between two boxes, 0 where they overlap."""
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def via_shapes(via, origin):
    """Layer and box of every shape of a technology or block via placed at origin."""
    x, y = origin
    for box in via.getBoxes():
        yield box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def special_shapes(net):
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                yield from via_shapes(via, box.getViaXY())
            else:
                yield box.getTechLayer().getName(), box_of(box)


def routed_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                yield from via_shapes(via, (step.point.getX(), step.point.getY()))
            else:
                yield shape.getTechLayer().getName(), box_of(shape)


def net_shapes(net):
    yield from special_shapes(net)
    yield from routed_shapes(net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--pll", default="u_pll")
    parser.add_argument("--halo", type=float, default=10.0)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), args.def_file)
    block = db.getChip().getBlock()
    dbu = db.getTech().getDbUnitsPerMicron()
    faults = []

    pll = block.findInst(args.pll)
    if pll is None:
        print(f"FAIL no instance {args.pll}")
        return 1
    body = box_of(pll.getBBox())
    halo = round(args.halo * dbu)
    keepout = (body[0] - halo, body[1] - halo, body[2] + halo, body[3] + halo)
    pll_nets = {iterm.getNet().getName() for iterm in pll.getITerms() if iterm.getNet() is not None}
    # A PLL net may touch the PLL's outline only where it lands on its own pin.
    landing = {}
    margin = round(0.1 * dbu)
    for iterm in pll.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"):
            box = box_of(iterm.getBBox())
            landing.setdefault(iterm.getNet().getName(), []).append(
                (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin))

    # No cell in the halo
    nearest = None
    for inst in block.getInsts():
        if inst == pll or not inst.isPlaced():
            continue
        box = box_of(inst.getBBox())
        distance = gap(body, box)
        if nearest is None or distance < nearest[0]:
            nearest = (distance, inst.getName())
        if overlaps(box, keepout):
            faults.append(f"instance {inst.getName()} lies {distance / dbu:.2f} um from the PLL, inside the halo")

    # Wires over the PLL and in its halo
    signal_over = 0
    foreign_in_halo = 0
    for net in block.getNets():
        name = net.getName()
        supply = net.getSigType() in ("POWER", "GROUND")
        for layer, box in net_shapes(net):
            if not overlaps(box, keepout):
                continue
            if name in ANALOG_NETS:
                continue
            if not supply and layer in SIGNAL_LAYERS and overlaps(box, body):
                inside = (max(box[0], body[0]), max(box[1], body[1]), min(box[2], body[2]), min(box[3], body[3]))
                if any(within(inside, pin) for pin in landing.get(name, [])):
                    continue
                signal_over += 1
                faults.append(f"signal {name} runs over the PLL on {layer}")
            elif name not in pll_nets:
                foreign_in_halo += 1
                faults.append(f"{name} has a shape on {layer} in the PLL keep-out")

    # VDDA and VSSA reach only the PLL and their own pins
    core_shapes = {}
    for core_name in CORE_NETS:
        core = block.findNet(core_name)
        if core is not None:
            for layer, box in special_shapes(core):
                core_shapes.setdefault(layer, []).append(box)
    for name, kind in ANALOG_NETS.items():
        net = block.findNet(name)
        if net is None:
            faults.append(f"no net {name}")
            continue
        if net.getSigType() != kind:
            faults.append(f"{name} is of type {net.getSigType()}, not {kind}")
        iterms = [(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()]
        if iterms != [(args.pll, name)]:
            faults.append(f"{name} joins {iterms}, not only {args.pll}/{name}")
        bterms = [bterm.getName() for bterm in net.getBTerms()]
        if bterms != [name]:
            faults.append(f"{name} has ports {bterms}, not only its own")
        pll_iterm = pll.findITerm(name)
        if pll_iterm is None or pll_iterm.getNet() is None or pll_iterm.getNet().getName() != name:
            faults.append(f"{args.pll}/{name} is not on net {name}")
        shapes = list(special_shapes(net))
        if not shapes:
            faults.append(f"{name} has no wires")
        for layer, box in shapes:
            for other in core_shapes.get(layer, []):
                if touches(box, other):
                    faults.append(f"{name} touches the core grid on {layer} at {other}")

    # Measurements
    if nearest is not None:
        print(f"nearest instance to the PLL: {nearest[1]}, {nearest[0] / dbu:.2f} um (halo {args.halo:.1f} um)")
    print(f"signal shapes over the PLL on M1 to M7: {signal_over}")
    print(f"shapes of other nets in the keep-out: {foreign_in_halo}")
    print(f"PLL nets: {sorted(pll_nets)}")
    for fault in faults[:50]:
        print(f"FAIL {fault}")
    if len(faults) > 50:
        print(f"FAIL and {len(faults) - 50} more")
    print("PLL KEEPOUT FAIL" if faults else "PLL KEEPOUT PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
