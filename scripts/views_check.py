#!/usr/bin/env python3
# Checks of the hand-over views

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
EDGE_LAYER = {"north": "M5", "south": "M5", "west": "M6", "east": "M6"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND", "VDD_TS": "POWER"}
CLOCKS = {"clk_pix", "clk_fab", "clk_ring"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = {"cac_tsense": 1, "fakeram7_2048x39": 12, "fakeram7_256x32": 2}
SENSOR_SIZE = 14.0
SENSOR_KEEPOUT = 5.0
CORNERS = ("ss", "tt", "ff")

results = []


def item(name, ok, detail):
    results.append(ok)
    print(f"views_check: {name}: {'passed' if ok else 'FAILED'}: {detail}")


def interface_ports():
    """Ports and edges from the port table of doc/interface.rst, one entry a bit."""
    text = (ROOT / "doc/interface.rst").read_text()
    section = text[text.index("\nPorts\n") : text.index("\nResets\n")]
    ports = {}
    rows = re.findall(r"^   \* - ``([^`]+)``\n     - (in|out)\n     - (north|south|west|east)\n", section, re.M)
    for name, direction, edge in rows:
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        bits = [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(3)), int(bus.group(2)) + 1)] if bus else [name]
        for bit in bits:
            ports[bit] = (direction, edge)
    return ports


def read_lef(path):
    """Size, pins {name: (use, [(layer, rect)])} and obstructions {layer: [rect]} of the macro."""
    text = path.read_text()
    size = tuple(map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text).groups()))
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        use = re.search(r"USE (\w+) ;", body).group(1)
        shapes = []
        layer = None
        for line in body.splitlines():
            match = re.match(r"\s+LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if match:
                shapes.append((layer, tuple(map(float, match.groups()))))
        pins[name] = (use, shapes)
    obstructions = {}
    body = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    layer = None
    for line in body.group(1).splitlines() if body else []:
        match = re.match(r"\s+LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            obstructions.setdefault(layer, [])
        match = re.match(r"\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
        if match:
            obstructions[layer].append(tuple(map(float, match.groups())))
    return size, pins, obstructions


def on_edge(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    edges = []
    if abs(y1 - height) < 1e-3:
        edges.append("north")
    if abs(y0) < 1e-3:
        edges.append("south")
    if abs(x0) < 1e-3:
        edges.append("west")
    if abs(x1 - width) < 1e-3:
        edges.append("east")
    return edges


def check_lef(views):
    size, pins, obstructions = read_lef(views / "lef/cac_top.lef")
    expected = interface_ports()

    # Signal pins on the interface's edges and the floorplan's layers
    wrong = []
    for name, (direction, edge) in expected.items():
        if name not in pins:
            wrong.append(f"{name} missing")
            continue
        use, shapes = pins[name]
        for layer, rect in shapes:
            if layer != EDGE_LAYER[edge] or edge not in on_edge(rect, size):
                wrong.append(f"{name} on {layer} at {rect}, expected {EDGE_LAYER[edge]} on the {edge} edge")
        if (use == "CLOCK") != (name in CLOCKS):
            wrong.append(f"{name} is USE {use}")
    extra = sorted(set(pins) - set(expected) - set(SUPPLIES))
    wrong += [f"{name} not in the interface" for name in extra]
    item("pins", not wrong and len(expected) > 0,
         f"{len(expected)} signal pins against doc/interface.rst" + (": " + "; ".join(wrong[:5]) if wrong else ""))

    # Supply pins on M9 only
    wrong = []
    for name, use in SUPPLIES.items():
        if name not in pins:
            wrong.append(f"{name} missing")
            continue
        layers = {layer for layer, _ in pins[name][1]}
        if pins[name][0] != use or layers != {"M9"}:
            wrong.append(f"{name} is USE {pins[name][0]} on {sorted(layers)}")
    counts = ", ".join(f"{name} {len(pins[name][1])}" for name in SUPPLIES if name in pins)
    item("supply pins", not wrong, "; ".join(wrong) if wrong else f"on M9: {counts} shapes")

    # Obstructions: M1 to M7 whole, M8 and M9 over the sensor's keep-out
    outline = (0.0, 0.0) + size
    wrong = [f"M{level} not closed" for level in range(1, 8)
             if outline not in obstructions.get(f"M{level}", [])]
    wrong += [f"obstruction on {layer}" for layer in obstructions if layer not in {f"M{level}" for level in range(1, 10)}]
    span = SENSOR_SIZE + 2 * SENSOR_KEEPOUT
    keepouts = [rect for rect in obstructions.get("M8", [])
                if abs(rect[2] - rect[0] - span) < 1e-3 and abs(rect[3] - rect[1] - span) < 1e-3]
    if len(keepouts) != 1:
        wrong.append(f"{len(keepouts)} keep-outs of {span} um on M8")
    else:
        keepout = keepouts[0]
        m9 = obstructions.get("M9", []) + [rect for _, shapes in pins.values() for layer, rect in shapes if layer == "M9"]
        covered = 0.0
        for rect in m9:
            width = min(rect[2], keepout[2]) - max(rect[0], keepout[0])
            height = min(rect[3], keepout[3]) - max(rect[1], keepout[1])
            if width > 0 and height > 0:
                covered += width * height
        if abs(covered - span * span) > 1e-3:
            wrong.append(f"M9 obstructions and pins cover {covered:.3f} of the keep-out's {span * span:.3f} um2")
    item("obstructions", not wrong, "; ".join(wrong) if wrong else
         f"M1 to M7 whole, M8 {len(obstructions['M8'])} shapes with the keep-out, M9 {len(obstructions['M9'])} gaps")
    return set(pins) - set(SUPPLIES)


def check_gds(views):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(views / "gds/cac_top.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    wrong = [] if tops == ["cac_top"] else [f"top cells {tops}"]
    top = layout.top_cell()
    kit_gds = " ".join(path.name for path in
                       (Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7").rglob("*.gds*"))
    notes = []
    for name, count in MACROS.items():
        index = layout.cell_by_name(name) if layout.has_cell(name) else None
        if index is None:
            wrong.append(f"no cell {name}")
            continue
        placed = sum(1 for inst in top.each_inst() if inst.cell_index == index)
        shapes = sum(layout.cell(index).shapes(layer).size() for layer in layout.layer_indexes())
        if placed != count:
            wrong.append(f"{name} placed {placed} times")
        if name == "cac_tsense" and shapes:
            wrong.append("the sensor is not a black box")
        if name != "cac_tsense" and not shapes and name in kit_gds:
            wrong.append(f"{name} is empty though the kit has its layout")
        notes.append(f"{name} x{placed} {'empty' if not shapes else f'{shapes} shapes'}")
    item("gds", not wrong, "; ".join(wrong) if wrong else ", ".join(notes))


def instances(path):
    masters = {}
    for line in open(path):
        match = re.match(r"^ (\w+) (\\?\S+) +\(", line)
        if match:
            masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return masters


def check_netlists(views):
    logical = instances(views / "netlist/cac_top.v")
    physical = instances(views / "netlist/cac_top_physical.v")
    only_physical = sum(count for master, count in physical.items() if PHYSICAL.match(master))
    wrong = [master for master in logical if PHYSICAL.match(master)]
    if sum(physical.values()) != sum(logical.values()) + only_physical:
        wrong.append(f"{sum(physical.values())} cells with physical ones, {sum(logical.values())} without, "
                     f"{only_physical} physical")
    if not only_physical:
        wrong.append("no physical cells in the physical netlist")
    item("netlists", not wrong, "; ".join(wrong) if wrong else
         f"{sum(logical.values())} cells without taps, fill and decaps, {only_physical} of those in the physical netlist")


def check_models(views, ports):
    wrong = []
    for name in [f"cac_top_{mode}_{corner}{kind}" for mode in ("func", "shift") for corner in CORNERS
                 for kind in ("", "_early")]:
        path = views / f"lib/{name}.lib"
        if not path.exists():
            wrong.append(f"{path.name} missing")
            continue
        text = path.read_text()
        if not re.search(rf"^library \({name}\)", text, re.M):
            wrong.append(f"{path.name}: not library {name}")
        names = set(re.findall(r'^\s+pin\("?([^")]+)"?\)', text, re.M))
        if names != ports:
            wrong.append(f"{path.name}: pins differ from the LEF ({len(names ^ ports)})")
        if not re.search(r"^\s*cell\s*\(\"?cac_top\"?\)", text, re.M):
            wrong.append(f"{path.name}: no cell cac_top")
    for mode in ("func", "shift"):
        path = views / f"sdc/cac_top_{mode}.sdc"
        clocks = set(re.findall(r"^create_clock -name (\S+)", path.read_text(), re.M)) if path.exists() else set()
        if clocks != CLOCKS:
            wrong.append(f"{path.name}: clocks {sorted(clocks)}")
    for corner in CORNERS:
        path = views / f"spef/cac_top_{corner.upper()}.spef"
        if not path.exists() or '*DESIGN "cac_top"' not in path.open().read(2000):
            wrong.append(f"{path.name} missing or not of cac_top")
    sensor = ["cac_tsense.lef", "cac_tsense.sv"] + [f"cac_tsense_{corner}.lib" for corner in CORNERS]
    wrong += [f"sensor/{name} missing" for name in sensor if not (views / "sensor" / name).exists()]
    item("timing views", not wrong, "; ".join(wrong) if wrong else
         "latest and early models of func and shift at SS, TT and FF with the LEF's pins, SDC of func and shift, SPEF at SS, TT and FF, sensor views")


def main():
    parser = argparse.ArgumentParser(description="Checks of the hand-over views")
    parser.add_argument("views", type=Path)
    args = parser.parse_args()
    ports = set()
    for check in (check_lef, check_gds, check_netlists):
        try:
            found = check(args.views)
        except (OSError, AttributeError, ValueError, ImportError) as error:
            item(check.__name__, False, f"could not run: {error}")
            continue
        if check is check_lef:
            ports = found
    try:
        check_models(args.views, ports)
    except (OSError, ValueError) as error:
        item("timing views", False, f"could not run: {error}")
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
