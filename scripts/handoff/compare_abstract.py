#!/usr/bin/env python3
# ==============================================================================
#  compare_abstract.py          abstract LEF against a released one
# ==============================================================================
"""Compares the outline and pins of a layout's abstract with a released one."""

import argparse
import re
import sys

MACRO_STATEMENTS = ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE")
OUTLINE          = ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE")

# Differences named on the final line, and detail lines under a group
NAMED_DIFFERENCES = 3
DETAIL_LINES      = 10


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
#  LEF reader
# ------------------------------------------------------------------------------
# Every statement of the header, the macro and its pins must be known here.
# POLYGON, VIA, MASK and layer options fail rather than being passed over,
# because a pin shape left out would compare equal. Obstructions are skipped.
class Reader:
    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            text = stream.read()
        self.words = re.sub(r"#[^\n]*", " ", text).replace(";", " ; ").split()
        self.at = 0

    def done(self):
        return self.at >= len(self.words)

    def next(self):
        if self.done():
            raise CheckError(f"{self.path} ends early")
        self.at += 1
        return self.words[self.at - 1]

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def fail(self, message):
        raise CheckError(f"{self.path}: {message}")


def database_units(reader, value):
    try:
        return round(float(value) * 1000)
    except ValueError:
        reader.fail(f"unreadable coordinate {value}")


def read_port(reader, pin_name):
    shapes = set()
    layer = None
    while (word := reader.next()) != "END":
        if word == "LAYER":
            words = reader.statement()
            if len(words) != 1:
                reader.fail(f"PIN {pin_name}: LAYER {' '.join(words)} has options that are not compared")
            layer = words[0]
        elif word == "RECT":
            words = reader.statement()
            if layer is None or len(words) != 4:
                reader.fail(f"PIN {pin_name}: RECT {' '.join(words)} is not a plain rectangle on a layer")
            x1, y1, x2, y2 = (database_units(reader, value) for value in words)
            shapes.add((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        else:
            reader.fail(f"PIN {pin_name}: unread port statement {word}")
    return shapes


def read_pin(reader, pin_name):
    pin = {"DIRECTION": None, "USE": None, "shapes": set()}
    while (word := reader.next()) != "END":
        if word in ("DIRECTION", "USE"):
            pin[word] = " ".join(reader.statement())
        elif word == "PORT":
            pin["shapes"] |= read_port(reader, pin_name)
        else:
            reader.fail(f"PIN {pin_name}: unread statement {word}")
    if reader.next() != pin_name:
        reader.fail(f"PIN {pin_name} closes with another name")
    return pin


def skip_obstructions(reader):
    while reader.next() != "END":
        reader.at -= 1
        reader.statement()


def read_macro(reader, name):
    macro = {"name": name, "statements": {}, "pins": {}}
    while (word := reader.next()) != "END":
        if word in MACRO_STATEMENTS:
            macro["statements"].setdefault(word, []).append(" ".join(reader.statement()))
        elif word == "PIN":
            pin_name = reader.next()
            if pin_name in macro["pins"]:
                reader.fail(f"PIN {pin_name} appears twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif word == "OBS":
            skip_obstructions(reader)
        else:
            reader.fail(f"MACRO {name}: unread statement {word}")
    if reader.next() != name:
        reader.fail(f"MACRO {name} closes with another name")
    return macro


def read_abstract(path):
    try:
        reader = Reader(path)
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"{path}: {error}")
    macros = []
    while not reader.done():
        word = reader.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            reader.statement()
        elif word == "UNITS":
            words = reader.statement()
            if words != ["DATABASE", "MICRONS", "1000"] or [reader.next(), reader.next()] != ["END", "UNITS"]:
                reader.fail(f"UNITS {' '.join(words)} is not DATABASE MICRONS 1000 alone")
        elif word == "MACRO":
            name = reader.next()
            macros.append(read_macro(reader, name))
        elif word == "END" and reader.next() == "LIBRARY":
            if not reader.done():
                reader.fail("goes on after END LIBRARY")
            break
        else:
            reader.fail(f"unread statement {word}")
    else:
        reader.fail("has no END LIBRARY")
    if len(macros) != 1:
        reader.fail(f"holds {len(macros)} macros, not one")
    return macros[0]


# ------------------------------------------------------------------------------
#  Comparisons
# ------------------------------------------------------------------------------
# Each returns its differences as (where, detail), where names the pin and
# layer or statement.
def outline_text(macro):
    words = [f"MACRO {macro['name']}"]
    for key in OUTLINE:
        values = macro["statements"].get(key)
        words.append("; ".join(f"{key} {value}" for value in values) if values else f"no {key}")
    return ", ".join(words)


def compare_outline(reference, layout):
    differences = []
    if reference["name"] != layout["name"]:
        differences.append(("MACRO", f"{layout['name']} against {reference['name']}"))
    for key in OUTLINE:
        if key == "SIZE":
            ours, theirs = (sizes(macro) for macro in (layout, reference))
        elif key == "ORIGIN":
            ours, theirs = (points(macro) for macro in (layout, reference))
        else:
            ours, theirs = (macro["statements"].get(key, []) for macro in (layout, reference))
        if ours != theirs:
            shown = [" ".join(macro["statements"].get(key, ["none"])) for macro in (layout, reference)]
            differences.append((key, f"{shown[0]} against {shown[1]}"))
    return differences


def numbers(macro, key, pattern):
    found = []
    for value in macro["statements"].get(key, []):
        words = value.split()
        if len(words) != len(pattern) or any(word != want for word, want in zip(words, pattern) if want):
            raise CheckError(f"MACRO {macro['name']}: unread {key} {value}")
        try:
            found.append(tuple(round(float(word) * 1000) for word, want in zip(words, pattern) if not want))
        except ValueError:
            raise CheckError(f"MACRO {macro['name']}: unread {key} {value}")
    return found


def sizes(macro):
    return numbers(macro, "SIZE", ("", "BY", ""))


def points(macro):
    return numbers(macro, "ORIGIN", ("", ""))


def compare_names(reference, layout):
    missing = sorted(set(reference["pins"]) - set(layout["pins"]))
    extra = sorted(set(layout["pins"]) - set(reference["pins"]))
    return ([(f"{name} missing", "in the release only") for name in missing] +
            [(f"{name} added", "in the new layout only") for name in extra])


def micrometres(rect):
    return " ".join(f"{value / 1000:g}" for value in rect)


def compare_pins(reference, layout):
    differences = []
    for name in sorted(set(reference["pins"]) & set(layout["pins"])):
        ours, theirs = layout["pins"][name], reference["pins"][name]
        for key in ("DIRECTION", "USE"):
            if ours[key] != theirs[key]:
                differences.append((f"{name} {key}", f"{ours[key]} against {theirs[key]}"))
        layers = sorted({layer for layer, _ in ours["shapes"] | theirs["shapes"]})
        for layer in layers:
            mine = sorted(rect for shape_layer, rect in ours["shapes"] - theirs["shapes"] if shape_layer == layer)
            gone = sorted(rect for shape_layer, rect in theirs["shapes"] - ours["shapes"] if shape_layer == layer)
            if mine or gone:
                detail = ", ".join([f"new {micrometres(rect)}" for rect in mine] +
                                   [f"released {micrometres(rect)}" for rect in gone])
                differences.append((f"{name} {layer}", detail))
    return differences


# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def report(group, differences, passed):
    if not differences:
        print(f"PASS abstract {group}: {passed}")
        return
    print(f"FAIL abstract {group}: {counted(len(differences), 'difference')}, first {differences[0][0]}")
    for where, detail in differences[:DETAIL_LINES]:
        print(f"  {where}: {detail}")
    if len(differences) > DETAIL_LINES:
        print(f"  and {len(differences) - DETAIL_LINES} more")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="abstract LEF of the released layout")
    parser.add_argument("--layout", required=True, help="abstract LEF of the new layout")
    args = parser.parse_args()

    try:
        reference = read_abstract(args.reference)
        layout = read_abstract(args.layout)
        outline = compare_outline(reference, layout)
    except CheckError as error:
        print(f"FAIL abstract compare: {error}")
        return 1

    names = compare_names(reference, layout)
    pins = compare_pins(reference, layout)
    shapes = sum(len(pin["shapes"]) for pin in layout["pins"].values())

    report("outline", outline, outline_text(layout))
    report("pin names", names, f"the same {len(layout['pins'])} pins")
    report("pin shapes", pins, f"DIRECTION, USE and port rectangles of every pin equal ({shapes} rectangles)")

    differences = [("outline " + where, detail) for where, detail in outline] + names + pins
    if differences:
        first = ", ".join(where for where, _ in differences[:NAMED_DIFFERENCES])
        print(f"FAIL abstract compare: {args.layout} differs from {args.reference} in "
              f"{counted(len(differences), 'place')}, first {first}")
        return 1
    print(f"PASS abstract compare: {args.layout} has the outline and pins of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
