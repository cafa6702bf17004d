# ECO corner spacing case

import argparse
import os
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(REPO, "scripts"))

CORNER_LAYERS = ("M2", "M3")
CORNER_SPACING = 20


def net_shapes(net, patches):
    """Yield (layer, x1, y1, x2, y2) for the wire, patches and special wires of a net."""
    from eco_def import wire_pieces

    wire = net.getWire()
    if wire is not None:
        for point, shape in wire_pieces(wire):
            if shape.isVia():
                x, y = point.getX(), point.getY()
                for box in (shape.getTechVia() or shape.getVia()).getBoxes():
                    yield (box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(),
                           x + box.xMax(), y + box.yMax())
            else:
                yield shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
    for layer, dx1, dy1, dx2, dy2, x, y in patches.get(net.getName(), []):
        yield layer, x + dx1, y + dy1, x + dx2, y + dy2
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                x, y = box.getViaXY()
                for cut in (box.getTechVia() or box.getBlockVia()).getBoxes():
                    yield (cut.getTechLayer().getName(), x + cut.xMin(), y + cut.yMin(),
                           x + cut.xMax(), y + cut.yMax())
            else:
                yield box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()


def clip(box, window):
    x1, y1 = max(box[0], window[0]), max(box[1], window[1])
    x2, y2 = min(box[2], window[2]), min(box[3], window[3])
    return (x1, y1, x2, y2) if x1 < x2 and y1 < y2 else None


def hold_via(swire, via, x, y, window, shape_type):
    """Place a via in a special wire, or its layer rectangles clipped where it crosses the window edge."""
    import odb

    boxes = [(box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
             for box in via.getBoxes()]
    if all(clip(box[1:], window) == tuple(box[1:]) for box in boxes):
        odb.dbSBox_create(swire, via, x, y, shape_type)
        return
    for layer, *box in boxes:
        cut = clip(box, window)
        if cut:
            odb.dbSBox_create(swire, layer, *cut, shape_type)


def read_block(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def read_patches(block, def_file):
    """Return the wire patches of a block, read back from a DEF of it as the ECO scripts do."""
    import odb
    from eco_def import wire_patches

    odb.write_def(block, def_file)
    patches = wire_patches(def_file)
    os.remove(def_file)
    return patches


def crop(args):
    import odb
    from eco_def import wire_pieces

    db, block = read_block(args.odb)
    tech = db.getTech()
    window = tuple(int(round(float(value) * block.getDbUnitsPerMicron())) for value in args.window)
    route, keep, plain = set(args.route), set(args.keep), set(args.plain)
    print(f"corner_case: crop {args.out}, window {window} dbu, held wires as {args.shape}")

    # Remove the instances outside the window
    # Spare cells and their tie nets are dont-touch in the release, so the flag is cleared first.
    # The release's guides go too, because the scratch DEF of the ECO has none.
    for net in block.getNets():
        net.setDoNotTouch(False)
        net.clearGuides()
        net.clearTracks()
    kept = 0
    for inst in list(block.getInsts()):
        box = inst.getBBox()
        if box.xMax() <= window[0] or box.xMin() >= window[2] or box.yMax() <= window[1] or box.yMin() >= window[3]:
            inst.setDoNotTouch(False)
            odb.dbInst_destroy(inst)
        else:
            kept += 1
    for bterm in list(block.getBTerms()):
        odb.dbBTerm_destroy(bterm)
    for row in list(block.getRows()):
        odb.dbRow_destroy(row)

    # Remove the nets that neither reach the window nor keep a pin
    for net in list(block.getNets()):
        if net.isSpecial() or net.getITermCount():
            continue
        if not any(clip(shape[1:], window) for shape in net_shapes(net, {})):
            odb.dbNet_destroy(net)
    print(f"corner_case: {kept} instances, {len(block.getNets())} nets in the window")
    patches = read_patches(block, args.out + ".raw.def")

    # Check that the nets to route, keep or leave plain lie wholly in the window
    for name in route | keep | plain:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"corner_case: net {name} is not in the window")
        for shape in net_shapes(net, patches):
            if clip(shape[1:], window) != tuple(shape[1:]):
                sys.exit(f"corner_case: net {name} leaves the window at {shape}")

    # Clip the supply nets, keeping their shape types
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in list(net.getSWires()):
            boxes = []
            for box in swire.getWires():
                if box.isVia():
                    boxes.append((box.getWireShapeType(), box.getTechVia() or box.getBlockVia(), *box.getViaXY()))
                else:
                    boxes.append((box.getWireShapeType(), box.getTechLayer(), box.xMin(), box.yMin(),
                                  box.xMax(), box.yMax()))
            odb.dbSWire_destroy(swire)
            rebuild = odb.dbSWire_create(net, "ROUTED")
            for shape_type, item, *place in boxes:
                if len(place) == 2:
                    hold_via(rebuild, item, *place, window, shape_type)
                elif clip(place, window):
                    odb.dbSBox_create(rebuild, item, *clip(place, window), shape_type)

    # Hold every other signal net as special wires, as scripts/eco_hold.py does
    held = 0
    for net in list(block.getNets()):
        name = net.getName()
        wire = net.getWire()
        if net.isSpecial() or name in keep or name in plain or wire is None:
            continue
        if name in route:
            odb.dbWire_destroy(wire)
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        for point, shape in wire_pieces(wire):
            if shape.isVia():
                hold_via(swire, shape.getTechVia() or shape.getVia(), point.getX(), point.getY(), window, args.shape)
            else:
                cut = clip((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), window)
                if cut:
                    odb.dbSBox_create(swire, shape.getTechLayer(), *cut, args.shape)
        for layer, dx1, dy1, dx2, dy2, x, y in patches.get(name, []):
            cut = clip((x + dx1, y + dy1, x + dx2, y + dy2), window)
            if cut:
                odb.dbSBox_create(swire, tech.findLayer(layer), *cut, args.shape)
        odb.dbWire_destroy(wire)
        net.setSpecial()
        for iterm in net.getITerms():
            iterm.setSpecial()
        held += 1
    print(f"corner_case: {held} nets held, {len(route)} to route, {len(keep)} kept routed, {len(plain)} plain")

    # Set the die to the window and the instances that reach into it
    left, bottom, right, top = window
    for inst in block.getInsts():
        box = inst.getBBox()
        left, bottom = min(left, box.xMin()), min(bottom, box.yMin())
        right, top = max(right, box.xMax()), max(top, box.yMax())
    block.setDieArea(odb.Rect(left, bottom, right, top))
    block.setCoreArea(odb.Rect(left, bottom, right, top))
    odb.write_def(block, args.out + ".def")
    print(f"corner_case: wrote {args.out}.def")


def dump(args):
    _, block = read_block(args.odb)
    patches = read_patches(block, args.out + ".raw.def")
    window = None
    if args.window:
        window = tuple(int(round(float(value) * block.getDbUnitsPerMicron())) for value in args.window)
    count = 0
    with open(args.out, "w") as stream:
        for net in block.getNets():
            kind = "special" if net.isSpecial() else "routed"
            for layer, *box in net_shapes(net, patches):
                if layer in CORNER_LAYERS and (window is None or clip(box, window)):
                    stream.write(f"{net.getName()}\t{kind}\t{layer}\t" + "\t".join(map(str, box)) + "\n")
                    count += 1
    print(f"corner_case: wrote {count} shapes to {args.out}")


def corners(polygon):
    """Yield (x, y, sx, sy) for each convex corner of a polygon hull, (sx, sy) pointing outward."""
    points = [(point.x, point.y) for point in polygon.each_point_hull()]
    count = len(points)
    for index in range(count):
        x0, y0 = points[index - 1]
        x1, y1 = points[index]
        x2, y2 = points[(index + 1) % count]
        ax, ay, bx, by = x1 - x0, y1 - y0, x2 - x1, y2 - y1
        # klayout hulls run clockwise, so a right turn is a convex corner
        if ax * by - ay * bx < 0:
            yield x1, y1, (ax > bx) - (ax < bx), (ay > by) - (ay < by)


def check(args):
    import klayout.db as kdb

    # Merge the shapes of each net per layer
    regions = {}
    for line in open(args.shapes):
        fields = line.split()
        if len(fields) != 7:
            sys.exit(f"corner_case: unparsed line {line!r}")
        net, _, layer, *box = fields
        regions.setdefault((layer, net), kdb.Region()).insert(kdb.Box(*map(int, box)))
    if not regions:
        sys.exit(f"corner_case: no shapes in {args.shapes}")
    changed = set(args.changed)

    # Collect the convex corners on a grid of the spacing
    grid = {}
    total = 0
    for (layer, net), region in regions.items():
        for polygon in region.merged().each():
            for x, y, sx, sy in corners(polygon):
                grid.setdefault((layer, x // CORNER_SPACING, y // CORNER_SPACING), []).append((x, y, sx, sy, net))
                total += 1
    print(f"corner_case: {args.shapes}: {len(regions)} net layers, {total} convex corners")

    # Pair facing corners of two nets closer than the spacing
    # Ends that meet on one line (dx or dy 0) count too, as sign-off flags them.
    pairs = set()
    for (layer, column, row), items in grid.items():
        for x, y, sx, sy, net in items:
            for near_column in (column - 1, column, column + 1):
                for near_row in (row - 1, row, row + 1):
                    for ox, oy, osx, osy, other in grid.get((layer, near_column, near_row), ()):
                        dx, dy = ox - x, oy - y
                        if other == net or (osx, osy) != (-sx, -sy) or dx * sx < 0 or dy * sy < 0:
                            continue
                        if dx * dx + dy * dy < CORNER_SPACING * CORNER_SPACING:
                            pairs.add((layer, min(net, other), max(net, other), min(x, ox), min(y, oy),
                                       abs(dx), abs(dy)))

    # Report the pairs, failing those with a changed net
    failing = 0
    for layer, first, second, x, y, dx, dy in sorted(pairs):
        involved = not changed or bool({first, second} & changed)
        failing += involved
        print(f"  {'FAIL' if involved else 'held'} {layer} {first} {second} at {x / 1000:.3f} {y / 1000:.3f} um, "
              f"dx {dx} dy {dy} nm, {(dx * dx + dy * dy) ** 0.5:.1f} nm")
    print(f"corner_case: {len(pairs)} corner pairs under {CORNER_SPACING} nm, {failing} with a changed net")
    return 1 if failing else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("crop")
    command.add_argument("odb")
    command.add_argument("out")
    command.add_argument("--window", nargs=4, required=True)
    command.add_argument("--route", nargs="*", default=[])
    command.add_argument("--keep", nargs="*", default=[])
    command.add_argument("--plain", nargs="*", default=[])
    command.add_argument("--shape", default="NONE")
    command = commands.add_parser("dump")
    command.add_argument("odb")
    command.add_argument("out")
    command.add_argument("--window", nargs=4)
    command = commands.add_parser("check")
    command.add_argument("shapes")
    command.add_argument("--changed", nargs="*", default=[])
    args = parser.parse_args()
    return {"crop": crop, "dump": dump, "check": check}[args.command](args) or 0


sys.exit(main())
