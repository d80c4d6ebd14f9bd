# ==============================================================================
#  abstract_lef.py              abstract LEF of the block from its DEF
# ==============================================================================

import json
import os
import re

import klayout.db as db

# The -rd values arrive as globals, and are copied before any name is reused.
def_file       = globals()["def"]
lef_file       = globals()["lef"]
top_name       = globals()["top"]
tech_lef       = globals()["tech"]
view_lefs      = globals()["lefs"].split()
floorplan_file = globals()["floorplan"]


# The layout viewer's interpreter ends sys.exit("text") with status 0 and no
# message, so every stop goes through this.
def fail(message):
    print(f"abstract_lef: {message}")
    raise SystemExit(1)


# ------------------------------------------------------------------------------
#  Obstruction rules
# ------------------------------------------------------------------------------
# Gaps narrower than twice the closing distance are filled, so that the busy
# layers come out as a few hundred rectangles. M6 and M7 keep the 0.816 um
# channels between the grid straps open for the top's wires.
closing_um = {"M1": 1.0, "M2": 1.0, "M3": 1.0, "M4": 1.0, "M5": 1.0, "M6": 0.2, "M7": 0.2}

# Within this distance of a pin and over the keep-out only the drawn shapes are
# obstructed, so that a wire of the top meets no filled gap beside a pin. The
# value is above the kit's wide-metal spacing (0.072 um) and corner spacing
# (0.075 um).
pin_clearance_um = 0.1

# ------------------------------------------------------------------------------
#  Layers of the kit
# ------------------------------------------------------------------------------
with open(tech_lef) as text:
    tech_text = text.read()
tech_layers = re.findall(r"^LAYER\s+(\S+)", tech_text, re.M)
routing = [name for name, kind in re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\S+)", tech_text, re.M)
           if kind == "ROUTING"]
if list(closing_um) != routing:
    fail(f"the technology LEF routes on {' '.join(routing)}, the closing table covers {' '.join(closing_um)}")

# ------------------------------------------------------------------------------
#  DEF outline and pins
# ------------------------------------------------------------------------------
ORIENT = {
    "N":  lambda x, y: (x, y),   "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (-y, x),  "W":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),  "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),   "FW": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    units = die = None
    pins = []
    inside = False
    statement = ""
    with open(path) as text:
        for line in text:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                pins.append(parse_pin(statement))
                statement = ""
    if units is None or die is None or len(die) != 4 or not inside:
        fail(f"{path} has no units, rectangular DIEAREA or PINS section")
    return units, die, pins


def parse_pin(statement):
    words = statement.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    if words[:1] != ["-"]:
        fail(f"unread pin statement: {statement[:80]}")
    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "shapes": []}
    local = []
    entries = " ".join(words[2:]).split("+")[1:]
    for entry in entries:
        key, *values = entry.split()
        if key in ("NET", "SPECIAL"):
            continue
        if key == "DIRECTION" or key == "USE":
            pin[key.lower()] = values[0]
        elif key == "PORT":
            place_port(pin, local)
            local = []
        elif key == "LAYER" and len(values) == 9 and values[1::4] + values[4::4] == ["(", "(", ")", ")"]:
            local.append((values[0], [int(values[at]) for at in (2, 3, 6, 7)]))
        elif key in ("PLACED", "FIXED", "COVER") and len(values) == 5:
            pin["origin"] = (int(values[1]), int(values[2]), values[4])
        else:
            fail(f"pin {pin['name']}: unread entry '+ {entry.strip()}'")
    place_port(pin, local)
    if not pin["shapes"]:
        fail(f"pin {pin['name']} has no placed shape")
    return pin


def place_port(pin, local):
    if not local:
        return
    if "origin" not in pin:
        fail(f"pin {pin['name']} has shapes and no placement")
    x0, y0, orient = pin.pop("origin")
    for layer, (x1, y1, x2, y2) in local:
        (ax, ay), (bx, by) = ORIENT[orient](x1, y1), ORIENT[orient](x2, y2)
        pin["shapes"].append((layer, db.Box(x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by))))


units, die_coords, pins = read_def_pins(def_file)
die_box = db.Box(*die_coords)
if die_box.left != 0 or die_box.bottom != 0:
    fail(f"the DIEAREA starts at ({die_box.left}, {die_box.bottom}), not at the origin")

with open(floorplan_file) as text:
    keepout_um = json.load(text)["keepout_um"]
keepout = db.Region(db.Box(*[round(value * units) for value in keepout_um]))

# ------------------------------------------------------------------------------
#  Layout shapes
# ------------------------------------------------------------------------------
# Cells and macros are drawn from their LEF views, wires and vias from the
# DEF. Routing blockages are intent, not metal, and are left out.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in [tech_lef] + view_lefs]
config.read_lef_with_def = False
config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
if abs(layout.dbu * units - 1) > 1e-9:
    fail(f"layout unit {layout.dbu} um does not match the DEF's {units} a micron")
top = layout.cell(top_name)
if top is None:
    fail(f"the DEF has no cell {top_name}")

metal = {layer: db.Region() for layer in routing}
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    base, _, purpose = name.partition(".")
    if base not in tech_layers and name not in ("OUTLINE", "PLACEMENT_BLK"):
        fail(f"the layout has shapes on {name}, which the technology LEF lacks")
    if base in metal and purpose in ("", "PIN", "OBS"):
        metal[base].insert(top.begin_shapes_rec(index))

# ------------------------------------------------------------------------------
#  Obstructions
# ------------------------------------------------------------------------------
def rectangles(region):
    best = None
    for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
        pieces = [piece for polygon in region.each_merged() for piece in polygon.decompose_trapezoids(mode)]
        if best is None or len(pieces) < len(best):
            best = pieces
    boxes = []
    for piece in best:
        if not piece.is_box():
            fail(f"an obstruction piece is not a rectangle: {piece}")
        boxes.append(piece.bbox())
    return sorted(boxes, key=lambda box: (box.bottom, box.left, box.top, box.right))


# Growing the many small shapes by a short step first and merging them makes
# the full growth about ten times faster on the dense layers.
def grown(region, distance):
    first = min(distance, 50)
    return region.sized(first).merged().sized(distance - first).merged()


outline = db.Region(die_box)
clearance = round(pin_clearance_um * units)
obstructions = {}
for layer in routing:
    drawn = metal[layer].merged() & outline
    pin_shapes = db.Region()
    for pin in pins:
        for shape_layer, box in pin["shapes"]:
            if shape_layer == layer:
                pin_shapes.insert(box)
    exact = keepout + pin_shapes.sized(clearance)
    distance = round(closing_um[layer] * units)
    closed = grown(drawn, distance).sized(-distance) & outline
    obstructions[layer] = rectangles(((closed - exact) + (drawn & exact)) - pin_shapes)

# ------------------------------------------------------------------------------
#  LEF
# ------------------------------------------------------------------------------
def um(value):
    text = f"{value / units:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def rect(box):
    return f"        RECT {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)} ;"


lines = [
    f"# Abstract of {top_name}, written by scripts/handoff/abstract_lef.py from {def_file}",
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "",
    f"MACRO {top_name}",
    "  CLASS BLOCK ;",
    "  ORIGIN 0 0 ;",
    f"  FOREIGN {top_name} 0 0 ;",
    f"  SIZE {um(die_box.width())} BY {um(die_box.height())} ;",
    "  SYMMETRY X Y ;",
]
signal = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
supply = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
for pin in signal + supply:
    lines += [f"  PIN {pin['name']}",
              f"    DIRECTION {pin['direction']} ;",
              f"    USE {pin['use']} ;",
              "    PORT"]
    for layer in routing:
        boxes = sorted((box for shape_layer, box in pin["shapes"] if shape_layer == layer),
                       key=lambda box: (box.left, box.bottom))
        if boxes:
            lines.append(f"      LAYER {layer} ;")
            lines += [rect(box) for box in boxes]
    unknown = {shape_layer for shape_layer, _ in pin["shapes"]} - set(routing)
    if unknown:
        fail(f"pin {pin['name']} has shapes on {' '.join(sorted(unknown))}")
    lines += ["    END", f"  END {pin['name']}"]

lines.append("  OBS")
for layer in routing:
    if obstructions[layer]:
        lines.append(f"    LAYER {layer} ;")
        lines += [rect(box)[2:] for box in obstructions[layer]]
lines += ["  END", f"END {top_name}", "", "END LIBRARY"]

with open(lef_file, "w") as text:
    text.write("\n".join(lines) + "\n")

counts = " ".join(f"{layer} {len(obstructions[layer])}" for layer in routing)
print(f"abstract_lef: {lef_file}, {len(signal)} signal and {len(supply)} supply pins, obstructions {counts}")
