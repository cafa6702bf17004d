#!/usr/bin/env python3
# Timing model against the block's own port timing

import argparse
import re
import sys
from pathlib import Path

# Arcs held to the tolerance, and the earliest clock-to-output, held only with the early model
HELD = {
    "setup": "Setup at the inputs",
    "hold": "Hold at the inputs",
    "output_max": "Clock to output, latest",
}
EARLIEST = {"output_min": "Clock to output, earliest"}
DECLARATION = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", re.M)


def wrapper(netlist, out):
    """Write a top module that holds the model as its only instance."""
    text = Path(netlist).read_text()
    body = text[: text.index(");")]
    header = text[: text.find("wire") if "wire" in text else len(text)]
    ports = DECLARATION.findall(header)
    if not ports or not body.startswith("module cac_top"):
        sys.exit(f"views_compare: no cac_top ports in {netlist}")
    names = [name for _, _, name in ports]
    lines = [f"module cac_views_top ({', '.join(names)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in ports]
    lines.append("  cac_top u_block (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"views_compare: wrapper with {len(names)} ports")


def load(path):
    """Read port arcs as {label: {(kind, port, rf, clock): ps}}."""
    arcs = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"views_compare: {path}:{number}: unparsed line: {line}")
        label, kind, port, rf, clock, value = fields
        arcs.setdefault(label, {})[(kind, port, rf, clock)] = float(value)
    return arcs


def largest(model, block, kinds):
    """Per kind: count, largest difference and its key, and the keys on one side only."""
    result = {}
    for kind in kinds:
        model_keys = {key for key in model if key[0] == kind}
        block_keys = {key for key in block if key[0] == kind}
        both = model_keys & block_keys
        worst = max(both, key=lambda key: abs(model[key] - block[key]), default=None)
        result[kind] = (len(both), worst, sorted(model_keys ^ block_keys))
    return result


def compare(args):
    block = load(args.block).get("block")
    model = load(args.model).get("model")
    for label, side in (("block", block), ("model", model)):
        if not side:
            sys.exit(f"views_compare: no '{label}' arcs")
    held = {**HELD, **EARLIEST} if args.early else HELD
    kinds = list(HELD) + list(EARLIEST)
    name = f"{args.mode} {args.corner}"

    rows = []
    failures = []
    for kind, (count, worst, unmatched) in largest(model, block, kinds).items():
        title = HELD.get(kind) or EARLIEST[kind]
        if worst is None:
            failures.append(f"{kind}: no arc on both sides")
            rows.append([title, "0", "", "", "", ""])
            continue
        difference = model[worst] - block[worst]
        rows.append([
            title,
            str(count),
            f"{difference:+.1f}",
            f"``{worst[1]}`` {worst[2]}, ``{worst[3]}``",
            f"{model[worst]:.1f}",
            f"{block[worst]:.1f}",
        ])
        if kind in held:
            if abs(difference) > args.tolerance:
                failures.append(f"{kind}: {worst[1]} {worst[2]} differs by {difference:+.1f} ps")
            for key in unmatched[:5]:
                side = "model" if key in model else "block"
                failures.append(f"{kind}: {key[1]} {key[2]} {key[3]} only in the {side}")
            if len(unmatched) > 5:
                failures.append(f"{kind}: {len(unmatched) - 5} more arcs on one side only")
        print(f"views_compare: {name}: {title}: {count} arcs, largest difference "
              f"{difference:+.1f} ps at {worst[1]} {worst[2]}, {len(unmatched)} on one side only")

    header = ["Arc", "Arcs", "Model - block (ps)", "Port", "Model (ps)", "Block (ps)"]
    table = [f".. list-table:: {name}, against the block with its derates", "   :header-rows: 1", ""]
    for row in [header] + rows:
        table.append(f"   * - {row[0]}")
        table += [f"     - {cell}" for cell in row[1:]]
    Path(args.table).write_text("\n".join(table) + "\n")

    for failure in failures:
        print(f"views_compare: {name}: FAILED: {failure}")
    arcs = "setup, hold, latest and earliest" if args.early else "setup, hold and latest"
    print(f"views_compare: {name}: {'FAILED' if failures else 'passed'} "
          f"(tolerance {args.tolerance} ps on {arcs} clock to output)")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Timing model against the block's own port timing")
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("wrapper", help="top module around the model")
    make.add_argument("netlist")
    make.add_argument("out")
    check = commands.add_parser("compare", help="compare the port arcs of one corner")
    check.add_argument("block")
    check.add_argument("model")
    check.add_argument("--mode", required=True)
    check.add_argument("--corner", required=True)
    check.add_argument("--table", required=True)
    check.add_argument("--tolerance", type=float, default=1.0)
    check.add_argument("--early", action="store_true",
                       help="the model side read the early model with -min, so hold its earliest clock to output")
    args = parser.parse_args()
    if args.command == "wrapper":
        wrapper(args.netlist, args.out)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
