#!/usr/bin/env python3
# ==============================================================================
#  timing_libs.py               clock gate views for the open timer
# ==============================================================================
"""Copies Liberty files without the when condition of the clock gates' enabled arc."""

import argparse
import os
import re
import sys

# With the condition, OpenSTA leaves registers behind a gate untimed where the
# condition is constant, as in shift mode with scan_en at 1. On the released
# layout the shift-mode hold slack at SS read 28.7 ps with the kit's views,
# against 27.1 ps without the condition, the figure of the sign-off run.
ENABLED = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')


def strip_gates(text):
    lines = text.split("\n")
    cell = None
    gates = {}
    depth = 0
    pin_depth = None
    arc_depth = None
    for number, line in enumerate(lines):
        match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
        if re.match(r'\s*clock_gating_integrated_cell\s*:', line):
            gates.setdefault(cell, 0)
        if pin_depth is None and re.match(r'\s*pin\s*\(\s*"?GCLK"?\s*\)', line):
            pin_depth = depth
        if pin_depth is not None and arc_depth is None and re.match(r'\s*timing\s*\(\s*\)', line):
            arc_depth = depth
        if arc_depth is not None and ENABLED.match(line):
            lines[number] = ""
            gates[cell] = gates.get(cell, 0) + 1
        depth += line.count("{") - line.count("}")
        if arc_depth is not None and depth <= arc_depth:
            arc_depth = None
        if pin_depth is not None and depth <= pin_depth:
            pin_depth = None
    return "\n".join(lines), gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    failed = False
    for path in args.libs:
        with open(path) as stream:
            text, gates = strip_gates(stream.read())
        missed = sorted(cell for cell, count in gates.items() if count == 0)
        if not gates:
            print(f"FAIL timing_libs: {path} holds no clock gate")
            failed = True
            continue
        if missed:
            print(f"FAIL timing_libs: {path}: no enabled GCLK arc found in {', '.join(missed)}")
            failed = True
            continue
        with open(os.path.join(args.out, os.path.basename(path)), "w") as stream:
            stream.write(text)
        print(f"{os.path.basename(path)}: {sum(gates.values())} conditions removed in {len(gates)} clock gates")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
