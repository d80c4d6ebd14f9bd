#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_views.py  LEF, Liberty and model of one macro agree
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

import liberty

results = []

READ_PORT = ("rclk", "rce", "raddr", "rdata")
PIN_STRIP_LIMIT = 500
CLOCK_OF = {"r": "rclk", "w": "wclk"}


def verdict(name, ok, detail=""):
    results.append(ok)
    print(f"{'ok  ' if ok else 'FAIL'} {name}" + (f": {detail}" if detail else ""))
    return ok


def read(path):
    with open(path) as handle:
        return handle.read()


def nm(value):
    return int(round(float(value) * 1000))


def base(pin):
    return pin.split("[")[0]


def differences(reference, other):
    found = [f"{pin} missing" for pin in sorted(reference.keys() - other.keys())]
    found += [f"{pin} extra" for pin in sorted(other.keys() - reference.keys())]
    found += [f"{pin} {reference[pin]} here, {other[pin]} there" for pin in sorted(reference.keys() & other.keys())
              if reference[pin] != other[pin]]
    return found


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def read_lef(path, cell):
    text = read(path)
    block = re.search(rf"^MACRO\s+{re.escape(cell)}\s*$(.*?)^END\s+{re.escape(cell)}\s*$", text, re.S | re.M)
    if not block:
        return None
    body = block.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    macro = {"width": nm(size.group(1)), "height": nm(size.group(2)), "pins": {}, "obstructions": []}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        macro["pins"][name] = {
            "direction": direction.group(1).lower() if direction else "none",
            "use": use.group(1).upper() if use else "SIGNAL",
            "shapes": shapes(pin),
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if obstruction:
        macro["obstructions"] = shapes(obstruction.group(1))
    return macro


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match:
            found.append((layer, *[nm(value) for value in match.groups()]))
    return found


def lef_signals(macro):
    return {name: pin["direction"] for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


def check_geometry(macro, kit):
    width, height = macro["width"], macro["height"]
    verdict("lef/width-on-grid", all(width % step == 0 for step in (kit["site"], kit["M5"][1], kit["M3"][1])),
            f"{width / 1000:.3f} um")
    verdict("lef/height-on-grid", all(height % step == 0 for step in (kit["row"], kit["M4"][3])),
            f"{height / 1000:.3f} um")

    every = [shape for pin in macro["pins"].values() for shape in pin["shapes"]] + macro["obstructions"]
    off_grid = [shape for shape in every if any(value % kit["grid"] for value in shape[1:])]
    verdict("lef/manufacturing-grid", not off_grid, f"{len(off_grid)} shapes off the grid")

    high = sorted({shape[0] for shape in every if shape[0] in ("M6", "M7")})
    verdict("lef/nothing-on-M6-M7", not high, " ".join(high))

    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    offset, pitch = kit["M3"][0], kit["M3"][1]
    wrong = []
    south, north = [], []
    for name, pin in signals.items():
        for layer, left, bottom, right, top in pin["shapes"]:
            centre = (left + right) // 2
            if layer != "M3" or (centre - offset) % pitch or right - left < kit["M3_width"]:
                wrong.append(name)
            edge = south if bottom == 0 else north if top == height else None
            if edge is None or (edge is south) != (base(name) in READ_PORT):
                wrong.append(f"{name} edge")
            else:
                edge.append(centre)
    verdict("lef/signal-pins-on-M3-tracks-and-edges", not wrong, ", ".join(sorted(set(wrong))[:8]))

    for label, centres in (("south", south), ("north", north)):
        gaps = {right - left for left, right in zip(sorted(centres), sorted(centres)[1:])}
        verdict(f"lef/{label}-pin-pitch", gaps == {144}, f"{len(centres)} pins, gaps {sorted(gaps)}")

    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    straps_ok = set(supplies) == {"VDD", "VSS"} and all(
        layer == "M4" and right - left > 0.9 * width and top - bottom < right - left
        for pin in supplies.values() for layer, left, bottom, right, top in pin["shapes"])
    verdict("lef/supply-straps-on-M4", straps_ok, " ".join(sorted(supplies)))

    covered = []
    for layer in ("M1", "M2", "M3", "M4"):
        boxes = [shape[1:] for shape in macro["obstructions"] if shape[0] == layer]
        body = any(left <= 0 and right >= width and bottom <= PIN_STRIP_LIMIT and top >= height - PIN_STRIP_LIMIT
                   for left, bottom, right, top in boxes)
        if not body:
            covered.append(layer)
    verdict("lef/body-obstructed-M1-M4", not covered, " ".join(f"{layer} open" for layer in covered))


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

def liberty_pins(library, cell):
    types = {group.name: group.simple for group in library.all("type")}
    pins = {}
    for group in cell.all("pin", "bus"):
        names = [group.name]
        if group.kind == "bus":
            kind = types[group.simple["bus_type"]]
            low, high = sorted((int(kind["bit_from"]), int(kind["bit_to"])))
            names = [f"{group.name}[{bit}]" for bit in range(low, high + 1)]
        pins |= dict.fromkeys(names, group.simple.get("direction", "none"))
    return pins


def check_liberty(path, name, macro):
    text = read(path)
    label = os.path.basename(path)
    verdict(f"{label}/marked-estimate", "Generated estimate" in text.split("library")[0])
    library = liberty.parse(text)
    cell = library.find("cell", name)
    if not verdict(f"{label}/cell", cell is not None, name):
        return
    verdict(f"{label}/units", library.simple.get("time_unit") == "1ps"
            and library.complex.get("capacitive_load_unit") == [["1", "ff"]])

    found = differences(lef_signals(macro), liberty_pins(library, cell))
    verdict(f"{label}/pins-match-lef", not found, "; ".join(found[:6]))

    supplies = {group.name: group.simple.get("pg_type") for group in cell.all("pg_pin")}
    verdict(f"{label}/supplies", supplies == {"VDD": "primary_power", "VSS": "primary_ground"}, str(supplies))

    area = float(cell.simple.get("area", 0))
    verdict(f"{label}/area", abs(area - macro["width"] * macro["height"] / 1e6) < 0.01, f"{area}")

    # clocks, constraints and the read arc
    missing = []
    for group in cell.all("pin", "bus"):
        pin = group.name
        clock = CLOCK_OF.get(pin[0])
        arcs = {(timing.simple.get("related_pin"), timing.simple.get("timing_type")) for timing in group.all("timing")}
        if pin in ("rclk", "wclk"):
            if group.simple.get("clock") != "true":
                missing.append(f"{pin} clock")
        elif group.simple.get("direction") == "input":
            for kind in ("setup_rising", "hold_rising"):
                if (clock, kind) not in arcs:
                    missing.append(f"{pin} {kind}")
        elif (clock, "rising_edge") not in arcs:
            missing.append(f"{pin} rising_edge")
    verdict(f"{label}/arcs", not missing, ", ".join(missing))


# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------

def model_pins(path, name):
    with tempfile.TemporaryDirectory() as folder:
        tree = os.path.join(folder, "tree.json")
        run = subprocess.run(["verilator", "--json-only", "-Wno-fatal", "--json-only-output", tree, "--Mdir", folder,
                              "--top-module", name, path], capture_output=True, text=True)
        if run.returncode != 0:
            return None, run.stderr.strip().splitlines()[:3]
        nodes = {}
        top = json.loads(read(tree), object_hook=lambda node: nodes.setdefault(node.get("addr"), node))["modulesp"]
    pins = {}
    module = next(module for module in top if module["name"] == name)
    for port in module.get("stmtsp", []):
        if port["type"] == "VAR" and port.get("direction", "NONE") != "NONE":
            span = nodes[port["dtypep"]].get("range")
            if span:
                high, low = sorted((int(value) for value in span.split(":")), reverse=True)
                names = [f"{port['name']}[{bit}]" for bit in range(low, high + 1)]
            else:
                names = [port["name"]]
            pins |= dict.fromkeys(names, port["direction"].lower())
    return pins, []


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def kit_grid(platform, tech_lef):
    tech = read(tech_lef)
    cells = read(os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"))
    site = re.search(r"^SITE\s+asap7sc7p5t\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", cells, re.S | re.M)
    grid = {"site": nm(site.group(1)), "row": nm(site.group(2)),
            "grid": nm(re.search(r"MANUFACTURINGGRID\s+(\S+)", tech).group(1))}
    tracks = read(os.path.join(platform, "openRoad", "make_tracks.tcl"))
    for layer, *values in re.findall(r"^make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)"
                                     r"\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)", tracks, re.M):
        grid.setdefault(layer, [nm(value) for value in values])
    layer = re.search(r"^LAYER M3\b(.*?)^END M3", tech, re.S | re.M).group(1)
    grid["M3_width"] = nm(re.search(r"^\s*WIDTH\s+(\S+)\s*;", layer, re.M).group(1))
    return grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cell")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--tech-lef", default="build/kit/tech7.lef")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7"))
    options = parser.parse_args()

    macro = read_lef(options.lef, options.cell)
    if verdict("lef/macro", macro is not None, f"{options.cell} in {options.lef}"):
        check_geometry(macro, kit_grid(options.platform, options.tech_lef))
        for path in options.lib:
            check_liberty(path, options.cell, macro)
        pins, errors = model_pins(options.model, options.cell)
        if verdict("model/readable", pins is not None, " ".join(errors)):
            found = differences(lef_signals(macro), pins)
            verdict("model/pins-match-lef", not found, "; ".join(found[:6]))

    failed = results.count(False)
    print(f"check_views: {options.cell}: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
