#!/usr/bin/env python3
# Derated arcs of a timing model

import argparse
import re
import sys
from pathlib import Path

from views_compare import load

INDEX = re.compile(r"\*(\d+)")
PIN = re.compile(r'^ *pin\("([^"]+)"\) *\{', re.M)
TIMING = re.compile(r"^ *timing\(\) *\{", re.M)
TABLE = re.compile(r"^( *)(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\) \{[^}]*\}", re.M)
SCALAR = re.compile(r'^( *)(rise_constraint|fall_constraint|cell_rise|cell_fall)\(scalar\) \{\s*values\("([-\d.eE+]+)"\);\s*\}',
                    re.M)
LIBRARY = re.compile(r"^library \((\w+)\)", re.M)
DERATE = re.compile(r"^set_timing_derate -(early|late) ([\d.]+)$", re.M)
TABLES = {"cell_rise": ("rise", 0), "rise_transition": ("rise", 1),
          "cell_fall": ("fall", 0), "fall_transition": ("fall", 1)}
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
TREES = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}


def fail(message):
    sys.exit(f"views_model: {message}")


def spef(args):
    """Write the nets of the output ports alone, with the names that they use."""
    header, names, ports, nets = [], {}, [], []
    section = "header"
    block = []
    with open(args.spef) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                section = "net"
                block = [line]
                continue
            if section == "header":
                header.append(line)
            elif section == "names":
                match = INDEX.match(line)
                if match:
                    names[match.group(1)] = line
            elif section == "ports":
                if line.strip():
                    ports.append(line)
            elif section == "net":
                block.append(line)
                if line.startswith("*END"):
                    if any(re.match(r"\*P \S+ O\b", text) for text in block):
                        nets.append(block)
                    section = "between"

    # Keep the name map entries that the kept nets and ports use
    used = set()
    for text in ports + [line for block in nets for line in block]:
        used.update(INDEX.findall(text))
    missing = sorted(index for index in used if index not in names)
    outputs = sum(1 for line in ports if line.split()[1:2] == ["O"])
    if missing or not nets or len(nets) != outputs:
        fail(f"{args.spef}: {len(nets)} output nets for {outputs} output ports, "
             f"{len(missing)} names not in the name map")
    with open(args.out, "w") as file:
        file.writelines(header)
        file.write("*NAME_MAP\n")
        file.writelines(names[index] for index in sorted(used, key=int))
        file.write("\n*PORTS\n")
        file.writelines(ports)
        for block in nets:
            file.write("\n")
            file.writelines(block)
    print(f"views_model: {len(nets)} output nets of {args.spef} in {args.out}")
    return 0


def load_figures(path):
    """Read {port: (clock port, {rf: {load: (delay, slew)}})} from flow/views_model.tcl."""
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line: {line}")
        port, clock, rf, load, delay, slew = fields
        known_clock, tables = figures.setdefault(port, (clock, {}))
        if clock != known_clock:
            fail(f"{path}:{number}: {port} reached from {known_clock} and {clock}")
        tables.setdefault(rf, {})[float(load)] = (float(delay), float(slew))
    return figures


def number_list(values):
    return ", ".join(f"{value:.5f}" for value in values)


def groups(text, pattern):
    """Yield each match of pattern that opens a group, with the end of the group."""
    for match in pattern.finditer(text):
        depth = 0
        for end in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        yield match, end + 1


def rewrite_groups(text, pattern, rewrite):
    """Apply rewrite(match, group text) to every group that pattern opens; an empty result drops it."""
    pieces = []
    position = 0
    for match, end in groups(text, pattern):
        group = rewrite(match, text[match.start():end])
        pieces += [text[position:match.start()], group]
        position = end + 1 if not group and text[end:end + 1] == "\n" else end
    pieces.append(text[position:])
    return "".join(pieces)


def rewrite_pins(text, rewrite):
    """Apply rewrite(name, pin text) to every pin group of the model."""
    return rewrite_groups(text, PIN, lambda match, pin: rewrite(match.group(1), pin))


def rewrite_timing(pin, rewrite):
    """Apply rewrite(related pin, timing type, group text) to every timing group of a pin."""
    def timing(match, group):
        related = re.search(r'related_pin : "([^"]+)";', group)
        kind = re.search(r"timing_type : (\w+);", group)
        return rewrite(related.group(1) if related else None, kind.group(1) if kind else None, group)

    return rewrite_groups(pin, TIMING, timing)


def derates(path):
    """Read the SDC's global early and late derates."""
    found = {}
    for kind, value in DERATE.findall(Path(path).read_text()):
        if kind in found:
            fail(f"{path}: more than one global {kind} derate")
        found[kind] = float(value)
    if set(found) != {"early", "late"}:
        fail(f"{path}: global derates {found}, expected one early and one late")
    return found


def scalar(match, value):
    indent = match.group(1)
    return f'{indent}{match.group(2)}(scalar) {{\n{indent}  values("{value:.5f}");\n{indent}}}'


def derate_checks(text, checks, factors):
    """Put the block's derated setup and hold into the input arcs and scale the clock tree arcs.

    A hold check that the block leaves out while it has the setup check of the same input, edge
    and clock is dropped. The block drops hold on crossings by the launching clock (set_false_path
    -hold -from [get_clocks ...]), and write_timing_model launches its inputs from no clock, so it
    keeps them.
    """
    used = set()
    scaled = []
    dropped = []

    def pin_rewrite(name, pin):
        def timing_rewrite(related, kind, group):
            if kind in TREES:
                group, count = SCALAR.subn(
                    lambda match: scalar(match, float(match.group(3)) * factors[TREES[kind]]), group)
                if count != 2:
                    fail(f"{name} {kind}: {count} scalar tables, expected 2")
                scaled.append(name)
                return group
            if kind in CHECKS:
                def value(match):
                    key = (CHECKS[kind], name, match.group(2).split("_")[0], related)
                    if key in checks:
                        used.add(key)
                        return scalar(match, checks[key])
                    if key[0] != "hold" or ("setup",) + key[1:] not in checks:
                        fail(f"{name}: no {key[0]} figure for its {key[2]} edge against {related}")
                    dropped.append(key)
                    return ""

                group, count = SCALAR.subn(value, group)
                if count == 0:
                    fail(f"{name}: {kind} arc from {related} without scalar constraints")
                if not SCALAR.search(group):
                    return ""
                return re.sub(r"\n\s*\n", "\n", group)
            if "direction : input;" in pin:
                fail(f"{name}: {kind} arc from {related}, expected setup_rising or hold_rising")
            return group

        return rewrite_timing(pin, timing_rewrite)

    text = rewrite_pins(text, pin_rewrite)
    unused = sorted(set(checks) - used)
    if not used or unused:
        fail(f"{len(used)} setup and hold figures used, left over: {unused[:5]}")
    if not scaled:
        fail("no clock tree arcs")
    for key in dropped:
        print(f"views_model: {key[1]} {key[2]}: {key[0]} against {key[3]} dropped, the block does not check it")
    print(f"views_model: {len(used)} setup and hold arcs from the block, {len(dropped)} dropped, "
          f"{len(scaled)} clock tree arcs scaled by {factors['early']:g} and {factors['late']:g}")
    return text


def output_tables(text, figures, kind):
    """Replace each clock-to-output table of the model with the block's own figures."""
    loads = sorted({load for _, tables in figures.values() for rows in tables.values() for load in rows})
    done = set()

    def pin_rewrite(name, pin):
        if not re.search(r"direction : output;", pin):
            return pin
        arcs = re.findall(r'related_pin : "([^"]+)";\s*timing_type : (\w+);', pin)
        if not arcs:
            return pin
        if len(arcs) != 1 or arcs[0][1] != "rising_edge":
            fail(f"{name}: arcs {arcs}, expected one rising_edge arc")
        if name not in figures:
            fail(f"{name}: no figures from the block")
        clock, measured = figures[name]
        if clock != arcs[0][0]:
            fail(f"{name}: arc from {arcs[0][0]}, figures from {clock}")
        capacitance = re.search(r"capacitance : ([\d.]+);", pin)
        if not capacitance:
            fail(f"{name}: no capacitance")
        index = [float(capacitance.group(1)) + load for load in loads]

        def rewrite(table):
            rf, column = TABLES[table.group(2)]
            rows = measured.get(rf, {})
            if sorted(rows) != loads:
                fail(f"{name} {rf}: figures at {sorted(rows)} fF, expected {loads}")
            values = [rows[load][column] for load in loads]
            indent = table.group(1)
            return (f"{indent}{table.group(2)}({table.group(3)}) {{\n"
                    f'{indent}  index_1("{number_list(index)}");\n'
                    f'{indent}  values("{number_list(values)}");\n'
                    f"{indent}}}")

        pin, count = TABLE.subn(rewrite, pin)
        if count != 4:
            fail(f"{name}: {count} output tables, expected 4")
        done.add(name)
        return pin

    text = rewrite_pins(text, pin_rewrite)
    unused = sorted(set(figures) - done)
    if not done or unused:
        fail(f"{len(done)} output arcs rewritten, figures left for {unused[:5]}")
    print(f"views_model: {len(done)} {kind} clock-to-output arcs from the block at "
          f"{len(loads)} loads, {loads[0]:g} to {loads[-1]:g} fF outside")
    return text


def tables(args):
    """Write the latest and the early model from the native one and the block's derated figures."""
    factors = derates(args.sdc)
    checks = load(args.checks).get("block", {})
    if not checks:
        fail(f"{args.checks}: no setup and hold figures")
    if any(key[0] not in CHECKS.values() for key in checks):
        fail(f"{args.checks}: figures other than setup and hold")
    text = derate_checks(Path(args.model).read_text(), checks, factors)
    note = ("/* The block's timing with its sign-off derates, taken from the block by "
            "scripts/views_model.py: setup and hold, {} clock-to-output at each load, and the clock "
            "tree arcs scaled by the global derates */\n")

    # Write the latest model, then the early one under a library name of its own
    # A top reads the early model with read_liberty -min beside the latest model of the same cell.
    latest = output_tables(text, load_figures(args.latest), "latest")
    Path(args.out).write_text(note.format("latest") + latest)
    early = output_tables(text, load_figures(args.earliest), "earliest")
    early, count = LIBRARY.subn(lambda match: f"library ({match.group(1)}_early)", early)
    if count != 1:
        fail(f"{args.model}: {count} library names, expected 1")
    Path(args.early_out).write_text(note.format("earliest") + early)
    print(f"views_model: wrote {args.out} and {args.early_out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Derated arcs of a timing model")
    commands = parser.add_subparsers(dest="command", required=True)
    nets = commands.add_parser("spef", help="SPEF of the output ports' nets")
    nets.add_argument("spef")
    nets.add_argument("out")
    rewrite = commands.add_parser("tables", help="latest and early model with the block's derated figures")
    rewrite.add_argument("model", help="model from write_timing_model")
    rewrite.add_argument("--checks", required=True, help="setup and hold at the inputs")
    rewrite.add_argument("--latest", required=True, help="latest clock-to-output at each load")
    rewrite.add_argument("--earliest", required=True, help="earliest clock-to-output at each load")
    rewrite.add_argument("--sdc", required=True, help="constraints with the global derates")
    rewrite.add_argument("--out", required=True)
    rewrite.add_argument("--early-out", required=True)
    args = parser.parse_args()
    return spef(args) if args.command == "spef" else tables(args)


if __name__ == "__main__":
    sys.exit(main())
