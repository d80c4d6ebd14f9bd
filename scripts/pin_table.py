#!/usr/bin/env python3
# ==============================================================================
#  pin_table.py                 signal pins of a DEF by edge
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
arguments = parser.parse_args()

with open(arguments.def_file) as stream:
    text = stream.read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
if not (units and die and pins):
    sys.exit("pin_table: the DEF has no UNITS, DIEAREA or PINS section")
scale = float(units.group(1))
x_low, y_low, x_high, y_high = (int(value) / scale for value in die.groups())

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------
entry = re.compile(r"- (\S+) \+ NET \S+(.*?);\s*$", re.M | re.S)
groups = defaultdict(list)
count = 0
for found in entry.finditer(pins.group(1)):
    name, body = found.groups()
    if "+ SPECIAL" in body:
        continue
    direction = re.search(r"\+ DIRECTION (\S+)", body)
    layer = re.search(r"\+ LAYER (\S+)", body)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
    if not (direction and layer and place):
        sys.exit(f"pin_table: pin {name} has no direction, layer or placement")
    x, y = (int(value) / scale for value in place.groups())
    if abs(x - x_low) < 0.5:
        edge, position = "west", y
    elif abs(x - x_high) < 0.5:
        edge, position = "east", y
    elif abs(y - y_low) < 0.5:
        edge, position = "south", x
    elif abs(y - y_high) < 0.5:
        edge, position = "north", x
    else:
        sys.exit(f"pin_table: pin {name} at {x:.3f} {y:.3f} is on no edge")
    bus = re.sub(r"\[\d+\]$", "", name)
    groups[(edge, bus, direction.group(1).lower(), layer.group(1))].append((position, name))
    count += 1

# ------------------------------------------------------------------------------
#  Table
# ------------------------------------------------------------------------------
rows = []
for (edge, bus, direction, layer), members in groups.items():
    positions = sorted(position for position, _ in members)
    width = f"{len(members)}" if len(members) > 1 or members[0][1] != bus else "1"
    span = f"{positions[0]:.3f}" if len(positions) == 1 else f"{positions[0]:.3f} to {positions[-1]:.3f}"
    rows.append((["west", "south", "east", "north"].index(edge), positions[0], edge, bus, direction, width, layer, span))
rows.sort()

header = ("Edge", "Port", "Dir", "Bits", "Layer", "Position (um)")
columns = [[row[2 + index] for row in rows] for index in range(6)]
widths = [max(len(header[index]), *(len(value) for value in columns[index])) for index in range(6)]
rule = " ".join("=" * width for width in widths)
print(rule)
print(" ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print(" ".join(str(value).ljust(width) for value, width in zip(row[2:], widths)).rstrip())
print(rule)
print(f"\n{count} signal pins; positions are along the edge, x for south and north, y for west and east")
