#!/usr/bin/env python3
# ==============================================================================
#  compare_gds_layers.py        GDS layer inventory against a released one
# ==============================================================================

import argparse
import re
import sys

HEADER      = re.compile(r"# Layer inventory of (\S+) in (\S+), written by (\S+)$")
GDS_SUM     = re.compile(r"# GDS sha256 ([0-9a-f]{64})$")
BASE_TITLE  = "Base layers, shapes by cell definition"
METAL_TITLE = re.compile(r"Wiring layers, shapes as placed in (\S+)$")
COLUMNS     = re.compile(r"Layer +Name +(Shapes +Cells|Top shapes +Placed) +Digest$")
LAYER_ROW   = re.compile(r" *(\d+)/(\d+) +(?:(\S.*?) +)?(\d+) +(\d+) +([0-9a-f]{16})$")
INSTANCES   = re.compile(r"Instances in (\S+) +Cells +Placed$")
KIND_ROW    = re.compile(r"(via cells|cells with base shapes|cells without shapes) +(\d+) +(\d+)$")
BASE_DIGEST = re.compile(r"base layers digest: ([0-9a-f]{64})$")
KINDS       = ("via cells", "cells with base shapes", "cells without shapes")


class ParseError(Exception):
    pass


# ------------------------------------------------------------------------------
#  Inventory reader
# ------------------------------------------------------------------------------
# Every line must be one that gds_layers.py writes, and every part must be
# present, because a row that is passed over would compare equal.
def read_inventory(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")

    inventory = {"base": {}, "metal": {}, "kinds": {}, "digest": None}
    titles = set()
    part = None
    for number, line in enumerate(lines, 1):
        def fail(message):
            raise ParseError(f"{path} line {number}: {message}: {line!r}")

        if number == 1:
            if not (match := HEADER.match(line)):
                fail("not an inventory header")
            inventory["top"], inventory["gds"] = match.group(1), match.group(2)
            continue
        if number == 2:
            if not GDS_SUM.match(line):
                fail("no GDS sum")
            continue
        if not line:
            part = None
            continue

        title = None
        if line == BASE_TITLE:
            title, cell = "base", inventory["top"]
        elif match := METAL_TITLE.match(line):
            title, cell = "metal", match.group(1)
        elif match := INSTANCES.match(line):
            title, cell = "kinds", match.group(1)
        if title:
            if part or title in titles or cell != inventory["top"]:
                fail("title out of place")
            titles.add(title)
            part = title
            continue

        if part in ("base", "metal") and COLUMNS.match(line):
            continue
        if part in ("base", "metal") and (match := LAYER_ROW.match(line)):
            key = f"{match.group(1)}/{match.group(2)}"
            if key in inventory["base"] or key in inventory["metal"]:
                fail(f"layer {key} listed twice")
            inventory[part][key] = (match.group(3) or key, match.group(6))
        elif part == "kinds" and (match := KIND_ROW.match(line)):
            if match.group(1) in inventory["kinds"]:
                fail("instance kind listed twice")
            inventory["kinds"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif part is None and (match := BASE_DIGEST.match(line)) and inventory["digest"] is None:
            inventory["digest"] = match.group(1)
        else:
            fail("unparsed line")

    if len(lines) < 2:
        raise ParseError(f"{path}: {len(lines)} lines, too short for an inventory")
    missing = [name for name, found in (("base layers", inventory["base"]), ("wiring layers", inventory["metal"]),
                                        ("instance counts", len(inventory["kinds"]) == len(KINDS)),
                                        ("base layers digest", inventory["digest"])) if not found]
    if missing:
        raise ParseError(f"{path}: no {', no '.join(missing)}")
    return inventory


# ------------------------------------------------------------------------------
#  Comparison
# ------------------------------------------------------------------------------
def changed_layers(old, new):
    keys = sorted(set(old) | set(new), key=lambda key: tuple(int(part) for part in key.split("/")))
    return [(old.get(key) or new.get(key))[0] for key in keys
            if old.get(key, (None, None))[1] != new.get(key, (None, None))[1]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="inventory of the released layout")
    parser.add_argument("layout", help="inventory of the changed layout")
    args = parser.parse_args()

    try:
        old = read_inventory(args.reference)
        new = read_inventory(args.layout)
    except ParseError as error:
        print(f"FAIL GDS layers: {error}")
        return 1

    print(f"GDS layers of {new['gds']} against {old['gds']}")
    for kind in KINDS:
        if old["kinds"][kind] != new["kinds"][kind]:
            print(f"  {kind}: {old['kinds'][kind][1]} placed, now {new['kinds'][kind][1]}")
    metal = changed_layers(old["metal"], new["metal"])
    base = changed_layers(old["base"], new["base"])
    regrouped = sorted(set(old["base"]) & set(new["metal"]) | set(old["metal"]) & set(new["base"]))
    if metal:
        print(f"  wiring layers changed: {', '.join(metal)}")
    if base:
        print(f"  base layers changed: {', '.join(base)}")

    if old["top"] != new["top"]:
        print(f"FAIL GDS layers: top cell {new['top']}, released {old['top']}")
        return 1
    if regrouped:
        print(f"FAIL GDS layers: {', '.join(regrouped)} base in one inventory and wiring in the other")
        return 1
    if old["digest"] != new["digest"]:
        print(f"FAIL GDS layers: base layers digest differs ({new['digest'][:16]}, released {old['digest'][:16]})")
        return 1
    if base:
        print(f"FAIL GDS layers: base layers digest equal, but the rows of {', '.join(base)} differ")
        return 1
    print(f"PASS GDS layers: base layers digest equal, wiring layers changed: {', '.join(metal) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
