# ==============================================================================
#  check_abstract.py            abstract LEF against the final DEF
# ==============================================================================

import json
import os
import re

import klayout.db as db

# The -rd values arrive as globals, and are copied before any name is reused.
lef_file       = globals()["lef"]
def_file       = globals()["def"]
top_name       = globals()["top"]
tech_lef       = globals()["tech"]
view_lefs      = globals()["lefs"].split()
floorplan_file = globals()["floorplan"]
feeds_file     = globals()["feeds"]
settings_file  = globals()["settings"]
layers_file    = globals()["layers"]

# An obstruction farther than this from every drawn shape of its layer is a
# blanket, not an abstract of the layout.
follow_um = 2.0

findings = 0


def report(ok, name, detail):
    global findings
    if not ok:
        findings += 1
    print(f"{'PASS' if ok else 'FAIL'} abstract {name}: {detail}")


# The layout viewer's interpreter ends sys.exit("text") with status 0 and no
# message, so every stop goes through this.
def stop(message):
    print(f"FAIL abstract: {message}")
    raise SystemExit(1)


def region(boxes):
    result = db.Region()
    for box in boxes:
        result.insert(box)
    return result


def tcl_list(path, name):
    with open(path) as text:
        found = re.findall(rf"^\s*set\s+{name}\s+(?:\{{([^}}]*)\}}|(\w+))\s*$", text.read(), re.M)
    if len(found) != 1:
        stop(f"{path} sets {name} {len(found)} times")
    return "".join(found[0]).split()


# ------------------------------------------------------------------------------
#  Settings
# ------------------------------------------------------------------------------
keepout_layers = tcl_list(settings_file, "keepout_layers")
routing        = tcl_list(layers_file, "kit_routing_layers")
removed        = tcl_list(layers_file, "kit_removed_layers")
supply_layer   = tcl_list(layers_file, "kit_top_supply_layer")[0]

with open(tech_lef) as text:
    tech_layers = re.findall(r"^LAYER\s+(\S+)", text.read(), re.M)
if routing[-1] not in tech_layers:
    stop(f"the technology LEF has no layer {routing[-1]}")
allowed = set(tech_layers[:tech_layers.index(routing[-1]) + 1]) - set(removed)

with open(floorplan_file) as text:
    keepout_um = json.load(text)["keepout_um"]
with open(feeds_file) as text:
    feeds = json.load(text)

# ------------------------------------------------------------------------------
#  Abstract, read as text
# ------------------------------------------------------------------------------
# Every statement must be one that this reader knows. Anything else, POLYGON
# and VIA among them, fails rather than being passed over.
with open(lef_file) as text:
    source = text.read()
tokens = re.sub(r"#[^\n]*", " ", source).replace(";", " ; ").split()


class Reader:
    def __init__(self, words):
        self.words = words
        self.at = 0

    def next(self):
        if self.at >= len(self.words):
            stop(f"{lef_file} ends early")
        self.at += 1
        return self.words[self.at - 1]

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words


reader = Reader(tokens)
macros = {}
layers_named = set()


def read_geometry(reader):
    shapes = []
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return shapes
        if word == "LAYER":
            words = reader.statement()
            layer = words[0]
            layers_named.add(layer)
            if len(words) != 1:
                stop(f"LAYER {' '.join(words)} has options that this check does not read")
        elif word == "RECT":
            words = reader.statement()
            if layer is None or len(words) != 4:
                stop(f"RECT {' '.join(words)} is not a plain rectangle on a layer")
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in words)
            shapes.append((layer, db.Box(x1, y1, x2, y2)))
        else:
            stop(f"unread geometry statement {word} in {lef_file}")


def read_macro(reader, name):
    macro = {"pins": {}, "obs": [], "statements": {}}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                stop(f"MACRO {name} closes with another name")
            return macro
        if word in ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY"):
            macro["statements"][word] = reader.statement()
        elif word == "PIN":
            pin_name = reader.next()
            pin = {"shapes": []}
            while True:
                word = reader.next()
                if word == "END":
                    if reader.next() != pin_name:
                        stop(f"PIN {pin_name} closes with another name")
                    break
                if word in ("DIRECTION", "USE", "SHAPE"):
                    pin[word] = " ".join(reader.statement())
                elif word == "PORT":
                    pin["shapes"] += read_geometry(reader)
                else:
                    stop(f"unread statement {word} in PIN {pin_name}")
            macro["pins"][pin_name] = pin
        elif word == "OBS":
            macro["obs"] += read_geometry(reader)
        else:
            stop(f"unread statement {word} in MACRO {name}")


while reader.at < len(tokens):
    word = reader.next()
    if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
        reader.statement()
    elif word == "UNITS":
        words = reader.statement()
        if words != ["DATABASE", "MICRONS", "1000"] or [reader.next(), reader.next()] != ["END", "UNITS"]:
            stop(f"UNITS {' '.join(words)} in {lef_file} is not DATABASE MICRONS 1000 alone")
    elif word == "MACRO":
        name = reader.next()
        macros[name] = read_macro(reader, name)
    elif word == "END" and reader.next() == "LIBRARY":
        if reader.at != len(tokens):
            stop(f"{lef_file} goes on after END LIBRARY")
    else:
        stop(f"unread statement {word} in {lef_file}")

if list(macros) != [top_name]:
    stop(f"{lef_file} holds the macros {' '.join(macros) or 'none'}, not {top_name} alone")
macro = macros[top_name]

# ------------------------------------------------------------------------------
#  Layout from the DEF
# ------------------------------------------------------------------------------
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in [tech_lef] + view_lefs]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.pin_property_name = 1
config.net_property_name = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    stop(f"{def_file} has no cell {top_name}")
units = round(1 / layout.dbu)
if units != 1000:
    stop(f"{def_file} has {units} units a micron, and this check reads the abstract at 1000")

drawn = {layer: db.Region() for layer in routing}
def_pins = {}
straps = {}
for index in layout.layer_indexes():
    base, _, purpose = layout.get_info(index).name.partition(".")
    if base in drawn and purpose in ("", "PIN", "OBS"):
        drawn[base].insert(top.begin_shapes_rec(index))
    if base in drawn and purpose == "PIN":
        for shape in top.shapes(index).each():
            if shape.property(1) is not None:
                def_pins.setdefault(shape.property(1), set()).add((base, shape.bbox()))
    elif base == supply_layer and purpose == "":
        for shape in top.shapes(index).each():
            if shape.property(2) in feeds:
                straps.setdefault(shape.property(2), db.Region()).insert(shape.polygon)
for layer in routing:
    drawn[layer].merge()

# Direction and use of each pin, from the DEF's own text
with open(def_file) as text:
    def_text = text.read()
die = [int(value) for value in re.search(r"^DIEAREA\s+(.*);", def_text, re.M).group(1).replace("(", " ").replace(")", " ").split()]
pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", def_text, re.M | re.S).group(1)
pin_kinds = {}
for statement in pins_section.split(";"):
    found = re.match(r"\s*-\s+(\S+)", statement)
    if not found:
        continue
    direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
    use = re.search(r"\+\s*USE\s+(\S+)", statement)
    pin_kinds[found.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
del def_text

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------
statements = macro["statements"]
size = statements.get("SIZE", [])
expected = ["%g" % (die[2] / units), "BY", "%g" % (die[3] / units)]
sized = len(size) == 3 and ["%g" % float(size[0]), size[1], "%g" % float(size[2])] == expected
report(statements.get("CLASS") == ["BLOCK"] and statements.get("ORIGIN") == ["0", "0"] and die[:2] == [0, 0] and sized,
       "outline", f"CLASS {' '.join(statements.get('CLASS', ['none']))}, ORIGIN "
       f"{' '.join(statements.get('ORIGIN', ['none']))}, SIZE {' '.join(size) or 'none'} "
       f"against the DEF's {' '.join(expected)}")

# ------------------------------------------------------------------------------
#  Layers
# ------------------------------------------------------------------------------
named_removed = sorted({word for word in re.findall(r"[A-Za-z0-9_]+", source) if word in removed})
outside = sorted(layers_named - allowed)
report(not named_removed and not outside, "layers",
       f"uses {' '.join(sorted(layers_named))}; outside the seven-layer stack "
       f"{' '.join(outside) or 'none'}; names of removed layers {' '.join(named_removed) or 'none'}")

# ------------------------------------------------------------------------------
#  Signal and supply pins
# ------------------------------------------------------------------------------
lef_pins = macro["pins"]
missing = sorted(set(def_pins) - set(lef_pins))
extra = sorted(set(lef_pins) - set(def_pins))
moved = sorted(name for name in set(def_pins) & set(lef_pins) if set(lef_pins[name]["shapes"]) != def_pins[name])
kinds = sorted(name for name in set(pin_kinds) & set(lef_pins)
               if (lef_pins[name].get("DIRECTION"), lef_pins[name].get("USE")) != pin_kinds[name])
report(not (missing or extra or moved or kinds) and set(pin_kinds) == set(def_pins), "pins",
       f"{len(lef_pins)} in the abstract, {len(def_pins)} in the DEF; missing {missing[:5]}, "
       f"extra {extra[:5]}, shapes differ {moved[:5]}, direction or use differs {kinds[:5]}")

supplies = {name: pin for name, pin in lef_pins.items() if pin.get("USE") in ("POWER", "GROUND")}
uses = sorted({pin["USE"] for pin in supplies.values()})
for name, pin in sorted(supplies.items()):
    layers = sorted({layer for layer, _ in pin["shapes"]})
    shapes = region(box for _, box in pin["shapes"])
    off_strap = (shapes - straps.get(name, db.Region())).area()
    points = [(layer, round(x * units), round(y * units)) for layer, x, y in feeds.get(name, [])]
    unfed = [f"{x / units:.3f},{y / units:.3f}" for layer, x, y in points
             if not any(shape_layer == layer and box.contains(db.Point(x, y)) for shape_layer, box in pin["shapes"])]
    report(layers == [supply_layer] and off_strap == 0 and bool(points) and not unfed, f"supply {name}",
           f"USE {pin['USE']}, {len(pin['shapes'])} shapes on {' '.join(layers)}, "
           f"{off_strap / units ** 2:.3f} um2 off the net's own {supply_layer} straps, "
           f"{len(points) - len(unfed)} of {len(points)} feed points on the pin {' '.join(unfed[:3])}")
report(uses == ["GROUND", "POWER"] and set(supplies) == set(feeds) - {"pitch_um"}, "supply pins",
       f"{' '.join(sorted(supplies)) or 'none'} with uses {' '.join(uses) or 'none'}, "
       f"feed points for {' '.join(sorted(set(feeds) - {'pitch_um'}))}")

# ------------------------------------------------------------------------------
#  Obstructions
# ------------------------------------------------------------------------------
# Growing the many small shapes by a short step first and merging them makes
# the full growth about ten times faster on the dense layers.
def grown(region, distance):
    first = min(distance, 50)
    return region.sized(first).merged().sized(distance - first).merged()


keepout = db.Region(db.Box(*[round(value * units) for value in keepout_um]))
follow = round(follow_um * units)
for layer in routing:
    obstruction = region(box for shape_layer, box in macro["obs"] if shape_layer == layer)
    pin_shapes = region(box for pin in lef_pins.values() for shape_layer, box in pin["shapes"] if shape_layer == layer)
    uncovered = drawn[layer] - (obstruction + pin_shapes)
    blanket = obstruction - grown(drawn[layer], follow)
    over_pins = obstruction & pin_shapes
    report(uncovered.is_empty() and blanket.is_empty() and over_pins.is_empty(), f"{layer} obstructions",
           f"{obstruction.count()} rectangles; layout outside them and the pins {uncovered.area() / units ** 2:.3f} um2; "
           f"over {follow_um:g} um from the layout {blanket.area() / units ** 2:.3f} um2; "
           f"on the pins {over_pins.area() / units ** 2:.3f} um2")

# ------------------------------------------------------------------------------
#  Keep-out
# ------------------------------------------------------------------------------
# Open on its own layers and on every layer that is not routed, and above them
# only the block's own shapes.
for layer in sorted(set(routing) | layers_named, key=lambda name: (name not in routing, name)):
    inside = region(box for pin in lef_pins.values() for shape_layer, box in pin["shapes"] if shape_layer == layer)
    inside += region(box for shape_layer, box in macro["obs"] if shape_layer == layer)
    inside &= keepout
    if layer in keepout_layers or layer not in routing:
        in_layout = (drawn[layer] & keepout).area() if layer in drawn else 0
        report(inside.is_empty() and in_layout == 0, f"{layer} keep-out",
               f"abstract {inside.area() / units ** 2:.3f} um2 and layout {in_layout / units ** 2:.3f} um2 "
               f"over the keep-out, which must stay open")
    else:
        beyond = inside - drawn[layer]
        report(beyond.is_empty(), f"{layer} keep-out",
               f"abstract {inside.area() / units ** 2:.3f} um2 over the keep-out, "
               f"{beyond.area() / units ** 2:.3f} um2 of it beyond the layout's own shapes")

print(f"{'FAIL' if findings else 'PASS'} abstract: {findings} findings, {os.path.getsize(lef_file)} bytes")
if findings:
    raise SystemExit(1)
