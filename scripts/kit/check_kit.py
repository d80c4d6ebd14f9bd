#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_kit.py  Checks the derived seven-layer kit files
# ----------------------------------------------------------------------

import argparse
import re
import sys

from derive_kit import DROPPED, lef_chunks, routing_layers

results = []


def verdict(name, ok, detail=""):
    results.append(ok)
    print(f"{'ok  ' if ok else 'FAIL'} {name}" + (f": {detail}" if detail else ""))


def read(path):
    with open(path) as handle:
        return handle.read()


def named(text):
    bare = re.sub(r"#[^\n]*", "", text)
    return sorted(set(re.split(r'[\s";{}\[\]]+', bare)) & set(DROPPED))


# ----------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------

def check_lef(path, stock_path):
    text = read(path)
    chunks = lef_chunks(text)

    left = named(text)
    verdict("lef/no-removed-layer", not left, f"{path} names {', '.join(left)}" if left else "")

    defined = {name for kind, name, _ in chunks if kind == "LAYER"}
    dangling = []
    for kind, name, body in chunks:
        if kind in ("VIA", "VIARULE"):
            dangling += [f"{kind} {name} -> {layer}" for layer in
                         re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M) if layer not in defined]
    verdict("lef/no-dangling-layer", not dangling, "; ".join(dangling))

    levels = routing_layers(text)
    stack = [f"M{index}" for index in range(1, 8)]
    verdict("lef/signal-stack", levels[:7] == stack, " ".join(levels))

    directions = []
    for kind, name, body in chunks:
        match = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        if kind == "LAYER" and name in stack and match:
            directions.append(match.group(1))
    expected = ["VERTICAL", "HORIZONTAL"] * 3 + ["VERTICAL"]
    verdict("lef/directions", directions == expected, " ".join(directions))

    if not stock_path:
        return levels

    # everything kept is byte-equal to the stock block of that name
    stock = {(kind, name): body for kind, name, body in lef_chunks(read(stock_path)) if kind != "text"}
    derived = {(kind, name): body for kind, name, body in chunks if kind != "text"}
    changed = [f"{kind} {name}" for (kind, name), body in derived.items() if stock.get((kind, name)) != body]
    verdict("lef/kept-blocks-unchanged", not changed, ", ".join(changed))

    missing = [f"{kind} {name}" for (kind, name), body in stock.items()
               if (kind, name) not in derived and not named(body)]
    verdict("lef/only-removed-blocks-missing", not missing, ", ".join(missing))

    def loose(source):
        return [line.strip() for kind, _, body in lef_chunks(source) if kind == "text"
                for line in body.splitlines() if line.strip()]
    verdict("lef/header-unchanged", loose(read(stock_path)) == loose(text))
    return levels


# ----------------------------------------------------------------------
# RC setting, rules and tracks
# ----------------------------------------------------------------------

def check_plain(label, path):
    left = named(read(path))
    verdict(f"{label}/no-removed-layer", not left, f"{path} names {', '.join(left)}" if left else "")


def check_rcx(path, levels):
    text = read(path)
    match = re.search(r"^LayerCount\s+(\d+)", text, re.M)
    count = int(match.group(1)) if match else None
    verdict("rcx/layer-count", count == len(levels), f"LayerCount {count} for {len(levels)} routing layers")
    highest = max((int(number) for line in text.splitlines() if line.startswith("Metal ")
                   for number in line.split()[1:] if number.isdigit()), default=0)
    verdict("rcx/no-level-above-stack", highest <= len(levels), f"highest level {highest}")


def check_facts(path):
    text = read(path)
    values = dict(re.findall(r"^set\s+(\S+)\s+(.*)$", text, re.M))
    verdict("layers/max-routing-layer", values.get("kit_max_routing_layer") == "M7",
            values.get("kit_max_routing_layer", "unset"))
    verdict("layers/min-routing-layer", values.get("kit_min_routing_layer") == "M2",
            values.get("kit_min_routing_layer", "unset"))
    verdict("layers/top-supply-layer", values.get("kit_top_supply_layer") == "M7",
            values.get("kit_top_supply_layer", "unset"))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--stock-lef")
    parser.add_argument("--rc")
    parser.add_argument("--rcx")
    parser.add_argument("--tracks")
    parser.add_argument("--layers")
    options = parser.parse_args()

    levels = check_lef(options.lef, options.stock_lef)
    if options.rc:
        check_plain("set_rc", options.rc)
    if options.tracks:
        check_plain("tracks", options.tracks)
    if options.rcx:
        check_rcx(options.rcx, levels)
    if options.layers:
        check_facts(options.layers)

    failed = results.count(False)
    print(f"check_kit: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
