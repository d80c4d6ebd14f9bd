#!/usr/bin/env python3
# ==============================================================================
#  model_check.py               timing models against the flat block
# ==============================================================================
"""Compares each timing model with the flat routed block, port by port."""

import argparse
import sys

# Rows that carry no figure and need none
NOT_TIMED = {"clock": "clock input", "constant": "held by case analysis"}

# Figures of the model's arcs by role, each with the edges that it holds. A
# path from an input to an output has its figure among the port timing.
ROLE_FIGURES = {
    "combinational": ("port", [("through_max", "-"), ("through_min", "-")]),
    "setup": ("arc", [("setup", "rise"), ("setup", "fall")]),
    "hold": ("arc", [("hold", "rise"), ("hold", "fall")]),
    "Reg Clk to Q": ("arc", [("clock_to_output_max", "rise"), ("clock_to_output_max", "fall"),
                             ("clock_to_output_min", "rise"), ("clock_to_output_min", "fall")]),
    "width": ("clock", [("pulse_width", "high"), ("pulse_width", "low")]),
    "period": ("clock", [("period", "-")]),
    "min clock tree path": ("clock", [("latency_min", "rise"), ("latency_min", "fall")]),
    "max clock tree path": ("clock", [("latency_max", "rise"), ("latency_max", "fall")]),
}

TABLE_HEADER = ("corner", "mode", "port", "figure", "clock", "edge", "model", "flat", "difference", "limit", "note")


class CheckError(Exception):
    pass


def number(text, path, line):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{path}: unreadable figure in '{line.strip()}'")


def read_ports(path, view):
    """The figures of one table, by kind of row."""
    header = None
    table = {"figures": {}, "kinds": {}, "arcs": {}, "pins": {}, "clocks": {}, "model_arcs": []}
    with open(path) as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if words[0] == "view":
                header = dict(zip(words[0::2], words[1::2]))
            elif words[0] == "port" and len(words) == 5:
                port, kind, clock, value = words[1:]
                timed = value != "-"
                table["kinds"].setdefault(port, {})
                table["kinds"][port][kind] = table["kinds"][port].get(kind, False) or timed
                if timed:
                    table["figures"][(port, kind, clock)] = number(value, path, line)
            elif words[0] == "arc" and len(words) == 6:
                port, kind, clock, edge, value = words[1:]
                table["arcs"][(port, kind, clock, edge)] = number(value, path, line)
            elif words[0] == "pin" and len(words) == 5:
                port, figure, side, value = words[1:]
                table["pins"][(port, figure, side)] = number(value, path, line)
            elif words[0] == "clock" and len(words) == 5:
                port, figure, edge, value = words[1:]
                table["clocks"][(port, figure, edge)] = number(value, path, line)
            elif words[0] == "model_arc" and len(words) == 4 and view == "model":
                table["model_arcs"].append(tuple(words[1:]))
            elif words[0] not in ("worst", "slack") or len(words) not in (3, 4):
                raise CheckError(f"{path}: unreadable row '{line.strip()}'")
    if not header or header.get("view") != view:
        raise CheckError(f"{path} is no {view} table")
    for kind, text in (("kinds", "port"), ("arcs", "arc"), ("pins", "input pin"), ("clocks", "clock pin")):
        if not table[kind]:
            raise CheckError(f"{path} has no {text} rows")
    if view == "model" and not table["model_arcs"]:
        raise CheckError(f"{path} lists no arc of the model")
    return header["mode"], header["corner"], table


# ------------------------------------------------------------------------------
#  Port timing at the constraints' drive and load
# ------------------------------------------------------------------------------
def compare_ports(corner, mode, flat, model, untimed, limit):
    lines = []
    failures = []
    flat_kinds, model_kinds = flat["kinds"], model["kinds"]
    flat_figures, model_figures = flat["figures"], model["figures"]
    for port in sorted(set(flat_kinds) | set(model_kinds)):
        if port not in flat_kinds or port not in model_kinds:
            failures.append(f"{port} is missing in the {'flat' if port not in flat_kinds else 'model'} table")
            continue
        kinds_flat = flat_kinds[port]
        kinds_model = model_kinds[port]
        keys_flat = {key for key in flat_figures if key[0] == port}
        keys_model = {key for key in model_figures if key[0] == port}

        plain = set(kinds_flat) & set(NOT_TIMED)
        if plain or set(kinds_model) & set(NOT_TIMED):
            if set(kinds_flat) != set(kinds_model) or len(plain) != 1:
                failures.append(f"{port} is {sorted(kinds_flat)} flat and {sorted(kinds_model)} in the model")
            else:
                lines.append((corner, mode, port, "-", "-", "-", "-", "-", NOT_TIMED[plain.pop()]))
            continue

        if port in untimed:
            bounds = sorted(key for key in keys_flat if key[1] == "max_delay")
            if keys_model or not bounds or len(bounds) != len(keys_flat):
                failures.append(f"{port} should have only a bound flat and nothing in the model, has "
                                f"{sorted(key[1:] for key in keys_flat)} and {sorted(key[1:] for key in keys_model)}")
                continue
            for key in bounds:
                lines.append((corner, mode, port, key[1], key[2], "-", f"{flat_figures[key]:.3f}", "-",
                              "bound applied at the top"))
            continue

        for view, kinds in (("flat", kinds_flat), ("model", kinds_model)):
            for kind, timed in sorted(kinds.items()):
                if not timed:
                    failures.append(f"{port} has no {kind} path {view}")
                    lines.append((corner, mode, port, kind, "-", "-", "-", "-", f"no path {view}"))
        for key in sorted(keys_flat | keys_model):
            if key not in flat_figures or key not in model_figures:
                side = "flat" if key not in flat_figures else "in the model"
                failures.append(f"{port} {key[1]} at {key[2]} is not timed {side}")
                lines.append((corner, mode, port, key[1], key[2],
                              f"{model_figures[key]:.3f}" if key in model_figures else "-",
                              f"{flat_figures[key]:.3f}" if key in flat_figures else "-", "-", "not timed in both"))
                continue
            difference = round(model_figures[key] - flat_figures[key], 3) + 0.0
            over = abs(difference) > limit
            if over:
                failures.append(f"{port} {key[1]} at {key[2]} differs by {difference:+.3f} ps")
            lines.append((corner, mode, port, key[1], key[2], f"{model_figures[key]:.3f}",
                          f"{flat_figures[key]:.3f}", f"{difference:+.3f}", "over the limit" if over else ""))
    return lines, failures


# ------------------------------------------------------------------------------
#  Figures compared one to one
# ------------------------------------------------------------------------------
# Each key must stand in both tables with a figure. A relative limit is in
# percent of the flat figure.
def describe(port, figure, clock, edge):
    words = [port, figure] + ([edge] if edge != "-" else []) + ([f"at {clock}"] if clock not in ("-", port) else [])
    return " ".join(words)


def compare_figures(corner, mode, name, flat, model, limit, unit, relative=False):
    rows = []
    failures = []
    digits = 4 if relative else 3
    for key in sorted(set(flat) | set(model)):
        port, figure, clock, edge = key
        flat_value, model_value = flat.get(key), model.get(key)
        if flat_value is None or model_value is None:
            side = "flat" if flat_value is None else "in the model"
            failures.append(f"{describe(*key)} has no figure {side}")
            rows.append((corner, mode, port, figure, clock, edge,
                         "-" if model_value is None else f"{model_value:.{digits}f}",
                         "-" if flat_value is None else f"{flat_value:.{digits}f}", "-", "-", f"no figure {side}"))
            continue
        difference = model_value - flat_value
        if relative:
            if flat_value == 0:
                failures.append(f"{describe(*key)} is 0 flat")
                continue
            shown = 100.0 * difference / flat_value
            text, bound = f"{shown:+.3f} %", f"{limit:g} %"
        else:
            shown = difference
            text, bound = f"{shown:+.3f} {unit}", f"{limit:g} {unit}"
        over = abs(shown) > limit
        if over:
            failures.append(f"{describe(*key)} differs by {text}, limit {bound}")
        rows.append((corner, mode, port, figure, clock, edge, f"{model_value:.{digits}f}", f"{flat_value:.{digits}f}",
                     text, bound, "over the limit" if over else ""))
    if not rows:
        failures.append(f"no {name} compared")
    return rows, failures


def clock_arcs(table, untimed):
    """Arc rows keyed as figures, without the ports whose bound the top applies."""
    return {(port, kind, clock, edge): value for (port, kind, clock, edge), value in table["arcs"].items()
            if port not in untimed}


def clock_figures(table):
    return {(port, figure, port, edge): value for (port, figure, edge), value in table["clocks"].items()}


def pin_figures(table, figure):
    return {(port, name, "-", side): value for (port, name, side), value in table["pins"].items() if name == figure}


# Every arc of the model must have its figures compared, so that an arc that
# no constraint reaches cannot pass unseen.
def arcs_covered(model, arcs, clocks, untimed):
    timed_ports = {(port, kind) for port, kind, _ in model["figures"]}
    failures = []
    for source, target, role in model["model_arcs"]:
        if role not in ROLE_FIGURES:
            failures.append(f"the model's arc from {source} to {target} has the role '{role}', which is not compared")
            continue
        kind, figures = ROLE_FIGURES[role]
        if target in untimed:
            failures.append(f"the model has a {role} arc at {target}, whose bound the top applies")
            continue
        for figure, edge in figures:
            if kind == "arc":
                found = (target, figure, source, edge) in arcs
            elif kind == "port":
                found = (target, figure) in timed_ports
            else:
                found = (target, figure, target, edge) in clocks
            if not found:
                failures.append(f"the model's {role} arc from {source} to {target} has no "
                                f"{describe(target, figure, '-', edge)} row")
    return failures


# ------------------------------------------------------------------------------
#  One mode and corner
# ------------------------------------------------------------------------------
def compare(flat_path, model_path, untimed_by_mode, limits):
    mode, corner, flat = read_ports(flat_path, "flat")
    model_mode, model_corner, model = read_ports(model_path, "model")
    if (mode, corner) != (model_mode, model_corner):
        raise CheckError(f"{flat_path} is {mode} {corner}, {model_path} is {model_mode} {model_corner}")
    untimed = untimed_by_mode.get(mode, set())

    results = {}
    results["ports"] = compare_ports(corner, mode, flat, model, untimed, limits["ports"])
    flat_arcs, model_arcs = clock_arcs(flat, untimed), clock_arcs(model, untimed)
    results["arcs"] = compare_figures(corner, mode, "clock arcs", flat_arcs, model_arcs, limits["arcs"], "ps")
    flat_clocks, model_clocks = clock_figures(flat), clock_figures(model)
    results["clocks"] = compare_figures(corner, mode, "clock pin figures", flat_clocks, model_clocks,
                                        limits["clocks"], "ps")
    results["capacitance"] = compare_figures(corner, mode, "pin capacitances", pin_figures(flat, "capacitance"),
                                             pin_figures(model, "capacitance"), limits["capacitance"], "%",
                                             relative=True)
    results["transition"] = compare_figures(corner, mode, "transition limits", pin_figures(flat, "max_transition"),
                                            pin_figures(model, "max_transition"), limits["transition"], "ps")
    rows, failures = results["arcs"]
    results["arcs"] = (rows, failures + arcs_covered(model, model_arcs, model_clocks, untimed))
    return mode, corner, results


# ------------------------------------------------------------------------------
#  Tables
# ------------------------------------------------------------------------------
CHECKS = (
    ("ports", "port timing", ("corner", "mode", "port", "kind", "clock", "model", "flat", "difference", "note")),
    ("arcs", "clock arcs", TABLE_HEADER),
    ("clocks", "clock pins", TABLE_HEADER),
    ("capacitance", "pin capacitance", TABLE_HEADER),
    ("transition", "transition limit", TABLE_HEADER),
)


def layout(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]


def worst_row(rows, column):
    def size(row):
        return abs(float(row[column].split()[0]))
    compared = [row for row in rows if row[column] not in ("-", "")]
    return max(compared, key=size, default=None), len(compared)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, default=5.0, help="largest difference of a delay or check in ps")
    parser.add_argument("--cap-limit", type=float, default=1.0, help="largest difference of a pin capacitance in %%")
    parser.add_argument("--transition-limit", type=float, default=1.0,
                        help="largest difference of a transition limit in ps")
    parser.add_argument("--untimed", action="append", default=[],
                        help="MODE:PORT,PORT whose bound the top applies and the model leaves out")
    parser.add_argument("--out", required=True, help="tables of every figure")
    parser.add_argument("pairs", nargs="+", help="flat and model tables, in pairs")
    args = parser.parse_args()

    limits = {"ports": args.limit, "arcs": args.limit, "clocks": args.limit,
              "capacitance": args.cap_limit, "transition": args.transition_limit}
    untimed = {}
    for entry in args.untimed:
        mode, _, ports = entry.partition(":")
        untimed[mode] = set(filter(None, ports.replace(",", " ").split()))

    if len(args.pairs) % 2:
        print("FAIL model check: the tables do not come in pairs")
        return 1

    tables = {check: [] for check, _, _ in CHECKS}
    summary = []
    failed = 0
    for flat_path, model_path in zip(args.pairs[0::2], args.pairs[1::2]):
        try:
            mode, corner, results = compare(flat_path, model_path, untimed, limits)
        except (CheckError, OSError, ValueError) as error:
            print(f"FAIL model check: {error}")
            failed += 1
            continue
        for check, title, _ in CHECKS:
            rows, failures = results[check]
            tables[check] += rows
            for failure in failures:
                print(f"FAIL model check: {mode} {corner} {title}: {failure}")
            failed += bool(failures)
            column = 7 if check == "ports" else 8
            worst, count = worst_row(rows, column)
            summary.append((check, corner, mode, count, worst, len(failures)))

    with open(args.out, "w") as stream:
        for check, title, header in CHECKS:
            stream.write(f"{title}\n\n" + "\n".join(layout(header, tables[check])) + "\n\n")

    for check, title, _ in CHECKS:
        rows = []
        for name, corner, mode, count, worst, failures in summary:
            if name != check:
                continue
            if worst is None:
                rows.append((corner, mode, str(count), "-", "-", "-", "FAIL" if failures else "PASS"))
            elif check == "ports":
                rows.append((corner, mode, str(count), worst[7], f"{worst[2]} {worst[3]}", f"{args.limit:g} ps",
                             "FAIL" if failures else "PASS"))
            else:
                where = describe(worst[2], worst[3], worst[4], worst[5])
                rows.append((corner, mode, str(count), worst[8], where, worst[9], "FAIL" if failures else "PASS"))
        print(f"model check, {title}:")
        for line in layout(("corner", "mode", "figures", "worst", "at", "limit", "result"), rows):
            print(f"  {line}")
    if failed or not summary:
        print(f"FAIL model check: see {args.out}")
        return 1
    print(f"PASS model check: every figure within its limit, see {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
