#!/usr/bin/env python3
# ==============================================================================
#  gds_edit.py                  deliberate test bugs written into a GDS
# ==============================================================================

import argparse
import pathlib
import sys

import klayout.db as kdb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts" / "signoff"))
from layers import removed_layer_numbers  # noqa: E402

REMOVED_LAYERS = ("M8", "M9", "V7", "V8")


# ------------------------------------------------------------------------------
#  Edits
# ------------------------------------------------------------------------------
def removed_layer_box(layout, top, args):
    number = min(number for number, names in removed_layer_numbers(args.lyt).items() if args.edit in names)
    top.shapes(layout.layer(number, 0)).insert(kdb.DBox(10.0, 10.0, 12.0, 10.2))
    return f"a {args.edit} box on {number}/0 in {top.name}"


# The lowest, then leftmost, instance of the cell in the top cell
def first_instance(layout, top, name):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"gds_edit: no cell {name}")
    found = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    if not found:
        sys.exit(f"gds_edit: no instance of {name} in {top.name}")
    return min(found, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))


def move_cell(layout, top, args):
    instance = first_instance(layout, top, args.cell)
    old = instance.dcplx_trans
    instance.dcplx_trans = kdb.DCplxTrans(args.step, 0.0) * old
    return f"{args.cell} at {old.disp} moved by {args.step} um in x in {top.name}"


def add_via(layout, top, args):
    instance = first_instance(layout, top, args.cell)
    copy = top.insert(instance.cell_inst)
    copy.dcplx_trans = kdb.DCplxTrans(args.step, 0.0) * instance.dcplx_trans
    return f"a {args.cell} instance added at {copy.dcplx_trans.disp} in {top.name}"


EDITS = dict.fromkeys(REMOVED_LAYERS, removed_layer_box) | {"move-cell": move_cell, "add-via": add_via}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="GDS, rewritten in place")
    parser.add_argument("edit", choices=EDITS,
                        help="a box on a removed layer, a moved cell instance or an added via instance")
    parser.add_argument("--lyt", nargs="+", help="technologies that name the removed layers")
    parser.add_argument("--cell", help="cell of the instance to move or copy")
    parser.add_argument("--step", type=float, default=0.054, help="shift in x in um, one placement site")
    args = parser.parse_args()
    if args.edit in REMOVED_LAYERS and not args.lyt:
        parser.error(f"{args.edit} needs --lyt")
    if args.edit not in REMOVED_LAYERS and not args.cell:
        parser.error(f"{args.edit} needs --cell")

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cells()[0]
    done = EDITS[args.edit](layout, top, args)
    layout.write(args.gds)
    print(f"gds_edit: {args.gds}: {done}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
