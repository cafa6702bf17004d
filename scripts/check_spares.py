#!/usr/bin/env python3
# Spare cell check
import argparse
import re
import sys

import numpy as np

SENSOR_KEEPOUT = 5.0   # um
MACRO_HALO = 1.0       # um
MOVE_PLAN = 10.0       # um, planned place to final place
MOVE_LEGAL = 5.0       # um, legal place after placement to final place
REACH = 25.0           # um
NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+)$")


def fail(message):
    print(f"check_spares: {message}", file=sys.stderr)
    sys.exit(1)


def read_mix(path):
    mix = {}
    with open(path) as f:
        for line in f:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[2].isdigit():
                fail(f"{path}: unparsed line: {line.strip()}")
            mix[fields[0]] = (fields[1], int(fields[2]))
    mix["tie"] = ("TIELOx1_ASAP7_75t_L", 2)
    return mix


def read_plan(path):
    groups = {}
    with open(path) as f:
        for line in f:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}: unparsed line: {line.strip()}")
            groups[int(fields[0])] = (int(fields[1]), int(fields[2]))
    if not groups:
        fail(f"{path}: no groups")
    return groups


def read_dump(path):
    core, spares, pins, supplies, logic, macros = None, {}, {}, {}, [], []
    with open(path) as f:
        for line in f:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "core" and len(fields) == 6:
                core = [int(v) for v in fields[1:]]
            elif kind == "spare" and len(fields) == 13:
                spares[fields[1]] = {"master": fields[2], "box": [int(v) for v in fields[3:7]],
                                     "status": fields[7], "dont_touch": fields[8] == "1",
                                     "plan": (int(fields[9]), int(fields[10])),
                                     "legal": (int(fields[11]), int(fields[12]))}
            elif kind == "pin" and len(fields) == 8:
                pins.setdefault(fields[1], []).append({"pin": fields[2], "dir": fields[3], "net": fields[4],
                                                       "drivers": fields[5], "loads": int(fields[6]),
                                                       "ports": int(fields[7])})
            elif kind == "supply" and len(fields) == 4:
                supplies.setdefault(fields[1], {})[fields[2]] = fields[3]
            elif kind == "logic" and len(fields) == 6:
                logic.append([int(v) for v in fields[2:]])
            elif kind == "macro" and len(fields) == 6:
                macros.append((fields[1], [int(v) for v in fields[2:]]))
            else:
                fail(f"{path}: unparsed line: {line.strip()[:100]}")
    if core is None or not logic:
        fail(f"{path}: no core or no logic cells")
    return core, spares, pins, supplies, np.array(logic, dtype=float), macros


def parse_name(name, mix):
    # Split spare_g<group>_<kind><index> by the mix's kinds, some of which end in digits
    match = NAME.match(name)
    if not match:
        return None
    for kind in sorted(mix, key=len, reverse=True):
        rest = match.group(2)[len(kind):]
        if match.group(2).startswith(kind) and rest.isdigit() and int(rest) < mix[kind][1]:
            return int(match.group(1)), kind, int(rest)
    return None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description="Count and judge the spare cells of a layout")
    parser.add_argument("dump", help="written by scripts/check_spares.tcl")
    parser.add_argument("--plan", required=True, help="spares_plan.tsv of the placement stage")
    parser.add_argument("--mix", default="flow/spares_mix.tsv")
    parser.add_argument("--used", default=None, help="file that names the spares an ECO took, one a line")
    parser.add_argument("--report", default=None)
    args = parser.parse_args()

    mix = read_mix(args.mix)
    groups = read_plan(args.plan)
    core, spares, pins, supplies, logic, macros = read_dump(args.dump)
    dbu = core[0]
    used = set()
    if args.used:
        with open(args.used) as f:
            used = {line.strip() for line in f if line.strip() and not line.startswith("#")}
        unknown = sorted(used - set(spares))
        if unknown:
            fail(f"{args.used} names spares that the layout lacks: {unknown[:3]}")
    lines = []
    problems = []

    def say(text):
        print(text)
        lines.append(text)

    # Find each planned spare
    found = {kind: 0 for kind in mix}
    missing, resized, stray = [], [], []
    for group in groups:
        for kind, (master, count) in mix.items():
            for index in range(count):
                name = f"spare_g{group:03d}_{kind}{index}"
                spare = spares.get(name)
                if spare is None:
                    missing.append(name)
                elif spare["master"] != master:
                    resized.append(f"{name} is {spare['master']}, planned {master}")
                else:
                    found[kind] += 1
    parsed = {name: parse_name(name, mix) for name in spares}
    for name, fields in parsed.items():
        if fields is None or fields[0] not in groups:
            stray.append(name)
    if missing:
        problems.append(f"{len(missing)} planned spares missing, first {missing[0]}")
    if resized:
        problems.append(f"{len(resized)} spares resized, first {resized[0]}")
    if stray:
        problems.append(f"{len(stray)} cells named spare_ that the plan lacks, first {stray[0]}")

    # Count and area by type
    say(f"{'kind':6} {'master':22} {'planned':>8} {'found':>6} {'area um2':>9}")
    total_area = 0.0
    for kind, (master, count) in mix.items():
        names = [n for n, s in spares.items() if s["master"] == master and parsed[n] and parsed[n][1] == kind]
        area = sum((spares[n]["box"][2] - spares[n]["box"][0]) * (spares[n]["box"][3] - spares[n]["box"][1])
                   for n in names) / dbu / dbu
        total_area += area
        say(f"{kind:6} {master:22} {count * len(groups):8d} {found[kind]:6d} {area:9.2f}")
    say(f"{'total':29} {sum(c for _, c in mix.values()) * len(groups):8d} {sum(found.values()):6d} {total_area:9.2f}")

    # Judge places: moves, keepouts, supplies
    move_plan, move_legal = [], []
    far_plan, far_legal, unplaced, blocked, unsupplied = [], [], [], [], []
    sensor_boxes = [b for m, b in macros if m == "cac_tsense"]
    macro_boxes = [b for m, b in macros if m != "cac_tsense"]
    for name, spare in spares.items():
        box = spare["box"]
        if spare["status"] not in ("PLACED", "FIRM", "LOCKED", "FIXED"):
            unplaced.append(name)
        if spare["plan"][0] < 0 or spare["legal"][0] < 0:
            unplaced.append(name + " (no planned or legal place recorded)")
            continue
        d_plan = np.hypot(box[0] - spare["plan"][0], box[1] - spare["plan"][1]) / dbu
        d_legal = np.hypot(box[0] - spare["legal"][0], box[1] - spare["legal"][1]) / dbu
        move_plan.append(d_plan)
        move_legal.append(d_legal)
        if d_plan > MOVE_PLAN:
            far_plan.append(f"{name} {d_plan:.1f} um")
        if d_legal > MOVE_LEGAL:
            far_legal.append(f"{name} {d_legal:.1f} um")
        for sensor in sensor_boxes:
            k = SENSOR_KEEPOUT * dbu
            if overlaps(box, (sensor[0] - k, sensor[1] - k, sensor[2] + k, sensor[3] + k)):
                blocked.append(f"{name} in the sensor keepout")
        for macro in macro_boxes:
            k = MACRO_HALO * dbu
            if overlaps(box, (macro[0] - k, macro[1] - k, macro[2] + k, macro[3] + k)):
                blocked.append(f"{name} in a macro halo")
        supply = supplies.get(name, {})
        if supply.get("VDD") != "VDD" or supply.get("VSS") != "VSS":
            unsupplied.append(name)
    if move_plan:
        say(f"moves: planned to final place median {np.median(move_plan):.2f} um, max {max(move_plan):.2f} um "
            f"(limit {MOVE_PLAN:g}); legal to final place max {max(move_legal):.2f} um (limit {MOVE_LEGAL:g})")
    for items, text in ((far_plan, f"further than {MOVE_PLAN:g} um from their planned place"),
                        (far_legal, f"moved over {MOVE_LEGAL:g} um after legalization"),
                        (unplaced, "unplaced or without recorded places"), (blocked, "in a keepout or halo"),
                        (unsupplied, "not on VDD and VSS")):
        if items:
            problems.append(f"{len(items)} spares {text}, first {items[0]}")

    # Judge pins: every input of an unused spare on its group's tie, every output open
    untied, driving, dont_touch = [], [], []
    for name, spare in spares.items():
        kind = parsed[name][1] if parsed[name] else ""
        if name in used:
            continue
        for pin in pins.get(name, []):
            if kind == "tie":
                continue
            if pin["dir"] == "INPUT":
                group = f"spare_g{parsed[name][0]:03d}_tie" if parsed[name] else "?"
                drivers = pin["drivers"].split(",")
                if len(drivers) != 1 or not drivers[0].startswith(group) or \
                        not drivers[0].endswith("/TIELOx1_ASAP7_75t_L"):
                    untied.append(f"{name}/{pin['pin']} on {pin['net']} driven by {pin['drivers']}")
            elif pin["dir"] == "OUTPUT" and pin["net"] != "-" and (pin["loads"] or pin["ports"]):
                driving.append(f"{name}/{pin['pin']} drives {pin['net']}")
        keep = kind not in ("dff", "icg")
        if spare["dont_touch"] != keep:
            dont_touch.append(f"{name} dont_touch {spare['dont_touch']}")
    # Judge used spares: a patch may leave an input tied, but not every one, and the output must drive
    for name in used:
        inputs = [pin for pin in pins.get(name, []) if pin["dir"] == "INPUT"]
        tied = [pin for pin in inputs if pin["drivers"].split("/")[0].startswith("spare_g") and "_tie" in pin["drivers"]]
        outputs = [pin for pin in pins.get(name, []) if pin["dir"] == "OUTPUT"]
        if inputs and len(tied) == len(inputs):
            problems.append(f"used spare {name} has every input on a tie")
        if not any(pin["net"] != "-" and (pin["loads"] or pin["ports"]) for pin in outputs):
            problems.append(f"used spare {name} drives nothing")
    for name, spare in spares.items():
        if parsed[name] and parsed[name][1] == "tie" and name not in used:
            tie_pins = pins.get(name, [])
            if not tie_pins or tie_pins[0]["loads"] == 0:
                problems.append(f"tie {name} has no loads")
    for items, text in ((untied, "inputs not tied to their group's TIELO"), (driving, "outputs that drive a load"),
                        (dont_touch, "with the wrong dont_touch")):
        if items:
            problems.append(f"{len(items)} spare pins or cells {text}, first {items[0]}")
    say(f"pins: {len(untied)} inputs not tied, {len(driving)} outputs driving, {len(used)} spares listed as used")

    # Measure the distance from each logic cell to the nearest whole group
    whole = []
    for group in groups:
        members = [f"spare_g{group:03d}_{kind}{i}" for kind, (_, count) in mix.items() for i in range(count)]
        if all(m in spares and m not in used for m in members):
            boxes = np.array([spares[m]["box"] for m in members], dtype=float)
            whole.append(((boxes[:, 0] + boxes[:, 2]).mean() / 2 / dbu, (boxes[:, 1] + boxes[:, 3]).mean() / 2 / dbu))
    if not whole:
        problems.append("no whole group left")
    else:
        centres = np.array(whole)
        cx = (logic[:, 0] + logic[:, 2]) / 2 / dbu
        cy = (logic[:, 1] + logic[:, 3]) / 2 / dbu
        distance = np.full(len(cx), np.inf)
        for gx, gy in centres:
            distance = np.minimum(distance, np.hypot(cx - gx, cy - gy))
        beyond = int(np.count_nonzero(distance > REACH))
        say(f"distance from {len(cx)} logic cells to the nearest of {len(whole)} whole groups: "
            f"median {np.median(distance):.1f} um, 90% {np.percentile(distance, 90):.1f}, "
            f"95% {np.percentile(distance, 95):.1f}, 99% {np.percentile(distance, 99):.1f}, "
            f"max {distance.max():.1f}; {beyond} cells beyond {REACH:g} um")
        edges = [0, 5, 10, 15, 20, 25, 30, 1e9]
        counts, _ = np.histogram(distance, bins=edges)
        say("distance histogram: " + ", ".join(
            f"{edges[i]:g}-{edges[i + 1]:g} um {counts[i]}" if edges[i + 1] < 1e9 else f"over {edges[i]:g} um {counts[i]}"
            for i in range(len(counts))))

    for problem in problems:
        say(f"FAIL {problem}")
    verdict = "PASS" if not problems else f"FAIL ({len(problems)} items)"
    say(f"check_spares: {verdict}: {len(groups)} groups, {len(spares)} spare and tie cells")
    if args.report:
        with open(args.report, "w") as f:
            f.write("# Spare check, generated by scripts/check_spares.py\n")
            f.write("\n".join(lines) + "\n")
    sys.exit(0 if not problems else 1)


if __name__ == "__main__":
    main()
