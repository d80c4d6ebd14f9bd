#!/usr/bin/env python3
# ==============================================================================
#  slvt_share.py                SLVT share of the cell instances
# ==============================================================================

import argparse
import collections
import pathlib
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# Taps, fill and decap carry no logic, so they are left out of the share,
# which makes it higher than over all instances.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def def_masters(path):
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                yield words[2]


def verilog_masters(path):
    text = open(path).read()
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            yield match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF or Verilog netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share, percent")
    args = parser.parse_args()

    path = pathlib.Path(args.layout)
    if not path.is_file():
        print(f"FAIL slvt share: no {path}")
        return 1
    masters = def_masters(path) if path.suffix == ".def" else verilog_masters(path)

    counts = collections.Counter()
    others = collections.Counter()
    for master in masters:
        flavour = FLAVOUR.search(master)
        if flavour and PHYSICAL.match(master):
            counts["physical"] += 1
        elif flavour:
            counts[NAMES[flavour.group(1)]] += 1
        else:
            others[master] += 1

    logic = counts["SLVT"] + counts["LVT"] + counts["RVT"]
    total = logic + counts["physical"] + sum(others.values())
    if not logic:
        print(f"FAIL slvt share: no standard cell found in {path}")
        return 1

    share = 100.0 * counts["SLVT"] / logic
    lines = [f"{'flavour':<10} {'cells':>7} {'share':>7}"]
    for name in ("LVT", "RVT", "SLVT"):
        lines.append(f"{name:<10} {counts[name]:>7} {100.0 * counts[name] / logic:>6.1f}%")
    lines.append(f"{'logic':<10} {logic:>7}")
    lines.append(f"{'physical':<10} {counts['physical']:>7}")
    for master, count in sorted(others.items()):
        lines.append(f"{master:<10} {count:>7}")
    lines.append(f"{'all':<10} {total:>7}   SLVT {100.0 * counts['SLVT'] / total:.1f}% of all instances")
    print("\n".join(lines))

    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt share: {share:.1f}% of {logic} logic cells in {path.name} (limit {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
