#!/usr/bin/env python3
# ==============================================================================
#  gds_layers.py                layer inventory of a block's GDS
# ==============================================================================

import argparse
import hashlib
import pathlib
import re
import sys

import klayout.db as db

# Wiring layers that a metal-only change may touch: M1 to M7 and V1 to V6.
# Every other layer, V0 and the cells' front-end layers among them, is a base
# layer.
METAL_LAYERS = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70}

SCRIPT = pathlib.Path(__file__).resolve()
SCRIPT = SCRIPT.relative_to(SCRIPT.parents[2])


def layer_order(layout):
    return sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer,
                                                            layout.get_info(index).datatype))


def drawn_layers(layout, cell):
    return {index for index in layout.layer_indexes()
            if not db.RecursiveShapeIterator(layout, cell, index).at_end()}


def placed(shape, trans):
    if shape.is_box():
        return str(shape.box.transformed(trans))
    if shape.is_polygon() or shape.is_simple_polygon():
        return str(shape.polygon.transformed(trans))
    if shape.is_path():
        return str(shape.path.transformed(trans))
    if shape.is_text():
        return str(shape.text.transformed(trans))
    sys.exit(f"gds_layers: unread shape {shape} in {shape.cell.name}")


def placement(instance):
    text = f"{instance.cell.name} {instance.cplx_trans}"
    if instance.is_regular_array():
        text += f" {instance.a} {instance.b} {instance.na} {instance.nb}"
    return text


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--lyp", required=True, help="layer properties with the layer names")
parser.add_argument("--top", required=True)
options = parser.parse_args()

names = {}
with open(options.lyp) as stream:
    text = stream.read()
for name, layer, datatype in re.findall(r"<name>([^<]*)</name>.*?<source>(\d+)/(\d+)@", text, re.S):
    names[(int(layer), int(datatype))] = " ".join(name.split()[3:]) or name.strip()

gds_sum = hashlib.sha256()
with open(options.gds, "rb") as stream:
    while block := stream.read(1 << 20):
        gds_sum.update(block)
layout = db.Layout()
layout.read(options.gds)
top = layout.cell(options.top)
if top is None:
    sys.exit(f"gds_layers: no cell {options.top} in {options.gds}")
metal = {index for index in layout.layer_indexes() if layout.get_info(index).layer in METAL_LAYERS}

# ------------------------------------------------------------------------------
#  Cell kinds
# ------------------------------------------------------------------------------
# A via cell is known by what it draws, every shape of it and of its children
# on M1 to M7 or V1 to V6, because via cell names differ between routers.
via_cells = set()
empty_cells = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    layers = drawn_layers(layout, cell)
    if not layers:
        empty_cells.add(cell.cell_index())
    elif layers <= metal:
        via_cells.add(cell.cell_index())

# ------------------------------------------------------------------------------
#  Base layers
# ------------------------------------------------------------------------------
# Shapes are hashed by cell definition, and the cells' places are added to the
# base digest below.
base_rows = []
base_digest = hashlib.sha256()
for index in layer_order(layout):
    if index in metal:
        continue
    info = layout.get_info(index)
    digest = hashlib.sha256()
    total = 0
    cells = 0
    for cell in sorted(layout.each_cell(), key=lambda c: c.name):
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if not shapes:
            continue
        cells += 1
        total += len(shapes)
        digest.update(cell.name.encode())
        for shape in shapes:
            digest.update(shape.encode())
    if not total:
        continue
    base_digest.update(f"{info.layer}/{info.datatype}".encode())
    base_digest.update(digest.hexdigest().encode())
    base_rows.append((info.layer, info.datatype, names.get((info.layer, info.datatype), ""),
                      total, cells, digest.hexdigest()[:16]))

# ------------------------------------------------------------------------------
#  Placements
# ------------------------------------------------------------------------------
# Via instances stay out of the base digest, since their shapes are counted
# on the wiring layers below.
kinds = {index: "via" if index in via_cells else "empty" if index in empty_cells else "cell"
         for index in range(layout.cells()) if index != top.cell_index()}
cell_counts = {kind: sum(1 for value in kinds.values() if value == kind) for kind in ("via", "cell", "empty")}
instances = dict.fromkeys(cell_counts, 0)
placements = []
for parent in [top.cell_index(), *top.called_cells()]:
    for instance in layout.cell(parent).each_inst():
        kind = kinds[instance.cell_index]
        if parent == top.cell_index():
            instances[kind] += 1
        if kind != "via":
            placements.append(f"{layout.cell(parent).name} {placement(instance)}")
base_digest.update(hashlib.sha256("\n".join(sorted(placements)).encode()).hexdigest().encode())

# ------------------------------------------------------------------------------
#  Wiring layers
# ------------------------------------------------------------------------------
# Every shape is hashed where it lies in the top cell, so an added, removed or
# moved via instance changes the digest of its via layer and of the metal
# layers that its cell draws.
metal_rows = []
for index in layer_order(layout):
    if index not in metal:
        continue
    info = layout.get_info(index)
    shapes = []
    iterator = db.RecursiveShapeIterator(layout, top, index)
    while not iterator.at_end():
        shapes.append(placed(iterator.shape(), iterator.trans()))
        iterator.next()
    if not shapes:
        continue
    shapes.sort()
    digest = hashlib.sha256("\n".join(shapes).encode()).hexdigest()
    metal_rows.append((info.layer, info.datatype, names.get((info.layer, info.datatype), ""),
                       top.shapes(index).size(), len(shapes), digest[:16]))

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
print(f"# Layer inventory of {options.top} in {options.gds}, written by {SCRIPT}")
print(f"# GDS sha256 {gds_sum.hexdigest()}")
print()
print("Base layers, shapes by cell definition")
print(f"{'Layer':<8} {'Name':<18} {'Shapes':>10} {'Cells':>6}  Digest")
for layer, datatype, name, total, cells, digest in base_rows:
    print(f"{layer:>3}/{datatype:<4} {name:<18} {total:>10} {cells:>6}  {digest}")
print()
print(f"Wiring layers, shapes as placed in {options.top}")
print(f"{'Layer':<8} {'Name':<18} {'Top shapes':>10} {'Placed':>10}  Digest")
for layer, datatype, name, top_count, total, digest in metal_rows:
    print(f"{layer:>3}/{datatype:<4} {name:<18} {top_count:>10} {total:>10}  {digest}")
print()
print(f"{'Instances in ' + options.top:<30} {'Cells':>6} {'Placed':>10}")
for kind, label in (("via", "via cells"), ("cell", "cells with base shapes"), ("empty", "cells without shapes")):
    print(f"{label:<30} {cell_counts[kind]:>6} {instances[kind]:>10}")
print()
print(f"base layers digest: {base_digest.hexdigest()}")
