#!/usr/bin/env python3
# ==============================================================================
#  scan_faults.py               netlist copies with a broken scan chain
# ==============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(SDF\w+)\s+(\\\S+\s|\w+\s)\s*\((.*?)\);", re.S | re.M)


def read_chains(path):
    chains = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            current = int(words[1])
            chains[current] = []
        elif current is not None:
            chains[current].append(words[0].replace("\\", ""))
    return chains


def flop(chains, text):
    chain, index = (int(part) for part in text.split(":"))
    return chains[chain][index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", help="the flow's chain list")
    parser.add_argument("output")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--cut", metavar="CHAIN:INDEX", help="tie this flop's scan input low")
    group.add_argument("--swap", metavar="CHAIN:INDEX,CHAIN:INDEX", help="exchange two flops' scan inputs")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if args.cut:
        targets = [flop(chains, args.cut)]
    else:
        targets = [flop(chains, part) for part in args.swap.split(",")]

    text = open(args.netlist).read()
    found = {}
    for match in INSTANCE.finditer(text):
        name = match.group(3).strip().lstrip("\\")
        if name in targets:
            pin = re.search(r"\.SI\(([^()]*)\)", match.group(4))
            found[name] = (match.start(4) + pin.start(1), match.start(4) + pin.end(1), pin.group(1))

    missing = [name for name in targets if name not in found]
    if missing:
        print(f"scan fault: {missing} not found in {args.netlist}")
        return 1

    if args.cut:
        changes = [(found[targets[0]], "1'b0")]
    else:
        first, second = (found[name] for name in targets)
        changes = [(first, second[2]), (second, first[2])]

    for (start, end, _), net in sorted(changes, key=lambda change: -change[0][0]):
        text = text[:start] + net + text[end:]
    open(args.output, "w").write(text)
    for name in targets:
        print(f"scan fault: {name} SI was {found[name][2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
