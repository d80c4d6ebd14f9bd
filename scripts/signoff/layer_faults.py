#!/usr/bin/env python3
# ==============================================================================
#  layer_faults.py              DEF and GDS copies with an M8 shape added
# ==============================================================================

import argparse
import sys

from layers import removed_layer_numbers


def add_def_wire(source, target):
    added = False
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            out.write(line)
            if not added and "+ ROUTED " in line:
                out.write("      NEW M8 200 ( 10000 10000 ) ( * 20000 )\n")
                added = True
    return added


def add_gds_box(source, target, lyt):
    import klayout.db as kdb

    layer = min(number for number, names in removed_layer_numbers(lyt).items() if "M8" in names)
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    index = layout.layer(layer, 0)
    top.shapes(index).insert(kdb.DBox(10.0, 10.0, 12.0, 10.2))
    layout.write(target)
    return f"{top.name} {layer}/0"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("def", "gds"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--lyt", nargs="+", default=[])
    args = parser.parse_args()

    if args.kind == "def":
        if not add_def_wire(args.source, args.target):
            print(f"layer fault: no routed wire in {args.source} to follow")
            return 1
        print(f"layer fault: {args.target} has an M8 wire")
    else:
        where = add_gds_box(args.source, args.target, args.lyt)
        print(f"layer fault: {args.target} has an M8 box in {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
