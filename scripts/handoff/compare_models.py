#!/usr/bin/env python3
# ==============================================================================
#  compare_models.py            clock insertion and port arcs of two models
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

GROUPS = [("framer stream", r"in_"), ("label stream", r"out_"), ("register port", r"cfg_"),
          ("test", r"scan_|test_mode")]


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
#  Liberty groups
# ------------------------------------------------------------------------------
def blocks(text, start, kind):
    # Yields (name, body) of each group of this kind directly inside text[start:]
    pattern = re.compile(r'\b' + kind + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    position = start
    while True:
        found = pattern.search(text, position)
        if not found:
            return
        depth = 1
        index = found.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        if depth:
            raise Unreadable(f"unbalanced group {kind}({found.group(1)})")
        yield found.group(1), text[found.end():index - 1]
        position = index


def table_values(body, table):
    found = re.search(table + r'\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)', body, re.S)
    if not found:
        found = re.search(table + r'\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*"([^"]*)"', body, re.S)
    if not found:
        return []
    return [float(value) for value in re.findall(r'-?\d+(?:\.\d+)?(?:e-?\d+)?', found.group(1))]


def read_model(path):
    with open(path) as handle:
        text = handle.read()
    arcs = []
    for pin, body in blocks(text, 0, "pin"):
        for _, timing in blocks(body, 0, "timing"):
            kind = re.search(r'timing_type\s*:\s*"?(\w+)', timing)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            if not kind:
                raise Unreadable(f"{path}: pin {pin} has a timing group without a type")
            values = []
            for table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                values += table_values(timing, table)
            if not values and kind.group(1) not in ("min_pulse_width",):
                raise Unreadable(f"{path}: pin {pin} {kind.group(1)} has no values")
            arcs.append((pin, related.group(1) if related else "", kind.group(1), values))
    if not arcs:
        raise Unreadable(f"{path}: no timing arcs")
    return arcs


# ------------------------------------------------------------------------------
#  Figures
# ------------------------------------------------------------------------------
def figures(arcs):
    result = {}
    for pin, related, kind, values in arcs:
        if kind in ("min_clock_tree_path", "max_clock_tree_path") and values:
            key = (f"{pin} insertion", "minimum" if kind.startswith("min") else "maximum")
            result[key] = min(values) if kind.startswith("min") else max(values)
    grouped = defaultdict(list)
    for pin, related, kind, values in arcs:
        group = next((name for name, pattern in GROUPS if re.match(pattern, pin)), None)
        if group is None or not values or kind not in ("setup_rising", "hold_rising", "rising_edge"):
            continue
        grouped[(f"{group}, {kind.replace('_rising', '').replace('rising_edge', 'clock to output')}", related)] \
            += values
    for (name, related), values in grouped.items():
        result[(name, f"largest at {related}")] = max(values)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="model of the earlier release")
    parser.add_argument("model", help="model of the new release")
    parser.add_argument("--names", nargs=2, default=["reference", "model"])
    args = parser.parse_args()
    try:
        old = figures(read_model(args.reference))
        new = figures(read_model(args.model))
    except (OSError, Unreadable, ValueError) as error:
        print(f"compare models: input could not be read: {error}")
        return 1
    if set(old) != set(new):
        print(f"compare models: the models differ in their arcs: {sorted(set(old) ^ set(new))[:3]}")
        return 1
    print(f"{'figure':44s} {'which':22s} {args.names[0]:>10s} {args.names[1]:>10s} {'change':>8s}")
    for key in sorted(old):
        print(f"{key[0]:44s} {key[1]:22s} {old[key]:10.1f} {new[key]:10.1f} {new[key] - old[key]:+8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
