#!/usr/bin/env python3
# ==============================================================================
#  sdc_check.py                 self-contained constraints read back
# ==============================================================================
"""Compares the slack of the hand-off constraints with the sign-off run's."""

import argparse
import json
import sys


class CheckError(Exception):
    pass


def read_table(path):
    """Mode, corner, {check: worst ps} and {(check, port): ps}."""
    header = {}
    worst = {}
    ports = {}
    with open(path) as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if words[0] in ("mode", "corner"):
                header[words[0]] = words[1]
            elif words[0] == "view":
                header.update(dict(zip(words[0::2], words[1::2])))
            elif words[0] == "worst":
                worst[words[1]] = float(words[2])
            elif words[0] == "slack":
                ports[(words[1], words[2])] = float(words[3])
    if "mode" not in header or "corner" not in header:
        raise CheckError(f"{path} names no mode and corner")
    if set(worst) != {"setup", "hold"}:
        raise CheckError(f"{path} has no worst setup and hold slack")
    if not ports:
        raise CheckError(f"{path} has no port slack")
    return header["mode"], header["corner"], worst, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--limit", type=float, default=1.0, help="largest difference in ps")
    parser.add_argument("--out", required=True, help="table of the comparison")
    parser.add_argument("pairs", nargs="+",
                        help="in pairs: slack under the project's constraints, then under the hand-off's")
    args = parser.parse_args()

    try:
        with open(args.report) as stream:
            report = json.load(stream)
        figures = report["figures"]
        if report.get("verdict") != "PASS":
            raise CheckError(f"{args.report} is no passed sign-off run")
    except (OSError, ValueError, KeyError, CheckError) as error:
        print(f"FAIL sdc check: {error}")
        return 1
    if len(args.pairs) % 2:
        print("FAIL sdc check: the tables do not come in pairs")
        return 1

    failures = []
    worst_rows = []
    port_rows = []
    for source_path, handoff_path in zip(args.pairs[0::2], args.pairs[1::2]):
        try:
            mode, corner, source_worst, source_ports = read_table(source_path)
            handoff_mode, handoff_corner, worst, ports = read_table(handoff_path)
            if (mode, corner) != (handoff_mode, handoff_corner):
                raise CheckError(f"{source_path} is {mode} {corner}, {handoff_path} {handoff_mode} {handoff_corner}")
        except (CheckError, OSError, ValueError) as error:
            failures.append(str(error))
            continue

        for check in ("setup", "hold"):
            name = f"{check}_slack_{mode}_{corner}_ns"
            if name not in figures:
                failures.append(f"the sign-off report has no {name}")
                continue
            signed = 1000.0 * figures[name]
            difference = round(worst[check] - signed, 3) + 0.0
            if abs(difference) > args.limit:
                failures.append(f"{mode} {corner} worst {check} slack {worst[check]:.3f} ps, "
                                f"sign-off {signed:.3f} ps")
            worst_rows.append((corner, mode, check, f"{signed:.3f}", f"{worst[check]:.3f}", f"{difference:+.3f}"))

        missing = sorted(set(source_ports) ^ set(ports))
        for check, port in missing:
            side = "hand-off" if (check, port) not in ports else "project"
            failures.append(f"{mode} {corner} {port} has {check} slack only without the {side} constraints")
        common = sorted(set(source_ports) & set(ports))
        differences = [(abs(ports[key] - source_ports[key]), key) for key in common]
        for difference, (check, port) in differences:
            if difference > args.limit:
                failures.append(f"{mode} {corner} {port} {check} slack {ports[(check, port)]:.3f} ps, "
                                f"{source_ports[(check, port)]:.3f} ps under the project's constraints")
        largest = max(differences, default=(0.0, ("-", "-")))
        port_rows.append((corner, mode, str(len(common)), f"{largest[0]:.3f}", f"{largest[1][1]} {largest[1][0]}"))

    with open(args.out, "w") as stream:
        for header, rows in ((("corner", "mode", "check", "sign-off", "read back", "difference"), worst_rows),
                             (("corner", "mode", "port slacks", "largest difference", "at"), port_rows)):
            widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
            for row in [header] + rows:
                stream.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
            stream.write("\n")

    for corner, mode, check, signed, read, difference in worst_rows:
        print(f"sdc check {mode} {corner} {check}: sign-off {signed} ps, read back {read} ps ({difference})")
    for failure in failures:
        print(f"FAIL sdc check: {failure}")
    if failures or not worst_rows:
        print(f"FAIL sdc check: see {args.out}")
        return 1
    print(f"PASS sdc check: worst and port slack within {args.limit:g} ps, see {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
