# Metal-only ECO, held wires

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def import wire_patches, wire_pieces  # noqa: E402

patched, nets_file, def_file = sys.argv[1:4]
changed = set(open(nets_file).read().split())

db = odb.dbDatabase.create()
odb.read_db(db, patched)
block = db.getChip().getBlock()
tech = db.getTech()

# Read the wiring patches from a DEF of the patched layout
odb.write_def(block, def_file)
patches = wire_patches(def_file)

# Copy each held net's shapes to special wires
# The router neither rips up nor reroutes a special net, and keeps to its shapes as it keeps to
# the supply grid. Wires are written as COREWIRE, because the router extends a special wire of
# shape NONE by half its width at both ends, which hid the real line ends of held wires from its
# corner spacing check (tests/cases/eco_trial/corner_case.sh).
held = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for point, shape in wire_pieces(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            odb.dbSBox_create(swire, via, point.getX(), point.getY(), "NONE")
        else:
            odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                              shape.xMax(), shape.yMax(), "COREWIRE")
        shapes += 1
    for layer, dx1, dy1, dx2, dy2, x, y in patches.get(net.getName(), []):
        odb.dbSBox_create(swire, tech.findLayer(layer), x + dx1, y + dy1, x + dx2, y + dy2, "COREWIRE")
        shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    held += 1
print(f"ECO: {held} nets held, {shapes} shapes")

odb.write_def(block, def_file)
print(f"ECO: wrote {def_file}")
