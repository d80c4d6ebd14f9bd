#!/usr/bin/env python3
# ==============================================================================
#  model_check.py               timing models against the flat block
# ==============================================================================
"""Compares each timing model with the flat routed block, port by port."""

import argparse
import sys

# Rows that carry no figure and need none
NOT_TIMED = {"clock": "clock input", "constant": "held by case analysis"}


class CheckError(Exception):
    pass


def read_ports(path, view):
    """Mode, corner, {(port, kind, clock): ps} and {port: {kind: timed}}."""
    header = None
    figures = {}
    kinds = {}
    with open(path) as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if words[0] == "view":
                header = dict(zip(words[0::2], words[1::2]))
            elif words[0] == "port":
                if len(words) != 5:
                    raise CheckError(f"{path}: unreadable row '{line.strip()}'")
                port, kind, clock, value = words[1:]
                timed = value != "-"
                kinds.setdefault(port, {})
                kinds[port][kind] = kinds[port].get(kind, False) or timed
                if timed:
                    figures[(port, kind, clock)] = float(value)
            elif words[0] not in ("worst", "slack"):
                raise CheckError(f"{path}: unreadable row '{line.strip()}'")
    if not header or header.get("view") != view:
        raise CheckError(f"{path} is no {view} table")
    if not kinds:
        raise CheckError(f"{path} has no port rows")
    return header["mode"], header["corner"], figures, kinds


def compare(flat_path, model_path, untimed_by_mode, limit):
    mode, corner, flat, flat_kinds = read_ports(flat_path, "flat")
    model_mode, model_corner, model, model_kinds = read_ports(model_path, "model")
    if (mode, corner) != (model_mode, model_corner):
        raise CheckError(f"{flat_path} is {mode} {corner}, {model_path} is {model_mode} {model_corner}")
    untimed = untimed_by_mode.get(mode, set())

    lines = []
    failures = []
    for port in sorted(set(flat_kinds) | set(model_kinds)):
        if port not in flat_kinds or port not in model_kinds:
            failures.append(f"{port} is missing in the {'flat' if port not in flat_kinds else 'model'} table")
            continue
        kinds_flat = flat_kinds[port]
        kinds_model = model_kinds[port]
        keys_flat = {key for key in flat if key[0] == port}
        keys_model = {key for key in model if key[0] == port}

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
                lines.append((corner, mode, port, key[1], key[2], "-", f"{flat[key]:.3f}", "-",
                              "bound applied at the top"))
            continue

        for view, kinds in (("flat", kinds_flat), ("model", kinds_model)):
            for kind, timed in sorted(kinds.items()):
                if not timed:
                    failures.append(f"{port} has no {kind} path {view}")
                    lines.append((corner, mode, port, kind, "-", "-", "-", "-", f"no path {view}"))
        for key in sorted(keys_flat | keys_model):
            if key not in flat or key not in model:
                side = "flat" if key not in flat else "in the model"
                failures.append(f"{port} {key[1]} at {key[2]} is not timed {side}")
                lines.append((corner, mode, port, key[1], key[2],
                              f"{model[key]:.3f}" if key in model else "-",
                              f"{flat[key]:.3f}" if key in flat else "-", "-", "not timed in both"))
                continue
            difference = round(model[key] - flat[key], 3) + 0.0
            over = abs(difference) > limit
            if over:
                failures.append(f"{port} {key[1]} at {key[2]} differs by {difference:+.3f} ps")
            lines.append((corner, mode, port, key[1], key[2], f"{model[key]:.3f}", f"{flat[key]:.3f}",
                          f"{difference:+.3f}", "over the limit" if over else ""))
    return mode, corner, lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, default=5.0, help="largest difference in ps")
    parser.add_argument("--untimed", action="append", default=[],
                        help="MODE:PORT,PORT whose bound the top applies and the model leaves out")
    parser.add_argument("--out", required=True, help="table of every port")
    parser.add_argument("pairs", nargs="+", help="flat and model tables, in pairs")
    args = parser.parse_args()

    untimed = {}
    for entry in args.untimed:
        mode, _, ports = entry.partition(":")
        untimed[mode] = set(filter(None, ports.replace(",", " ").split()))

    if len(args.pairs) % 2:
        print("FAIL model check: the tables do not come in pairs")
        return 1

    header = ("corner", "mode", "port", "kind", "clock", "model", "flat", "difference", "note")
    table = []
    summary = []
    failed = 0
    for flat_path, model_path in zip(args.pairs[0::2], args.pairs[1::2]):
        try:
            mode, corner, lines, failures = compare(flat_path, model_path, untimed, args.limit)
        except (CheckError, OSError, ValueError) as error:
            print(f"FAIL model check: {error}")
            failed += 1
            continue
        table += lines
        compared = [line for line in lines if line[7] not in ("-", "")]
        worst = max(compared, key=lambda line: abs(float(line[7])), default=None)
        summary.append((corner, mode, len(compared), worst, len(failures)))
        for failure in failures:
            print(f"FAIL model check: {mode} {corner}: {failure}")
        failed += bool(failures)

    widths = [max(len(str(row[column])) for row in [header] + table) for column in range(len(header))]
    with open(args.out, "w") as stream:
        for row in [header] + table:
            stream.write("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")

    for corner, mode, count, worst, failures in summary:
        figure = f"worst {worst[7]} ps at {worst[2]} {worst[3]}" if worst else "nothing compared"
        print(f"{'FAIL' if failures else 'PASS'} model check {mode} {corner}: {count} figures, {figure}")
    if failed or not summary:
        print(f"FAIL model check: see {args.out}")
        return 1
    print(f"PASS model check: every port within {args.limit:g} ps, see {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
