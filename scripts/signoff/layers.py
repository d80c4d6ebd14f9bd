#!/usr/bin/env python3
# ==============================================================================
#  layers.py                    no geometry above the seven-layer stack
# ==============================================================================

import argparse
import pathlib
import re
import sys

REMOVED = ("M8", "M9", "V7", "V8")
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


# ------------------------------------------------------------------------------
#  Layer numbers of the removed layers
# ------------------------------------------------------------------------------
# The first technology file that maps a layer's name gives its number, so the
# kit's own file can back up a derived one that no longer names the layer.
def removed_layer_numbers(lyts):
    numbers = {}
    named = set()
    for lyt in lyts:
        text = pathlib.Path(lyt).read_text()
        block = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
        found = set()
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", block.group(1) if block else ""):
            base = name.split(".")[0]
            if base in REMOVED and base not in named:
                numbers.setdefault(int(layer), set()).add(base)
                found.add(base)
        named |= found
    missing = [name for name in REMOVED if name not in named]
    if missing:
        raise ValueError(f"{' '.join(lyts)} map no layer number for {' '.join(missing)}")
    return numbers


# ------------------------------------------------------------------------------
#  GDS
# ------------------------------------------------------------------------------
def check_gds(path, numbers):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    findings = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        shapes = 0
        cells = 0
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            if count:
                shapes += count
                cells += 1
        if shapes:
            placed = any(not top.bbox_per_layer(index).empty() for top in tops)
            findings.append(f"{'/'.join(sorted(numbers[info.layer]))} {info.layer}/{info.datatype}: "
                            f"{shapes} shapes in {cells} cells{'' if placed else ', none placed'}")
    return findings, len(layout.layer_indexes()), layout.cells()


# ------------------------------------------------------------------------------
#  DEF
# ------------------------------------------------------------------------------
def lef_vias(paths):
    vias = {}
    for path in paths:
        current = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                current = words[1]
                vias[current] = set()
            elif current and words[0] == "LAYER":
                vias[current].add(words[1].rstrip(";"))
            elif current and words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
    return vias


def def_sections(path):
    sections = {}
    name = None
    lines = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if name is None and words[0] in ("VIAS", "PINS", "NETS", "SPECIALNETS", "FILLS") and len(words) >= 2:
            name = words[0]
            lines = []
        elif name is not None and words[:2] == ["END", name]:
            sections[name] = " ".join(lines)
            name = None
        elif name is not None:
            lines.append(line.strip())
    return sections


def statements(text):
    for statement in text.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if tokens:
            yield tokens


def def_vias(text, vias):
    for tokens in statements(text):
        if tokens[0] != "-":
            continue
        layers = set()
        for at, token in enumerate(tokens):
            if token in ("RECT", "POLYGON") and at + 1 < len(tokens):
                layers.add(tokens[at + 1])
            elif token == "LAYERS":
                layers.update(tokens[at + 1:at + 4])
        vias[tokens[1]] = layers


def skip_group(tokens, at):
    while at < len(tokens) and tokens[at] != ")":
        at += 1
    return at + 1


class Geometry:
    def __init__(self, vias):
        self.vias = vias
        self.layers = []
        self.via_uses = []
        self.unknown = []

    def via(self, name):
        if name not in self.vias:
            self.unknown.append(name)
        else:
            self.via_uses.append(name)

    # One statement of NETS or SPECIALNETS: wires, patches and vias
    def routes(self, tokens):
        at = 0
        in_route = False
        while at < len(tokens):
            token = tokens[at]
            if token == "+":
                keyword = tokens[at + 1] if at + 1 < len(tokens) else ""
                if keyword in ROUTE_STARTS:
                    self.layers.append(tokens[at + 2])
                    in_route = True
                    at += 3
                elif keyword == "SHIELD":
                    self.layers.append(tokens[at + 3])
                    in_route = True
                    at += 4
                elif keyword in ("RECT", "POLYGON", "LAYER"):
                    self.layers.append(tokens[at + 2])
                    in_route = False
                    at += 3
                elif keyword == "VIA":
                    self.via(tokens[at + 2])
                    in_route = False
                    at += 3
                elif keyword in ("SHAPE", "STYLE", "MASK") and in_route:
                    at += 3
                else:
                    in_route = False
                    at += 2
                continue
            if not in_route:
                at += 1
                continue
            if token == "(":
                at = skip_group(tokens, at)
            elif token == "NEW":
                self.layers.append(tokens[at + 1])
                at += 2
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                at += 2
            elif token == "DO":
                at += 7
            elif token in ("RECT", "VIRTUAL", "TAPER") or token in ORIENTATIONS:
                at += 1
            elif re.fullmatch(r"-?\d+(\.\d+)?", token):
                at += 1
            else:
                self.via(token)
                at += 1

    def fills(self, tokens):
        if len(tokens) > 2 and tokens[0] == "-" and tokens[1] == "LAYER":
            self.layers.append(tokens[2])
        elif len(tokens) > 2 and tokens[0] == "-" and tokens[1] == "VIA":
            self.via(tokens[2])

    def pins(self, tokens):
        for at, token in enumerate(tokens[:-2]):
            if token == "+" and tokens[at + 1] in ("LAYER", "POLYGON"):
                self.layers.append(tokens[at + 2])
            elif token == "+" and tokens[at + 1] == "VIA":
                self.via(tokens[at + 2])


def check_def(path, lefs):
    vias = lef_vias(lefs)
    sections = def_sections(path)
    if "NETS" not in sections and "SPECIALNETS" not in sections:
        raise ValueError(f"{path} has neither NETS nor SPECIALNETS")
    def_vias(sections.get("VIAS", ""), vias)

    geometry = Geometry(vias)
    for name in ("NETS", "SPECIALNETS"):
        for tokens in statements(sections.get(name, "")):
            geometry.routes(tokens)
    for tokens in statements(sections.get("FILLS", "")):
        geometry.fills(tokens)
    for tokens in statements(sections.get("PINS", "")):
        geometry.pins(tokens)

    findings = []
    on_removed = [layer for layer in geometry.layers if layer in REMOVED]
    if on_removed:
        findings.append(f"{len(on_removed)} wires, pins or shapes on {' '.join(sorted(set(on_removed)))}")
    bad_vias = [name for name in geometry.via_uses if vias[name] & set(REMOVED)]
    if bad_vias:
        findings.append(f"{len(bad_vias)} vias touching {' '.join(sorted(set().union(*(vias[v] & set(REMOVED) for v in bad_vias))))}"
                        f" ({' '.join(sorted(set(bad_vias))[:3])})")
    if geometry.unknown:
        findings.append(f"{len(geometry.unknown)} vias or words not understood ({' '.join(sorted(set(geometry.unknown))[:3])})")
    return findings, len(geometry.layers), len(geometry.via_uses)


# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files whose vias the DEF uses")
    parser.add_argument("--gds")
    parser.add_argument("--lyt", nargs="+", default=[], help="KLayout technologies with a LEF/DEF layer map")
    args = parser.parse_args()

    if not args.def_file and not args.gds:
        print("FAIL layers: give --def or --gds")
        return 1

    failed = False
    found = 0
    figures = []
    for kind, path in (("DEF", args.def_file), ("GDS", args.gds)):
        if path is None:
            continue
        if not pathlib.Path(path).is_file():
            print(f"FAIL layers: no {kind} at {path}")
            failed = True
            continue
        try:
            if kind == "DEF":
                missing = [lef for lef in args.lef if not pathlib.Path(lef).is_file()]
                if not args.lef or missing:
                    raise ValueError(f"LEF files missing: {missing or 'none given'}")
                findings, wires, vias = check_def(path, args.lef)
                figures.append(f"DEF {pathlib.Path(path).name}, {wires} wires and pins, {vias} vias read")
            else:
                numbers = removed_layer_numbers(args.lyt)
                findings, layers, cells = check_gds(path, numbers)
                figures.append(f"GDS {pathlib.Path(path).name}, layers "
                               f"{' '.join(f'{n}/*' for n in sorted(numbers))} sought in {layers} layers, {cells} cells")
        except Exception as error:
            print(f"FAIL layers: {kind} {path} could not be read: {error}")
            failed = True
            continue
        for finding in findings:
            print(f"FAIL layers: {kind} {path}: {finding}")
        failed |= bool(findings)
        found += len(findings)

    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} layers: {found} findings on {' '.join(REMOVED)}; {'; '.join(figures) or 'nothing read'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
