#!/usr/bin/env python3
# Design description of a patched copy

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def copied(path, src, folder):
    """The copy's path of a file or folder under folder/, which must exist."""
    if not path.startswith(folder + "/") and path != folder:
        return path
    copy = src / path
    if not (ROOT / copy).exists():
        sys.exit(f"eco_design: {path} has no copy at {copy}")
    return str(copy)


def main():
    parser = argparse.ArgumentParser(description="Write design.json for the patched copy of rtl/ and tb/.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--src", default="build/eco_trial/src")
    parser.add_argument("--out", default="build/eco_trial/design.json")
    arguments = parser.parse_args()
    src = Path(arguments.src)
    design = json.loads((ROOT / arguments.design).read_text())

    # Point the RTL at the copy
    design["files"] = [copied(path, src, "rtl") for path in design["files"]]
    design["inc"] = [copied(path, src, "rtl") for path in design["inc"]]

    # Add RTL files that only the patch brings
    listed = set(design["files"])
    for path in sorted((ROOT / src / "rtl").glob("*.sv")):
        name = str(path.relative_to(ROOT))
        if name not in listed:
            design["files"].append(name)
            print(f"eco_design: {name} is new in the patched copy, added at the end of the file list")

    # Point the bench at the copy, which holds the bench patch
    bench = design.get("bench")
    if bench:
        bench["files"] = [copied(path, src, "tb") for path in bench["files"]]
        bench["inc"] = [copied(path, src, "tb") for path in bench["inc"]]

    out = ROOT / arguments.out
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: wrote {arguments.out} ({len(design['files'])} RTL files from {src}/rtl)")


if __name__ == "__main__":
    main()
