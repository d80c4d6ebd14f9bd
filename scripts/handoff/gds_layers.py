#!/usr/bin/env python3
# ==============================================================================
#  gds_layers.py                layer inventory of a block's GDS
# ==============================================================================

import argparse
import hashlib
import re
import sys

import klayout.db as db

# Wiring layers that a metal-only change may touch: M1 to M7 and V1 to V6.
# Every other layer, V0 and the cells' front-end layers among them, is a base
# layer.
METAL_LAYERS = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70}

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

layout = db.Layout()
layout.read(options.gds)
top = layout.cell(options.top)
if top is None:
    sys.exit(f"gds_layers: no cell {options.top} in {options.gds}")

# ------------------------------------------------------------------------------
#  Shapes by layer
# ------------------------------------------------------------------------------
# Each layer's digest covers every shape of every cell on it, by cell name,
# so equal digests mean equal drawings on that layer.
rows = []
base_digest = hashlib.sha256()
for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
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
    kind = "metal" if info.layer in METAL_LAYERS else "base"
    if kind == "base":
        base_digest.update(f"{info.layer}/{info.datatype}".encode())
        base_digest.update(digest.hexdigest().encode())
    rows.append((info.layer, info.datatype, names.get((info.layer, info.datatype), ""), kind,
                 top.shapes(index).size(), total, cells, digest.hexdigest()[:16]))

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------
# The base layers of the block also follow from where each cell is placed.
placements = sorted(f"{instance.cell.name} {instance.trans}" for instance in top.each_inst())
place_digest = hashlib.sha256("\n".join(placements).encode())
base_digest.update(place_digest.hexdigest().encode())

print(f"# Layer inventory of {options.top} in {options.gds.split('/')[-1]}, written by gds_layers.py")
print(f"{'Layer':<8} {'Name':<16} {'Kind':<6} {'Top shapes':>10} {'All shapes':>10} {'Cells':>6}  Digest")
for layer, datatype, name, kind, top_count, total, cells, digest in rows:
    print(f"{layer:>3}/{datatype:<4} {name:<16} {kind:<6} {top_count:>10} {total:>10} {cells:>6}  {digest}")
print()
print(f"instances in {options.top}: {len(placements)}, placement digest {place_digest.hexdigest()[:16]}")
print(f"base layers digest: {base_digest.hexdigest()}")
