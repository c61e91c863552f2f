"""The partition's own shapes near its outline, for its abstract at the top
(make abstracts-top; run by openroad -python).

The top's copy of an abstract opens the layers around the pins along each pin
edge (trim_abstract.py). The partition's router has its own wires there: the
pins' first jogs on M4 to M6 with their vias, a few other nets' wires and the
ends of its supply straps. With the strip shown empty, the top's router ran
wires across them (M6 spacing along tile 1's south edge, V4 and V5 spacing and
shorts between top nets through the reporter's wires at its west pins, in the
top's fourth routing run). This script lists every such shape within DEPTH um
of the outline as: layer, net, pin (the port's name, or '-'), x1 y1 x2 y2 in um.
"""
import sys

import odb
from openroad import Design, Tech

LAYERS = ("M4", "M5", "M6", "M7", "V3", "V4", "V5", "V6")

if len(sys.argv) != 4:
    sys.exit("usage: strip_shapes.py DATABASE DEPTH OUTPUT")
database, depth, output = sys.argv[1], float(sys.argv[2]), sys.argv[3]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
reach = int(depth * dbu)
inner = (die.xMin() + reach, die.yMin() + reach, die.xMax() - reach, die.yMax() - reach)

pins = {}
for bterm in block.getBTerms():
    if bterm.getNet() is not None:
        pins[bterm.getNet().getName()] = bterm.getName()

rows = []


def keep(layer, x1, y1, x2, y2, net):
    if layer not in LAYERS:
        return
    # a shape wholly inside the ring deeper than DEPTH is not listed
    if x1 >= inner[0] and y1 >= inner[1] and x2 <= inner[2] and y2 <= inner[3]:
        return
    pin = pins.get(net.getName(), "-") if net.getSigType() not in ("POWER", "GROUND") else "-"
    rows.append(f"{layer} {net.getName()} {pin} {x1 / dbu:.4f} {y1 / dbu:.4f} {x2 / dbu:.4f} {y2 / dbu:.4f}")


signal_shapes = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                signal_shapes += 1
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = item.point.getX(), item.point.getY()
                    for box in via.getBoxes():
                        keep(box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y,
                             box.xMax() + x, box.yMax() + y, net)
                else:
                    keep(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                         shape.xMax(), shape.yMax(), net)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    keep(part.getTechLayer().getName(), part.xMin() + x, part.yMin() + y,
                         part.xMax() + x, part.yMax() + y, net)
            else:
                keep(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), net)

# a routed partition has signal wires; none read means the database is not routed
if signal_shapes == 0:
    sys.exit(f"strip_shapes: no signal wire in {database}")
with open(output, "w") as out:
    out.write("\n".join(rows) + "\n")
print(f"strip_shapes: {output}, {len(rows)} shapes within {depth} um of the outline")
