#!/usr/bin/env python3
# ==============================================================================
#  netlist_edit.py              deliberate test bugs written into a netlist
# ==============================================================================

import argparse
import re
import sys

from edit_file import rewrite

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+\s|\w+\s)\s*\((.*?)\);", re.S | re.M)


def instances(text):
    for match in INSTANCE.finditer(text):
        yield match, match.group(2).strip().lstrip("\\")


def pin(match, name):
    found = re.search(rf"\.{name}\(\s*([^()]*?)\s*\)", match.group(3))
    if not found:
        raise ValueError(f"{match.group(2).strip()} has no pin {name}")
    return match.start(3) + found.start(1), match.start(3) + found.end(1), found.group(1)


def splice(text, changes):
    for start, end, value in sorted(changes, reverse=True):
        text = text[:start] + value + text[end:]
    return text


# ------------------------------------------------------------------------------
#  Edits
# ------------------------------------------------------------------------------
def tie(text, args):
    pattern = re.compile(rf"(\.\w+\(\s*){re.escape(args.net)}(\s*\))")
    text, count = pattern.subn(rf"\g<1>1'b{args.value}\g<2>", text)
    if not count:
        raise ValueError(f"no pin on net {args.net}")
    return text, f"{count} pins on {args.net} tied to {args.value}"


# The flip-flop takes its own output as data, so it never leaves an X.
def feedback(text, args):
    for match, name in instances(text):
        if name == args.instance:
            start, end, _ = pin(match, "D")
            output = pin(match, "QN")[2]
            return splice(text, [(start, end, output)]), f"{name} D from its QN {output}"
    raise ValueError(f"no instance {args.instance}")


def cell(text, args):
    for match, name in instances(text):
        if match.group(1) == args.old:
            start, end = match.span(1)
            return splice(text, [(start, end, args.new)]), f"{name} made {args.new}"
    raise ValueError(f"no instance of {args.old}")


# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------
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


def scan_inputs(text, chains, places):
    wanted = []
    for place in places:
        chain, index = (int(part) for part in place.split(":"))
        wanted.append(chains[chain][index])
    found = {name: pin(match, "SI") for match, name in instances(text) if name in wanted}
    missing = [name for name in wanted if name not in found]
    if missing:
        raise ValueError(f"{missing} not found")
    return [found[name] for name in wanted], wanted


def cut(text, args):
    [(start, end, net)], names = scan_inputs(text, read_chains(args.chains), [args.place])
    return splice(text, [(start, end, "1'b0")]), f"{names[0]} SI tied low, was {net}"


def swap(text, args):
    (first, second), names = scan_inputs(text, read_chains(args.chains), [args.first, args.second])
    changes = [(first[0], first[1], second[2]), (second[0], second[1], first[2])]
    return splice(text, changes), f"SI of {names[0]} and {names[1]} exchanged"


# ------------------------------------------------------------------------------
#  Command line
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Verilog netlist, rewritten in place")
    edits = parser.add_subparsers(dest="edit", required=True)

    step = edits.add_parser("tie", help="connect every pin of a net to a constant")
    step.add_argument("net")
    step.add_argument("value", choices=("0", "1"))
    step.set_defaults(run=tie)

    step = edits.add_parser("feedback", help="feed a flip-flop's QN back to its D")
    step.add_argument("instance")
    step.set_defaults(run=feedback)

    step = edits.add_parser("cell", help="change the first instance of a cell")
    step.add_argument("old")
    step.add_argument("new")
    step.set_defaults(run=cell)

    step = edits.add_parser("cut", help="tie a scan flop's SI low")
    step.add_argument("chains", help="the flow's chain list")
    step.add_argument("place", metavar="CHAIN:INDEX")
    step.set_defaults(run=cut)

    step = edits.add_parser("swap", help="exchange two scan flops' SI")
    step.add_argument("chains", help="the flow's chain list")
    step.add_argument("first", metavar="CHAIN:INDEX")
    step.add_argument("second", metavar="CHAIN:INDEX")
    step.set_defaults(run=swap)

    args = parser.parse_args()
    return rewrite(args.netlist, "netlist_edit", args.run, args, errors=(ValueError, KeyError, IndexError))


if __name__ == "__main__":
    sys.exit(main())
