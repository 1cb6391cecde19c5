"""Writes a copy of a top DEF with one PLL keep-out fault planted (run with openroad -python)."""

import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--fault", choices=["cell", "wire", "short"], required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
for lef in args.lef:
    odb.read_lef(db, lef)
odb.read_def(db.getTech(), args.def_file)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()
pll = block.findInst("u_pll")
body = pll.getBBox()

if args.fault == "cell":
    # The first placed standard cell, moved 5 um east of the PLL
    inst = next(inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE" and inst.isPlaced())
    inst.setLocation(body.xMax() + 5 * dbu, body.yMin() + 10 * dbu)
    print(f"moved {inst.getName()} into the halo")
elif args.fault == "wire":
    # A signal wire on M5 straight across the PLL
    net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getWire() is None)
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer("M5"), "ROUTED")
    x = (body.xMin() + body.xMax()) // 2 // 48 * 48 + 12
    encoder.addPoint(x, body.yMin() - 2 * dbu)
    encoder.addPoint(x, body.yMax() + 2 * dbu)
    encoder.end()
    print(f"routed {net.getName()} over the PLL on M5")
else:
    # A VDD shape joined to the VDDA strap
    vdda = block.findNet("VDDA")
    layer, box = next((b.getTechLayer(), b) for w in vdda.getSWires() for b in w.getWires() if not b.isVia())
    swire = odb.dbSWire.create(block.findNet("VDD"), "ROUTED")
    odb.dbSBox.create(swire, layer, box.xMin(), box.yMax(), box.xMax(), box.yMax() + 2 * dbu, "STRIPE")
    print(f"joined VDD to VDDA on {layer.getName()}")

odb.write_def(block, args.out)
