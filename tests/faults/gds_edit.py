#!/usr/bin/env python3
# ==============================================================================
#  gds_edit.py                  deliberate test bug, a box on a removed layer
# ==============================================================================

import argparse
import pathlib
import sys

import klayout.db as kdb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts" / "signoff"))
from layers import removed_layer_numbers  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="GDS, rewritten in place")
    parser.add_argument("layer", choices=("M8", "M9", "V7", "V8"))
    parser.add_argument("--lyt", nargs="+", required=True)
    args = parser.parse_args()

    number = min(number for number, names in removed_layer_numbers(args.lyt).items() if args.layer in names)
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cells()[0]
    top.shapes(layout.layer(number, 0)).insert(kdb.DBox(10.0, 10.0, 12.0, 10.2))
    layout.write(args.gds)
    print(f"gds_edit: {args.gds}: a {args.layer} box on {number}/0 in {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
