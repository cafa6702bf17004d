#!/usr/bin/env python3
# Hand-over and model SDC of one mode

import argparse
import re
import sys

CLOCK = re.compile(r"^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$")
DRIVER = re.compile(r"^set_driving_cell .*\[get_ports \{(\S+)\}\]$")
LIB_CELL = re.compile(r"\[get_lib_cells \{[^/}]+/([^}]+)\}\]")
INPUT_DELAY = re.compile(r"^set_input_delay \S+ (.*?)(?: -reference_pin \[get_pins \{[^}]*\}\])? (\[get_ports .*)$")


def main():
    parser = argparse.ArgumentParser(description="Hand-over and model SDC of one mode")
    parser.add_argument("written", help="SDC from flow/views_sdc.tcl")
    parser.add_argument("--header", required=True, help="first comment line of every output")
    parser.add_argument("--handover", required=True)
    parser.add_argument("--model", required=True)
    args = parser.parse_args()

    lines = open(args.written).read().splitlines()

    # Name library cells by cell alone, since the library names differ between corners
    handover = [LIB_CELL.sub(r"[get_lib_cells {*/\1}]", line) for line in lines]

    # Take the driving cell off the clock ports
    # write_timing_model would count its delay into every arc of the clock.
    clock_ports = {match.group(2) for match in map(CLOCK.match, lines) if match}
    without_drivers = []
    dropped = 0
    for line in handover:
        match = DRIVER.match(line)
        if match and match.group(1) in clock_ports:
            dropped += 1
            continue
        without_drivers.append(line)
    if not clock_ports or dropped != len(clock_ports):
        sys.exit(f"views_sdc: {len(clock_ports)} clock ports, {dropped} driving cells taken off them")

    # Start every input at its clock's edge, as write_timing_model does
    # The block's own setup and hold then come out in the model's terms, and the model is written,
    # derated and compared under this one SDC.
    model = []
    rewritten = 0
    for line in without_drivers:
        match = INPUT_DELAY.match(line)
        if match:
            line = f"set_input_delay 0.0000 {match.group(1)} {match.group(2)}"
            rewritten += 1
        elif line.startswith("set_input_delay"):
            sys.exit(f"views_sdc: unparsed line: {line}")
        model.append(line)
    if rewritten == 0:
        sys.exit("views_sdc: no input delay found")

    for path, text, note in (
        (args.handover, handover, "library cells named by cell"),
        (args.model, model, "no driving cell on the clocks, every input delay 0 from its clock's edge"),
    ):
        with open(path, "w") as file:
            file.write(f"# {args.header}\n# {note}\n")
            file.write("\n".join(text) + "\n")
    print(f"views_sdc: {len(clock_ports)} clock ports freed of their driver, {rewritten} input delays set to 0")


if __name__ == "__main__":
    main()
