# Floorplan and placement check

import argparse
import math
import os
import re
import struct
import sys
import zlib

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module
    os.execvp("openroad", ["openroad", "-no_splash", "-python", "-exit", *sys.argv])

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

EDGES = [
    (r"clk_pix|rst_pix_n|pix_in_.*", "north"),
    (r"clk_ring|rst_ring_n|ring_.*", "north"),
    (r"scan_en|scan_mode|scan_in\[.*", "north"),
    (r"pix_out_.*|scan_out\[.*", "south"),
    (r"clk_fab|rst_fab_n|fab_in_.*|fab_crd_out\[.*", "west"),
    (r"fab_out_.*|fab_crd_in\[.*", "east"),
]
DOMAINS = ("clk_pix", "clk_fab", "clk_ring")


class Check:
    def __init__(self):
        self.failures = 0
        self.lines = []

    def item(self, name, passed, detail):
        verdict = "PASS" if passed else "FAIL"
        line = f"{verdict}  {name}: {detail}"
        print(line, flush=True)
        self.lines.append(line)
        if not passed:
            self.failures += 1


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: FAIL, {path} not found")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"check_floorplan: FAIL, cannot read {path}")
    return db, db.getChip().getBlock()


def flow_settings():
    settings = {}
    for name in ("flow/config.mk", "Makefile"):
        with open(os.path.join(ROOT, name)) as file:
            for line in file:
                match = re.match(r"(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def pin_box(bterm):
    pins = bterm.getBPins()
    if not pins:
        return None
    return pins[0].getBoxes()[0]


def net_source(net):
    # Follow a net back through buffers, inverters and clock gates to a port or a register
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if re.match(r"(BUF|INV|CKINV|HB\d)", master):
            net = inst.findITerm("A").getNet()
        elif master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith("SDF"):
            return ("register", inst)
        else:
            return ("logic", inst)
    return None


def check_outline(check, block, floorplan):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    width, height = core.dx() / dbu, core.dy() / dbu
    ratio = width / height
    check.item("outline", abs(ratio - 1.5) < 0.015 and width > height,
               f"core {width:.3f} x {height:.3f} um, {ratio:.3f}:1, long side west to east")

    area = 0
    for inst in floorplan.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or master.getName().startswith("TAPCELL"):
            continue
        area += master.getWidth() * master.getHeight()
    floor_core = floorplan.getCoreArea()
    utilization = 100.0 * area / (floor_core.dx() * floor_core.dy())
    check.item("utilization", abs(utilization - 52.0) <= 2.0,
               f"{utilization:.1f}% of the core at the floorplan, cells and macros")


def check_macros(check, block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    lines = []
    for inst in macros:
        match = re.search(r"line(\d+)_(even|odd)", inst.getName())
        if match:
            lines.append((int(match.group(1)), match.group(2), inst))
    lines.sort(key=lambda entry: (entry[0], entry[1]))
    check.item("line buffer count", len(lines) == 12, f"{len(lines)} macros")
    if len(lines) != 12:
        return

    row_height = block.getRows()[0].getSite().getHeight()
    orient = all(inst.getOrient() == ("R180" if half == "even" else "MX") for _, half, inst in lines)
    check.item("line buffer orientation", orient, "even macros R180 (pins east), odd MX (pins west)")
    flush = all(inst.getBBox().yMin() - core.yMin() < row_height for _, _, inst in lines)
    check.item("line buffer row", flush, "every macro within one row of the south core edge")
    order = all(a[2].getBBox().xMax() <= b[2].getBBox().xMin() for a, b in zip(lines, lines[1:]))
    check.item("line buffer order", order, "line 0 to line 5 west to east, even before odd")
    channels = [(lines[i + 1][2].getBBox().xMin() - lines[i][2].getBBox().xMax()) / dbu for i in range(0, 12, 2)]
    backs = [(lines[i + 1][2].getBBox().xMin() - lines[i][2].getBBox().xMax()) / dbu for i in range(1, 11, 2)]
    check.item("line buffer channels", min(channels) >= 14.0 and max(abs(b) for b in backs) < 0.01,
               f"channels {min(channels):.3f} to {max(channels):.3f} um, pairs back to back")
    columns = ((lines[0][2].getBBox().xMin() - core.xMin()) / dbu, (core.xMax() - lines[-1][2].getBBox().xMax()) / dbu)
    check.item("feedthrough columns", min(columns) >= 15.0, f"west {columns[0]:.3f} um, east {columns[1]:.3f} um")

    row_top = max(inst.getBBox().yMax() for _, _, inst in lines)
    lenses = [inst for inst in macros if "u_lens" in inst.getName()]
    lens_ok = len(lenses) == 2 and all(
        inst.getBBox().yMin() >= row_top and core.yMax() - inst.getBBox().yMax() < row_height for inst in lenses)
    check.item("lens tables", lens_ok, f"{len(lenses)} macros in the logic band, flush with the north edge")

    inside = all(core.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= core.xMax()
                 and core.yMin() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= core.yMax() for inst in macros)
    overlaps = 0
    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            if a.getBBox().xMax() > b.getBBox().xMin() and b.getBBox().xMax() > a.getBBox().xMin() and \
                    a.getBBox().yMax() > b.getBBox().yMin() and b.getBBox().yMax() > a.getBBox().yMin():
                overlaps += 1
    fixed = all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for inst in macros)
    check.item("macros legal", inside and overlaps == 0 and fixed,
               f"{len(macros)} macros inside the core, {overlaps} overlaps, all fixed" if fixed else "a macro is not fixed")


def covered(shapes, x0, y0, x1, y1):
    # Cut the area at every shape edge and look for a cell that no shape covers
    xs = sorted({x0, x1, *[min(max(s[0], x0), x1) for s in shapes], *[min(max(s[2], x0), x1) for s in shapes]})
    ys = sorted({y0, y1, *[min(max(s[1], y0), y1) for s in shapes], *[min(max(s[3], y0), y1) for s in shapes]})
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            x, y = (xa + xb) / 2, (ya + yb) / 2
            if not any(s[0] < x < s[2] and s[1] < y < s[3] for s in shapes):
                return False
    return True


def check_sensor(check, block):
    dbu = block.getDbUnitsPerMicron()
    sensors = [inst for inst in block.getInsts() if inst.getMaster().getName() == "cac_tsense"]
    check.item("sensor", len(sensors) == 1, f"{len(sensors)} cac_tsense instances")
    if len(sensors) != 1:
        return
    sensor = sensors[0]
    box = sensor.getBBox()
    sx, sy = centre(box)

    cells = [inst for inst in block.getInsts() if inst.getName().startswith("u_smooth/") and inst.isPlaced()]
    if cells:
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
        cx = sum(centre(i.getBBox())[0] * i.getMaster().getWidth() * i.getMaster().getHeight() for i in cells) / area
        cy = sum(centre(i.getBBox())[1] * i.getMaster().getWidth() * i.getMaster().getHeight() for i in cells) / area
        distance = math.hypot(cx - sx, cy - sy) / dbu
        check.item("sensor near smoother", distance <= 25.0,
                   f"{distance:.1f} um from the centroid of {len(cells)} smoother cells")
    else:
        check.item("sensor near smoother", False, "no placed cells under u_smooth/")

    # Judge cells only once they are legalized, since global placement lets them stray
    margin = 5 * dbu
    keepout = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)

    def intrudes(b):
        return b.xMax() > keepout[0] and b.xMin() < keepout[2] and b.yMax() > keepout[1] and b.yMin() < keepout[3]

    rows = [row.getName() for row in block.getRows() if intrudes(row.getBBox())]
    row_ys = {row.getBBox().yMin() for row in block.getRows()}
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    legal = all(inst.getLocation()[1] in row_ys for inst in cells)
    near = [inst.getName() for inst in cells if intrudes(inst.getBBox())] if legal else []
    check.item("sensor keepout", not rows and not near,
               f"{len(rows)} rows and {len(near)} cells within 5 um" + (f", e.g. {(rows + near)[0]}" if rows or near else "")
               + ("" if legal else " (cells not legalized yet, rows judged)"))

    # Obstructions and pins close a layer where no wire of minimum width fits between them
    master = sensor.getMaster()
    tech = block.getDataBase().getTech()
    origin_x, origin_y = sensor.getLocation()
    open_layers = []
    for name in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        layer = tech.findLayer(name)
        shapes = [(o.xMin() + origin_x, o.yMin() + origin_y, o.xMax() + origin_x, o.yMax() + origin_y)
                  for o in master.getObstructions() if o.getTechLayer().getName() == name]
        shapes += [(g.xMin() + origin_x, g.yMin() + origin_y, g.xMax() + origin_x, g.yMax() + origin_y)
                   for term in master.getMTerms() for pin in term.getMPins() for g in pin.getGeometry()
                   if g.getTechLayer() is not None and g.getTechLayer().getName() == name]
        shapes += [(o.getBBox().xMin(), o.getBBox().yMin(), o.getBBox().xMax(), o.getBBox().yMax())
                   for o in block.getObstructions() if o.getBBox().getTechLayer().getName() == name]
        bloated = []
        for x0, y0, x1, y1 in shapes:
            bloat = layer.getSpacing(min(x1 - x0, y1 - y0)) + layer.getWidth() // 2 - 1
            bloated.append((x0 - bloat, y0 - bloat, x1 + bloat, y1 + bloat))
        if not covered(bloated, box.xMin() + dbu // 2, box.yMin() + dbu // 2, box.xMax() - dbu // 2, box.yMax() - dbu // 2):
            open_layers.append(name)
    check.item("sensor routing blockage", not open_layers,
               "M1 to M7 closed over the sensor" if not open_layers else f"open on {', '.join(open_layers)}")


def check_pins(check, block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    wrong = []
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(bterm)
        if box is None:
            unplaced.append(bterm.getName())
            continue
        touching = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                    "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
        edge = " and ".join(side for side, touches in touching.items() if touches) or "no edge"
        expected = [side for pattern, side in EDGES if re.fullmatch(pattern, bterm.getName())]
        if not expected or expected[0] != edge:
            wrong.append(f"{bterm.getName()} on {edge}")
    check.item("pin edges", not wrong and not unplaced,
               f"{len(wrong)} on a wrong edge, {len(unplaced)} unplaced" + (f", e.g. {(wrong + unplaced)[0]}" if wrong or unplaced else ""))

    layers = {pin_box(b).getTechLayer().getName() for b in block.getBTerms()
              if b.getSigType() not in ("POWER", "GROUND") and pin_box(b) is not None}
    check.item("pin layers", layers <= {"M4", "M5", "M6", "M7"}, f"signal pins on {', '.join(sorted(layers))}")

    lines = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and re.search(r"line\d+_(even|odd)", inst.getName())]
    if lines:
        bottom = min(inst.getBBox().yMin() for inst in lines)
        middle = bottom + (max(inst.getBBox().yMax() for inst in lines) - bottom) / 2
    pairs = [(f"fab_in_data[{i}]", f"fab_out_data[{i}]") for i in range(576)]
    pairs.append(("fab_in_valid", "fab_out_valid"))
    pairs += [(f"fab_crd_out[{i}]", f"fab_crd_in[{i}]") for i in range(8)]
    heights = []
    problems = []
    for west, east in pairs:
        a, b = block.findBTerm(west), block.findBTerm(east)
        if a is None or b is None or pin_box(a) is None or pin_box(b) is None:
            problems.append(f"{west} or {east} missing")
            continue
        ya, yb = centre(pin_box(a))[1], centre(pin_box(b))[1]
        if ya != yb:
            problems.append(f"{west} at {ya / dbu:.3f}, {east} at {yb / dbu:.3f}")
        if not lines or not bottom <= ya <= middle:
            problems.append(f"{west} outside the lower half of the macro row")
        if pin_box(a).getTechLayer().getName() != "M6" or pin_box(b).getTechLayer().getName() != "M6":
            problems.append(f"{west} not on M6")
        heights.append(ya)
    ascending = all(a < b for a, b in zip(heights[:576], heights[1:576]))
    check.item("fabric bit heights", not problems and ascending,
               f"{len(heights)} bits level on M6, ascending" if not problems and ascending
               else (problems[0] if problems else "bit order not ascending"))


def check_scan(check, block):
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    others = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|ASYNC_DFF)", inst.getMaster().getName())]
    check.item("scan flops", not others and scan_flops, f"{len(scan_flops)} scan flops, {len(others)} without scan")

    clocks = {}
    for inst in block.getInsts():
        if inst.getName() in scan_flops:
            source = net_source(inst.findITerm("CLK").getNet())
            clocks[inst.getName()] = source[1] if source and source[0] == "port" else None

    def samples_other_domain(inst):
        # Look through up to four gates for a reset port or a register of another domain
        nets, seen = [inst.findITerm("D").getNet()], set()
        for _ in range(5):
            following = []
            for net in nets:
                if net is None or net.getName() in seen:
                    continue
                seen.add(net.getName())
                if any(b.getIoType() == "INPUT" and b.getName().startswith("rst_") for b in net.getBTerms()):
                    return True
                driver = net.getFirstOutput()
                if driver is None:
                    continue
                source = driver.getInst()
                if source.getMaster().getName().startswith("SDF"):
                    if clocks.get(source.getName()) != clocks.get(inst.getName()):
                        return True
                elif not source.getMaster().isBlock():
                    following += [i.getNet() for i in source.getITerms() if i.isInputSignal()]
            nets = following
        return False

    chained = set()
    problems = []
    lengths = []
    for index in range(16):
        port = block.findBTerm(f"scan_out[{index}]")
        source = net_source(port.getNet()) if port else None
        gate = source[1] if source and source[0] == "logic" else None
        if gate is None or not gate.getMaster().getName().startswith("AND2"):
            problems.append(f"scan_out[{index}] not driven through an AND gate")
            continue
        enable = net_source(gate.findITerm("B").getNet())
        if enable != ("port", "scan_mode"):
            problems.append(f"scan_out[{index}] gate not enabled by scan_mode")
        source = net_source(gate.findITerm("A").getNet())
        chain = []
        while source and source[0] == "register" and len(chain) <= len(scan_flops):
            chain.append(source[1])
            source = net_source(source[1].findITerm("SI").getNet())
        if source != ("port", f"scan_in[{index}]"):
            problems.append(f"chain {index} does not start at scan_in[{index}]")
        domains = {clocks.get(inst.getName()) for inst in chain}
        if len(domains) != 1 or not domains <= set(DOMAINS):
            problems.append(f"chain {index} spans {sorted(str(d) for d in domains)}")
        if chain and samples_other_domain(chain[0]):
            problems.append(f"chain {index} ends on {chain[0].getName()}, which samples another domain or a reset port")
        chained |= {inst.getName() for inst in chain}
        lengths.append(f"{index}:{'/'.join(sorted(str(d) for d in domains))}:{len(chain)}")
    # Leave the spare flip-flops off the chains
    # They are tied and unused until a metal-only ECO takes one (doc/floorplan.rst, Spare cells).
    spares = {name for name in scan_flops if re.fullmatch(r"spare_g\d+_dff\d+", name)}
    missing = scan_flops - spares - chained
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[0]}")
    if spares & chained:
        problems.append(f"{len(spares & chained)} spare flip-flops on a chain, e.g. {sorted(spares & chained)[0]}")
    print("      chains " + " ".join(lengths), flush=True)
    check.item("scan chains", not problems,
               f"16 chains, one clock domain each, {len(chained)} flops, {len(spares)} spare flip-flops on none"
               if not problems else problems[0])


def check_layers(check, block, settings):
    check.item("routing layers", settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7",
               f"signal routing {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    pins = [b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")
            and pin_box(b) is not None and pin_box(b).getTechLayer().getName() in ("M8", "M9", "Pad")]
    special = [net.getName() for net in block.getNets()
               if net.getSigType() not in ("POWER", "GROUND") and net.getSWires()]
    check.item("signal above M7", not pins and not special,
               f"{len(pins)} signal pins above M7, {len(special)} signal nets with special wiring")

    dbu = block.getDbUnitsPerMicron()
    layers = {}
    m8_bands = []
    m6_boxes = []
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                layers.setdefault(name, set()).add(layer)
                if layer == "M8":
                    m8_bands.append((box.yMin(), box.yMax()))
                if layer == "M6":
                    m6_boxes.append(box)
    top = all({"M8", "M9"} <= layers.get(name, set()) for name in ("VDD", "VSS"))
    straps = all("M5" in layers.get(name, set()) for name in ("VDD", "VSS"))
    stray = [box for box in m6_boxes if not any(lo <= box.yMin() and box.yMax() <= hi for lo, hi in m8_bands)]
    check.item("power layers", top and straps and not stray,
               f"M5 straps, M8 and M9 mesh; {len(m6_boxes)} M6 pads, {len(stray)} outside the M8 straps")


def check_settings(check, settings):
    vts = settings.get("ASAP7_USE_VT", "").split()
    dont_use = settings.get("DONT_USE_CELLS", "").replace("$(PLATFORM_DONT_USE)", settings.get("PLATFORM_DONT_USE", ""))
    platform = {"*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*"}
    ok = vts[:1] == ["LVT"] and settings.get("CORNERS") == "slow fast" and settings.get("CORNER") == "WC" \
        and settings.get("ADDER_MAP_FILE", "x") == "" and {"DFFHQx4*"} | platform <= set(dont_use.split())
    check.item("synthesis settings", ok,
               f"Vt {' '.join(vts)}, corners {settings.get('CORNERS')}, synthesis at {settings.get('CORNER')}, "
               f"adder map '{settings.get('ADDER_MAP_FILE', '?')}', don't use {dont_use}")


def find_sensor(block):
    sensors = [inst for inst in block.getInsts() if inst.getMaster().getName() == "cac_tsense"]
    return sensors[0] if len(sensors) == 1 else None


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlaps(a, b):
    return a[2] > b[0] and a[0] < b[2] and a[3] > b[1] and a[1] < b[3]


def encloses(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def cell_kind(master):
    name = master.getName()
    if master.getType() == "CORE_WELLTAP" or master.getType().startswith("ENDCAP"):
        return "tap"
    if name.startswith("DECAP"):
        return "decap"
    if master.getType() == "CORE_SPACER":
        return "filler"
    return "logic"


def check_final_keepout(check, block, sensor):
    # Count every placed cell, physical-only ones included
    dbu = block.getDbUnitsPerMicron()
    box = sensor.getBBox()
    margin = 5 * dbu
    keepout = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
    row_ys = {row.getBBox().yMin() for row in block.getRows()}
    kinds = {"logic": 0, "filler": 0, "decap": 0, "tap": 0}
    near = []
    stray = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        kinds[cell_kind(master)] += 1
        if not inst.isPlaced() or inst.getLocation()[1] not in row_ys:
            stray.append(inst.getName())
        elif overlaps(corners(inst.getBBox()), keepout):
            near.append(inst.getName())
    total = sum(kinds.values())
    detail = (f"{len(near)} of {total} cells within 5 um ({kinds['logic']} logic and buffers, {kinds['filler']} fillers, "
              f"{kinds['decap']} decaps, {kinds['tap']} taps), {len(stray)} off the rows")
    if near or stray:
        detail += f", e.g. {(near + stray)[0]}"
    filled = kinds["filler"] + kinds["decap"] > 0
    check.item("sensor keepout, every cell", not near and not stray and filled,
               detail if filled else detail + ", no fillers or decaps, so the rows are not filled yet")


def via_levels(shape):
    via = shape.getTechVia() or (shape.getBlockVia() if isinstance(shape, odb.dbSBox) else shape.getVia())
    return via.getBottomLayer().getRoutingLevel(), via.getTopLayer().getRoutingLevel(), \
        f"{via.getBottomLayer().getName()}-{via.getTopLayer().getName()}"


def scan_routing(block, sensor_box):
    # Decode every signal wire once, counting shapes by layer and keeping those over the sensor
    layers = {}
    over = []
    routed = 0
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    low, high, name = via_levels(shape)
                else:
                    layer = shape.getTechLayer()
                    low = high = layer.getRoutingLevel()
                    name = layer.getName()
                layers[name] = layers.get(name, 0) + 1
                box = corners(shape.getBox())
                if overlaps(box, sensor_box):
                    over.append((net, name, low, high, box))
    return layers, over, routed


def check_sensor_wiring(check, block, sensor, over, routed):
    # Signal wires may reach into the sensor only onto its own pins, from the pin's layer
    box = corners(sensor.getBBox())
    access = {}
    for iterm in sensor.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in iterm.getMTerm().getMPins():
            for geometry in pin.getGeometry():
                layer = geometry.getTechLayer()
                pitch = layer.getPitch()
                term = iterm.getBBox()
                window = (term.xMin() - pitch, term.yMin() - pitch, term.xMax() + pitch, term.yMax() + pitch)
                access.setdefault(net.getName(), []).append((layer.getRoutingLevel(), window))

    def on_own_pin(net, low, high, shape):
        inside = (max(shape[0], box[0]), max(shape[1], box[1]), min(shape[2], box[2]), min(shape[3], box[3]))
        return low == high and any(level == low and encloses(window, inside) for level, window in access.get(net.getName(), []))

    signal = [f"{net.getName()} on {name}" for net, name, low, high, shape in over if not on_own_pin(net, low, high, shape)]
    pin_wires = len(over) - len(signal)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            signal += [f"{net.getName()} special wire" for shape in swire.getWires() if overlaps(corners(shape), box)]

    # Supplies may cross only on M8 and M9, with vias down to the sensor's M7 supply pins
    supply = 0
    wrong = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not overlaps(corners(shape), box):
                    continue
                if shape.isVia():
                    low, _, name = via_levels(shape)
                    allowed = low >= 7
                else:
                    name = shape.getTechLayer().getName()
                    allowed = shape.getTechLayer().getRoutingLevel() >= 8
                if allowed:
                    supply += 1
                else:
                    wrong.append(f"{net.getName()} on {name}")
    check.item("sensor free of signal wiring", routed > 0 and not signal and not wrong,
               ("" if routed else "no routed signal net, ") +
               f"{len(signal)} signal shapes over the sensor, {pin_wires} ending on its pins; "
               f"{supply} supply shapes on M8, M9 and the vias from M7 up, {len(wrong)} supply shapes below"
               + (f", e.g. {(signal + wrong)[0]}" if signal or wrong else ""))


def check_signal_layers(check, layers, routed):
    # Signal wires and vias must stay on M1 to M7
    high = {name: count for name, count in layers.items()
            if any(part not in ("M1", "M2", "M3", "M4", "M5", "M6", "M7") for part in name.split("-"))}
    listing = ", ".join(f"{name} {count}" for name, count in sorted(layers.items(), key=lambda entry: entry[0]))
    detail = f"{routed} routed signal nets, shapes by layer: {listing}" if routed else "no routed signal net"
    if high:
        detail += "; above M7: " + ", ".join(f"{name} {count}" for name, count in sorted(high.items()))
    check.item("signal wiring layers", routed > 0 and not high, detail)


def check_threshold_mix(check, block, limit):
    # Left out: fillers, decaps, taps and end caps, which carry no logic
    counts = {"L": 0, "R": 0, "SL": 0}
    other = []
    physical = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if cell_kind(master) != "logic":
            physical += 1
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
        if match:
            counts[match.group(1)] += 1
        else:
            other.append(master.getName())
    total = sum(counts.values()) + len(other)
    share = 100.0 * counts["SL"] / total if total else 100.0
    check.item("SLVT share", total > 0 and not other and share <= limit,
               f"{share:.1f}% SLVT of {total} cells, limit {limit:g}% (LVT {counts['L']}, RVT {counts['R']}, "
               f"SLVT {counts['SL']}, {len(other)} other); {physical} fillers, decaps and taps left out")


def check_final(check, block, slvt_limit):
    sensor = find_sensor(block)
    if sensor is None:
        check.item("final layout", False, "no single cac_tsense instance to check around")
        return
    print("check_floorplan: decoding the signal wires", flush=True)
    layers, over, routed = scan_routing(block, corners(sensor.getBBox()))
    check_final_keepout(check, block, sensor)
    check_sensor_wiring(check, block, sensor, over, routed)
    check_signal_layers(check, layers, routed)
    check_threshold_mix(check, block, slvt_limit)


def write_image(block, path):
    # Draw cells by clock domain, the smoother, macros, regions and pins
    import numpy
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    scale = 4.0 / dbu
    width, height = int(die.dx() * scale) + 1, int(die.dy() * scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def fill(box, colour):
        x0 = int((box[0] - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box[2] - die.xMin()) * scale))
        y0 = int((die.yMax() - box[3]) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box[1]) * scale))
        image[max(y0, 0):min(y1, height), max(x0, 0):min(x1, width)] = colour

    def frame(box, colour):
        fill((box[0], box[1], box[2], box[1] + dbu // 4), colour)
        fill((box[0], box[3] - dbu // 4, box[2], box[3]), colour)
        fill((box[0], box[1], box[0] + dbu // 4, box[3]), colour)
        fill((box[2] - dbu // 4, box[1], box[2], box[3]), colour)

    clocks = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("SDF"):
            source = net_source(inst.findITerm("CLK").getNet())
            clocks[inst.getName()] = source[1] if source else None
    colours = {"clk_pix": (40, 90, 200), "clk_fab": (0, 150, 70), "clk_ring": (200, 120, 0)}
    for inst in block.getInsts():
        b = inst.getBBox()
        box = (b.xMin(), b.yMin(), b.xMax(), b.yMax())
        master = inst.getMaster()
        if master.isBlock():
            fill(box, (150, 150, 150) if master.getName() != "cac_tsense" else (220, 30, 30))
            frame(box, (60, 60, 60))
        elif not inst.isPlaced() or master.getName().startswith("TAPCELL"):
            continue
        elif inst.getName().startswith("u_smooth/"):
            fill(box, (230, 80, 160))
        elif inst.getName() in clocks:
            fill(box, colours.get(clocks[inst.getName()], (0, 0, 0)))
        else:
            fill(box, (150, 180, 230))
    for region in block.getRegions():
        for b in region.getBoundaries():
            frame((b.xMin(), b.yMin(), b.xMax(), b.yMax()), (120, 0, 120))
    for bterm in block.getBTerms():
        box = pin_box(bterm)
        if box is not None and bterm.getSigType() not in ("POWER", "GROUND"):
            x, y = centre(box)
            fill((x - dbu // 2, y - dbu // 2, x + dbu // 2, y + dbu // 2), (0, 0, 0))

    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))
    print(f"image {path}: {width} x {height} pixels, 0.25 um a pixel", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed Mainmast-CAC database to its floorplan targets.")
    parser.add_argument("odb", help="placed or, with --final, routed database, with 2_floorplan.odb beside it")
    parser.add_argument("--floorplan", help="floorplan database for the utilization (default: beside the placed one)")
    parser.add_argument("--report", help="file for the verdicts")
    parser.add_argument("--image", help="PNG of the placement")
    parser.add_argument("--final", action="store_true",
                        help="also check the routed layout: keepout, wiring over the sensor, signal layers, SLVT share")
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="largest SLVT share of the logic cells in percent")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.odb}", flush=True)
    _, block = load(args.odb)
    floorplan_path = args.floorplan or os.path.join(os.path.dirname(args.odb), "2_floorplan.odb")
    print(f"check_floorplan: reading {floorplan_path}", flush=True)
    _, floorplan = load(floorplan_path)
    settings = flow_settings()

    check = Check()
    check_settings(check, settings)
    check_outline(check, block, floorplan)
    check_macros(check, block)
    check_sensor(check, block)
    check_pins(check, block)
    check_scan(check, block)
    check_layers(check, block, settings)
    if args.final:
        check_final(check, block, args.slvt_limit)
    if args.image:
        write_image(block, args.image)

    verdict = "check_floorplan: " + ("PASS" if check.failures == 0 else f"FAIL ({check.failures} items)")
    print(verdict, flush=True)
    if args.report:
        with open(args.report, "w") as file:
            file.write("\n".join(check.lines + [verdict]) + "\n")
    sys.exit(1 if check.failures else 0)


main()
