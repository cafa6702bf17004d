# Metal-only ECO, splice

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def import wire_patches, wire_pieces  # noqa: E402

patched, routed, routed_def, nets_file, out_file, start = sys.argv[1:7]
changed = open(nets_file).read().split()
patches = wire_patches(routed_def, set(changed))

target_db = odb.dbDatabase.create()
odb.read_db(target_db, patched)
target = target_db.getChip().getBlock()
tech = target_db.getTech()
source_db = odb.dbDatabase.create()
odb.read_db(source_db, routed)
source = source_db.getChip().getBlock()

decoder = odb.dbWireDecoder


def wire_layers(wire):
    """Return the names of the metal and cut layers that a wire draws on."""
    layers = set()
    for _, shape in wire_pieces(wire):
        if shape.isVia():
            layers.update(box.getTechLayer().getName() for box in (shape.getTechVia() or shape.getVia()).getBoxes())
        else:
            layers.add(shape.getTechLayer().getName())
    return layers


def wire_shapes(wire):
    """Return the wire's shapes, patches aside, as a sorted list."""
    shapes = []
    for _, shape in wire_pieces(wire):
        name = (shape.getTechVia() or shape.getVia()).getName() if shape.isVia() else shape.getTechLayer().getName()
        shapes.append((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(shapes)


wires = 0
for name in changed:
    net = target.findNet(name)
    routed_net = source.findNet(name)
    if net is None or routed_net is None:
        sys.exit(f"eco_splice.py: net {name} missing")
    if net.getWire() is not None:
        sys.exit(f"eco_splice.py: net {name} still has a wire in the patched database")
    wire = routed_net.getWire()
    if wire is None:
        if net.getITermCount() + net.getBTermCount() > 1:
            sys.exit(f"eco_splice.py: net {name} was not routed")
        continue

    # Decode the routed wire and encode it again with the target's layers, vias and pins
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    reader = odb.dbWireDecoder()
    reader.begin(wire)
    junctions = {}
    expected = wire_shapes(wire)
    net_patches = list(patches.get(name, []))
    while True:
        op = reader.next()
        if op == decoder.END_DECODE:
            break
        if op in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            layer = tech.findLayer(reader.getLayer().getName())
            wire_type = reader.getWireType()
            if reader.peek() == decoder.RULE:
                sys.exit(f"eco_splice.py: net {name} has a non-default rule")
            if op == decoder.PATH:
                encoder.newPath(layer, wire_type)
            elif op == decoder.JUNCTION:
                encoder.newPath(junctions[reader.getJunctionValue()], wire_type)
            elif op == decoder.SHORT:
                encoder.newPathShort(junctions[reader.getJunctionValue()], layer, wire_type)
            else:
                encoder.newPathVirtualWire(junctions[reader.getJunctionValue()], layer, wire_type)
        elif op == decoder.POINT:
            x, y = reader.getPoint()
            junctions[reader.getJunctionId()] = encoder.addPoint(x, y)
        elif op == decoder.POINT_EXT:
            x, y, ext = reader.getPoint_ext()
            junctions[reader.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif op == decoder.TECH_VIA:
            via = tech.findVia(reader.getTechVia().getName())
            junctions[reader.getJunctionId()] = encoder.addTechVia(via)
        elif op == decoder.VIA:
            via = target.findVia(reader.getVia().getName())
            if via is None:
                sys.exit(f"eco_splice.py: net {name} uses via {reader.getVia().getName()}, unknown in the patched database")
            junctions[reader.getJunctionId()] = encoder.addVia(via)
        elif op == decoder.RECT:
            # Take the patch from the routed DEF, since the decoder's rectangle is not readable here
            if not net_patches:
                sys.exit(f"eco_splice.py: net {name} has more patches than its routed DEF")
            _, dx1, dy1, dx2, dy2, _, _ = net_patches.pop(0)
            encoder.addRect(dx1, dy1, dx2, dy2)
        elif op == decoder.ITERM:
            iterm = reader.getITerm()
            inst = target.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif op == decoder.BTERM:
            encoder.addBTerm(target.findBTerm(reader.getBTerm().getName()))
        else:
            sys.exit(f"eco_splice.py: net {name}: unexpected wire code {op}")
    encoder.end()

    # Compare the copy with the routed wire, shape by shape
    if net_patches:
        sys.exit(f"eco_splice.py: net {name} has fewer patches than its routed DEF")
    if wire_shapes(net.getWire()) != expected:
        sys.exit(f"eco_splice.py: net {name} differs from its routed wire after the copy")
    wires += 1
print(f"ECO: {wires} wires spliced")

# Name the masks that the old and the new wires of the changed nets draw on
start_db = odb.dbDatabase.create()
odb.read_db(start_db, start)
start_block = start_db.getChip().getBlock()
masks = set()
new_masks = set()
old_masks = {}
for name in changed:
    for block in (start_block, target):
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            layers = wire_layers(net.getWire())
            masks |= layers
            if block is target:
                new_masks |= layers
            else:
                old_masks[name] = layers
for name, layers in sorted(old_masks.items()):
    if layers - new_masks:
        print(f"ECO: {name} was routed on {' '.join(sorted(layers - new_masks))} as well")
order = [layer.getName() for layer in tech.getLayers() if layer.getType() in ("ROUTING", "CUT")]
# Write the new wires' shapes, for the drawn windows of the drc check
dbu = target.getDbUnitsPerMicron()
with open(os.path.join(os.path.dirname(out_file), "eco_shapes.tsv"), "w") as shapes_file:
    for name in changed:
        net = target.findNet(name)
        if net.getWire() is not None:
            for layer, x1, y1, x2, y2 in wire_shapes(net.getWire()):
                shapes_file.write(f"{name}\t{layer}\t{x1 / dbu}\t{y1 / dbu}\t{x2 / dbu}\t{y2 / dbu}\n")
print("ECO: masks changed: " + " ".join(sorted(masks, key=order.index)))
print("ECO: masks held: " + " ".join(layer for layer in order if layer not in masks))

odb.write_db(target_db, out_file)
print(f"ECO: wrote {out_file}")
