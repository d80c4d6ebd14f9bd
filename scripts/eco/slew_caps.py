#!/usr/bin/env python3
# ==============================================================================
#  slew_caps.py                 net length caps of spare cells, SS
# ==============================================================================

import argparse
import gzip
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lib", nargs="+", required=True, help="slow-corner Liberty files")
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--wire-rc", required=True, help="the flow's wire RC file, whose signal capacitance is in fF per um")
parser.add_argument("--limit", type=float, required=True, help="slew limit, ps")
options = parser.parse_args()

TABLE = re.compile(r'(rise|fall)_transition\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*'
                   r'index_2\s*\("([^"]*)"\);\s*values\s*\((.*?)\);', re.S)
PIN_CAP = re.compile(r'pin\s*\((\w+)\)\s*\{[^{}]*?direction\s*:\s*input\s*;[^{}]*?capacitance\s*:\s*([\d.]+)', re.S)


def numbers(text):
    return [float(value) for value in text.split(",")]


def between(xs, ys, x):
    for k in range(len(xs) - 1):
        if xs[k] <= x <= xs[k + 1]:
            return ys[k] + (ys[k + 1] - ys[k]) * (x - xs[k]) / (xs[k + 1] - xs[k])
    return None


# ------------------------------------------------------------------------------
#  Wire capacitance
# ------------------------------------------------------------------------------
with open(options.wire_rc) as stream:
    found = re.search(r"set_wire_rc\s+-signal\s.*-capacitance\s+([\d.Ee+-]+)", stream.read())
if not found:
    sys.exit(f"slew_caps: no signal wire capacitance in {options.wire_rc}")
wire_cap = float(found.group(1))

# ------------------------------------------------------------------------------
#  Cells in the libraries
# ------------------------------------------------------------------------------
texts = {}
for path in options.lib:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    for cell in options.cells:
        start = text.find(f"cell ({cell})")
        if start < 0:
            continue
        end = text.find("\n  cell (", start + 1)
        texts[cell] = text[start:end if end > 0 else len(text)]

missing = [cell for cell in options.cells if cell not in texts]
if missing:
    sys.exit(f"slew_caps: no Liberty for {' '.join(missing)}")

# ------------------------------------------------------------------------------
#  Load at the slew limit
# ------------------------------------------------------------------------------
# The load at which the output slew reaches the limit with the input slew at
# the limit too, over every arc; half of it goes to the wire, so that its
# resistance and the derate stay covered.
print(f"# net length caps of the spare cells at SS and {options.limit:.0f} ps, {wire_cap:.4f} fF/um, written by slew_caps.py")
print(f"# {'cell':<24} {'load at limit, fF':>18} {'input pin, fF':>14} {'length cap, um':>15}")
caps = {}
for cell in options.cells:
    loads = []
    for _, index_1, index_2, values in TABLE.findall(texts[cell]):
        slews = numbers(index_1)
        capacitances = numbers(index_2)
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values)]
        column = [between(slews, [row[k] for row in rows], options.limit) for k in range(len(capacitances))]
        load = between(column, capacitances, options.limit)
        loads.append(load if load is not None else capacitances[-1])
    if not loads:
        sys.exit(f"slew_caps: no transition table in {cell}")
    pins = [float(cap) for _, cap in PIN_CAP.findall(texts[cell])]
    load = min(loads)
    length = load / 2 / wire_cap
    caps[cell] = length
    print(f"# {cell:<24} {load:>18.2f} {max(pins, default=0.0):>14.2f} {length:>15.1f}")

print("set spare_length_cap {")
for cell, length in caps.items():
    print(f"    {cell} {length:.1f}")
print("}")
