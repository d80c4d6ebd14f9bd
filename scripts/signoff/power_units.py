#!/usr/bin/env python3
# ==============================================================================
#  power_units.py               per-instance power summed by unit
# ==============================================================================

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict, deque


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
#  Units by instance name
# ------------------------------------------------------------------------------
# Rows in the order of the data flow, then the clock and test cells. A cell
# that the flow named after the RTL belongs to the unit of its name.
UNIT_ORDER = ["packer", "allocator"] + [f"stage {k}" for k in range(16)] + [
    "label delay", "formatter", "register side", "error counters", "core control",
    "clock tree", "clock gates", "hold buffers", "ports", "scan enable tree", "spares",
    "fill and taps",
]

NAMED_UNITS = [
    (r"u_core_access\.gen_error_count", "error counters"),
    (r"gen_stage\[\d+\]\.gen_carried\.u_label_delay\.", "label delay"),
    (r"gen_stage\[(\d+)\]\.", None),
    (r"gen_threshold\[\d+\]\.|u_allocator[._]", "allocator"),
    (r"u_packer\.", "packer"),
    (r"u_formatter[._]|u_skid_buffer\.", "formatter"),
    (r"u_register_block\.|u_core_access\.|u_reg_reset\.|u_drain_monitor\.|u_pause_sync\.|"
     r"u_drained_sync\.|u_request_sync\.|u_acknowledge_sync\.", "register side"),
    (r"u_core_reset\.|u_stall_control\.", "core control"),
]

FLOW_UNITS = [
    (r"clkbuf_|macro_clock_", "clock tree"),
    (r"hold\d+$", "hold buffers"),
    (r"input\d+$|output\d+$|scan_out_buffer_", "ports"),
    (r"scan_en_buffer_", "scan enable tree"),
    (r"spare_\d+_", "spares"),
    (r"FILLER_|TAP_|PHY_", "fill and taps"),
]

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def flow_unit(instance, cell):
    if cell.startswith("ICG"):
        return "clock gates"
    for pattern, unit in FLOW_UNITS:
        if re.match(pattern, instance):
            return unit
    return None


def rtl_unit(instance):
    for pattern, unit in NAMED_UNITS:
        found = re.match(pattern, instance)
        if found:
            return unit if unit else f"stage {found.group(1)}"
    return None


# ------------------------------------------------------------------------------
#  Netlist connectivity
# ------------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.find(";") + 1:]
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\").strip()
        cells[name] = cell
        for pin, expression in CONNECTION.findall(pins):
            for net in expression.strip("{}").split(","):
                net = net.strip().lstrip("\\").strip()
                if not net or re.match(r"\d+'[bh]", net):
                    continue
                if pin in OUTPUT_PINS or (cell.startswith("sram") and pin.startswith("rdata")):
                    drivers.setdefault(net, []).append(name)
                else:
                    loads[net].append(name)
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for net, names in drivers.items():
        for name in names:
            outputs[name].append(net)
    for net, names in loads.items():
        for name in names:
            inputs[name].append(net)
    return cells, drivers, loads, outputs, inputs


def nearest_unit(start, units, step):
    # Breadth-first through cells without a unit; the first level that reaches
    # named cells decides, by the most frequent unit there.
    seen = {start}
    level = [start]
    while level:
        found = defaultdict(int)
        following = []
        for name in level:
            for other in step(name):
                if other in seen:
                    continue
                seen.add(other)
                if other in units:
                    found[units[other]] += 1
                else:
                    following.append(other)
        if found:
            return sorted(found.items(), key=lambda item: (-item[1], UNIT_ORDER.index(item[0])))[0][0]
        level = following
    return None


# ------------------------------------------------------------------------------
#  Power table
# ------------------------------------------------------------------------------
def read_power(path):
    rows = []
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise Unreadable(f"{path}:{number}: {len(row)} fields")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                raise Unreadable(f"{path}:{number}: unreadable figure in {row}")
            rows.append((row[0], row[1], *values))
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return rows


def sum_units(rows, netlist):
    cells, drivers, loads, outputs, inputs = netlist
    missing = [row[0] for row in rows if row[0] not in cells]
    if missing:
        raise Unreadable(f"{len(missing)} instances of the power table are not in the netlist, "
                         f"first {missing[0]}")
    extra = set(cells) - {row[0] for row in rows}
    if extra:
        raise Unreadable(f"{len(extra)} netlist instances have no power, first {sorted(extra)[0]}")

    # Cells that the flow added (buffers, clock tree, fill) keep rows of their
    # own. A cell without either kind of name goes with the RTL unit that it
    # drives, or else the one that drives it, and the search passes through
    # the flow's cells.
    anchors = {row[0]: rtl_unit(row[0]) for row in rows}
    anchors = {name: unit for name, unit in anchors.items() if unit}
    forward = lambda name: [load for net in outputs[name] for load in loads.get(net, [])]
    backward = lambda name: [driver for net in inputs[name] for driver in drivers.get(net, [])]
    units = {}
    for name, cell, *_ in rows:
        if cell.startswith("sram"):
            units[name] = "macros"
        else:
            units[name] = flow_unit(name, cell) or anchors.get(name)
        if units[name] is None:
            units[name] = nearest_unit(name, anchors, forward) or nearest_unit(name, anchors, backward)
            if units[name] is None:
                raise Unreadable(f"{name} reaches no cell named after the RTL")

    table = defaultdict(lambda: {"cells": 0, "flops": 0, "sequential": 0.0, "internal": 0.0,
                                 "switching": 0.0, "leakage": 0.0, "total": 0.0})
    for name, cell, internal, switching, leakage, total in rows:
        entry = table[units[name]]
        entry["cells"] += 1
        if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
            entry["flops"] += 1
            entry["sequential"] += total
        entry["internal"] += internal
        entry["switching"] += switching
        entry["leakage"] += leakage
        entry["total"] += total
    return table


def unit_rows(table):
    order = UNIT_ORDER + ["macros"]
    unknown = set(table) - set(order)
    if unknown:
        raise Unreadable(f"units outside the table: {sorted(unknown)}")
    return [(unit, table[unit]) for unit in order if unit in table]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder whose power check ran")
    parser.add_argument("--netlist", required=True, help="final netlist that the power check read")
    parser.add_argument("--limits", required=True,
                        help="limits whose [power] macro_mw the command adds to each macro instance")
    parser.add_argument("--json", help="write the table here as well")
    args = parser.parse_args()

    try:
        rows = read_power(f"{args.run}/power/instances.tsv")
        with open(f"{args.run}/report.json") as handle:
            figures = json.load(handle).get("figures", {})
        if "power_mw" not in figures:
            raise Unreadable(f"{args.run}/report.json has no power_mw")
        with open(args.limits, "rb") as handle:
            macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw")
        if not macro_mw:
            raise Unreadable(f"{args.limits} gives no [power] macro_mw")
        macros = [row[1] for row in rows if row[1].startswith("sram")]
        unknown = sorted(set(macros) - set(macro_mw))
        if unknown:
            raise Unreadable(f"no macro_mw for {unknown}")
        args.macro_mw = sum(macro_mw[cell] for cell in macros)
        table = sum_units(rows, read_netlist(args.netlist))
        listed = unit_rows(table)
    except (OSError, Unreadable, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL power units: input could not be read: {error}")
        return 1

    total_mw = sum(entry["total"] for _, entry in listed) * 1e3
    print(f"{'unit':18s} {'cells':>6s} {'flops':>6s} {'seq mW':>8s} {'int mW':>8s} {'sw mW':>8s} "
          f"{'leak mW':>8s} {'total mW':>9s}")
    for unit, entry in listed:
        print(f"{unit:18s} {entry['cells']:6d} {entry['flops']:6d} {entry['sequential'] * 1e3:8.3f} "
              f"{entry['internal'] * 1e3:8.3f} {entry['switching'] * 1e3:8.3f} {entry['leakage'] * 1e3:8.3f} "
              f"{entry['total'] * 1e3:9.3f}")
    print(f"{'instances':18s} {sum(e['cells'] for _, e in listed):6d} {'':6s} {'':8s} {'':8s} {'':8s} {'':8s} "
          f"{total_mw:9.3f}")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({unit: entry for unit, entry in listed}, handle, indent=1)

    reported = figures["power_mw"]
    block_mw = total_mw + args.macro_mw
    if abs(block_mw - reported) > 1e-3 * reported:
        print(f"FAIL power units: instances {total_mw:.3f} mW and macros {args.macro_mw:.3f} mW give "
              f"{block_mw:.3f} mW, against power_mw {reported:.3f} mW")
        return 1
    print(f"PASS power units: {len(listed)} units, instances {total_mw:.3f} mW and macros {args.macro_mw:.3f} mW "
          f"give power_mw {reported:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
