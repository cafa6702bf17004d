# ECO wire shapes and patches


def wire_pieces(wire):
    """Yield (point, shape) for each segment and via of a wire, patches aside."""
    import odb

    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            yield piece.point, piece.shape


def wire_patches(def_file, names=None):
    """Return {net: [(layer, dx1, dy1, dx2, dy2, x, y)]} in wiring order, (x, y) the point before."""
    patches = {}
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("NETS "):
                break
        tokens = []
        for line in stream:
            if line.startswith("END NETS"):
                break
            tokens.extend(line.split())
    net = None
    layer = None
    x = y = 0
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "-" and net is None:
            net = tokens[index + 1]
            layer = None
            index += 2
            continue
        if token == ";":
            net = None
        elif token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            layer = tokens[index + 1]
            index += 2
            continue
        elif token == "TAPERRULE" or token == "MASK":
            index += 2
            continue
        elif token == "(" and net is not None and layer is not None:
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if values[0] != "*":
                x = int(values[0])
            if values[1] != "*":
                y = int(values[1])
            index = end + 1
            continue
        elif token == "RECT" and net is not None:
            at = index + 1
            if tokens[at] == "MASK":
                at += 2
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[at + 1:at + 5])
            if names is None or net in names:
                patches.setdefault(net, []).append((layer, dx1, dy1, dx2, dy2, x, y))
            index = at + 6
            continue
        elif token == "+" and index + 1 < count and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            layer = None
        index += 1
    return patches
