#!/usr/bin/env python3
# ==============================================================================
#  def_edit.py                  deliberate test bugs written into a DEF
# ==============================================================================

import argparse
import fnmatch
import re
import sys

from edit_file import rewrite

# ------------------------------------------------------------------------------
#  Sections
# ------------------------------------------------------------------------------
def section(lines, name):
    start = next((at for at, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    if start is None:
        raise ValueError(f"no {name} section")
    end = next(at for at in range(start, len(lines)) if lines[at].startswith(f"END {name}"))
    return start + 1, end


# DEF escapes the brackets of a hierarchical name.
def def_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def component(lines, instance):
    instance = def_name(instance)
    start, end = section(lines, "COMPONENTS")
    found = [at for at in range(start, end) if lines[at].split()[:2] == ["-", instance]]
    if len(found) != 1:
        raise ValueError(f"{len(found)} components named {instance}")
    return found[0]


# ------------------------------------------------------------------------------
#  Edits
# ------------------------------------------------------------------------------
def flavour(lines, args):
    start, end = section(lines, "COMPONENTS")
    old, new = f"_ASAP7_75t_{args.old} ", f"_ASAP7_75t_{args.new} "
    changed = 0
    for at in range(start, end):
        if old in lines[at]:
            lines[at] = lines[at].replace(old, new)
            changed += 1
    return f"{changed} components from {args.old} to {args.new}"


def master(lines, args):
    start, end = section(lines, "COMPONENTS")
    changed = 0
    for at in range(start, end):
        words = lines[at].split()
        if len(words) > 2 and words[0] == "-" and fnmatch.fnmatchcase(words[1], args.instances):
            lines[at] = lines[at].replace(f" {words[2]} ", f" {args.cell} ", 1)
            changed += 1
    return f"{changed} components matching {args.instances} made {args.cell}"


# A new origin keeps the macro's size, so its box lands at the keep-out's
# lower left corner.
def place(lines, args):
    at = component(lines, args.instance)
    match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", lines[at])
    if not match:
        raise ValueError(f"{args.instance} is not placed")
    x, y, orient = int(match.group(2)), int(match.group(3)), match.group(4)
    if args.orient:
        orient = args.orient
    if args.into_keepout:
        start, end = section(lines, "BLOCKAGES")
        boxes = [re.search(r"PLACEMENT RECT \( (\d+) (\d+) \)", lines[line]) for line in range(start, end)]
        boxes = [box for box in boxes if box]
        if not boxes:
            raise ValueError("no placement blockage")
        x, y = int(boxes[0].group(1)), int(boxes[0].group(2))
    lines[at] = lines[at][:match.start()] + f"+ {match.group(1)} ( {x} {y} ) {orient}" + lines[at][match.end():]
    return f"{args.instance} at {x} {y} {orient}"


def move(lines, args):
    at = component(lines, args.instance)
    match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", lines[at])
    if not match:
        raise ValueError(f"{args.instance} is not placed")
    x, y = int(match.group(2)) + args.dx, int(match.group(3)) + args.dy
    lines[at] = lines[at][:match.start()] + f"+ {match.group(1)} ( {x} {y} )" + lines[at][match.end():]
    return f"{args.instance} at {x} {y}"


# Every blockage that shares the placement blockage's west edge, so the
# obstructions follow the keep-out.
def keepout(lines, args):
    start, end = section(lines, "BLOCKAGES")
    rects = re.compile(r"(- (?:PLACEMENT|LAYER \S+) RECT \( )(-?\d+)( -?\d+ \))")
    west = next((match.group(2) for match in map(rects.search, lines[start:end])
                 if match and "PLACEMENT" in match.group(1)), None)
    if west is None:
        raise ValueError("no placement blockage")
    changed = 0
    for at in range(start, end):
        match = rects.search(lines[at])
        if match and match.group(2) == west:
            x = int(west) + args.dx
            lines[at] = lines[at][:match.start()] + f"{match.group(1)}{x}{match.group(3)}" + lines[at][match.end():]
            changed += 1
    return f"west edge of {changed} blockages from {west} to {int(west) + args.dx}"


def wire(lines, args):
    start, end = section(lines, "NETS")
    for at in range(start, end):
        if "+ ROUTED " in lines[at]:
            lines.insert(at + 1, f"      NEW {args.layer} 200 ( 10000 10000 ) ( * 20000 )\n")
            return f"an {args.layer} wire after line {at + 1}"
    raise ValueError("no routed net")


def move_pin(lines, instance, pin, net):
    start, end = section(lines, "NETS")
    pair = f"( {def_name(instance)} {pin} )"
    holders = [at for at in range(start, end) if pair in lines[at]]
    heads = [at for at in range(start, end) if lines[at].split()[:2] == ["-", net]]
    if len(holders) != 1 or len(heads) != 1:
        raise ValueError(f"{pair} found on {len(holders)} lines, net {net} on {len(heads)}")
    lines[holders[0]] = lines[holders[0]].replace(f" {pair}", "", 1)
    words = lines[heads[0]].split(f"- {net} ", 1)
    lines[heads[0]] = f"{words[0]}- {net} {pair} {words[1]}"
    return f"{pair} moved to net {net}"


def connect(lines, args):
    return move_pin(lines, args.instance, args.pin, args.net)


def disconnect(lines, args):
    start, end = section(lines, "NETS")
    pair = f"( {def_name(args.instance)} {args.pin} )"
    holders = [at for at in range(start, end) if pair in lines[at]]
    if len(holders) != 1:
        raise ValueError(f"{pair} found on {len(holders)} lines")
    lines[holders[0]] = lines[holders[0]].replace(f" {pair}", "", 1)
    return f"{pair} taken off its net"


# The pins of a removed component are taken off their nets, and nets left
# without pins stay in place.
def remove(lines, args):
    start, end = section(lines, "COMPONENTS")
    names = set()
    for at in range(end - 1, start - 1, -1):
        words = lines[at].split()
        if len(words) > 2 and words[0] == "-" and fnmatch.fnmatchcase(words[1], args.instances):
            names.add(words[1])
            del lines[at]
    if not names:
        raise ValueError(f"no component matches {args.instances}")
    count = re.match(r"COMPONENTS (\d+) ;", lines[start - 1])
    if count:
        lines[start - 1] = f"COMPONENTS {int(count.group(1)) - len(names)} ;\n"
    start, end = section(lines, "NETS")
    taken = 0
    for at in range(start, end):
        pairs = [match for match in re.finditer(r" \( (\S+) \S+ \)", lines[at]) if match.group(1) in names]
        for match in reversed(pairs):
            lines[at] = lines[at][:match.start()] + lines[at][match.end():]
        taken += len(pairs)
    return f"{len(names)} components matching {args.instances} removed, {taken} pins taken off their nets"


# The branches below a clock's first fork are hung one below the other, each
# on the deepest net of the branch before it, so their delays add up.
def chain(lines, args):
    start, end = section(lines, "COMPONENTS")
    masters = {}
    for at in range(start, end):
        words = lines[at].split()
        if len(words) > 2 and words[0] == "-":
            masters[words[1]] = words[2]
    start, end = section(lines, "NETS")
    loads = {}
    for at in range(start, end):
        words = lines[at].split()
        if words[:1] == ["-"]:
            loads[words[1]] = re.findall(r"\( (\S+) (\S+) \)", lines[at].split(" + ")[0])
    outputs = {inst: net for net, pins in loads.items() for inst, pin in pins if pin == "Y"}

    def buffers(net):
        return [inst for inst, pin in loads.get(net, []) if pin == "A" and inst in outputs
                and masters.get(inst, "").startswith("BUF")]

    def deepest(inst):
        best = (0, outputs[inst])
        waiting = [(outputs[inst], 0)]
        while waiting:
            net, depth = waiting.pop()
            best = max(best, (depth, net))
            waiting += [(outputs[below], depth + 1) for below in buffers(net)]
        return best[1]

    net = args.clock
    while len(buffers(net)) == 1:
        net = outputs[buffers(net)[0]]
    branches = sorted(buffers(net))
    if len(branches) < 2:
        raise ValueError(f"no fork below {args.clock}")
    done = []
    for before, after in zip(branches, branches[1:]):
        target = deepest(before)
        move_pin(lines, after, "A", target)
        loads[net].remove((after, "A"))
        loads[target].append((after, "A"))
        done.append(f"{after} below {target}")
    return ", ".join(done)


# Placement points of a pin's ports, as (line, match) pairs
def pin_places(lines, pin):
    start, end = section(lines, "PINS")
    head = next((at for at in range(start, end) if lines[at].split()[:2] == ["-", pin]), None)
    if head is None:
        raise ValueError(f"no pin {pin}")
    places = []
    for at in range(head, end):
        places += [(at, match) for match in re.finditer(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", lines[at])]
        if lines[at].rstrip().endswith(";"):
            break
    return places


# The port's placement point is moved, so that every shape of the port moves
# with it and keeps its layer and size.
def shift(lines, args):
    places = pin_places(lines, args.pin)
    if not 0 < args.port <= len(places):
        raise ValueError(f"pin {args.pin} has {len(places)} placed ports, not {args.port}")
    at, match = places[args.port - 1]
    x, y = int(match.group(2)) + args.dx, int(match.group(3)) + args.dy
    lines[at] = lines[at][:match.start()] + f"+ {match.group(1)} ( {x} {y} )" + lines[at][match.end():]
    return f"port {args.port} of pin {args.pin} at {x} {y}"


# The placement points of two pins are exchanged, and each keeps its own
# shapes around the point.
def swap(lines, args):
    places = []
    for pin in (args.first, args.second):
        found = pin_places(lines, pin)
        if not found:
            raise ValueError(f"pin {pin} is not placed")
        places.append(found[0])
    (first_at, first), (second_at, second) = places
    lines[first_at] = lines[first_at][:first.start()] + f"+ {first.group(1)} ( {second.group(2)} {second.group(3)} )" \
        + lines[first_at][first.end():]
    lines[second_at] = lines[second_at][:second.start()] + f"+ {second.group(1)} ( {first.group(2)} {first.group(3)} )" \
        + lines[second_at][second.end():]
    return f"pins {args.first} and {args.second} swapped"


# Unplaced components of one master, as a netlist that grew after the
# outline was fixed
def add(lines, args):
    if args.count < 1:
        raise ValueError("no component to add")
    start, end = section(lines, "COMPONENTS")
    names = [f"{args.prefix}_{number}" for number in range(args.count)]
    taken = {lines[at].split()[1] for at in range(start, end) if lines[at].split()[:1] == ["-"]}
    if taken & set(names):
        raise ValueError(f"a component named {args.prefix}_N exists")
    lines[end:end] = [f"    - {name} {args.cell} ;\n" for name in names]
    count = re.match(r"COMPONENTS (\d+) ;", lines[start - 1])
    if count:
        lines[start - 1] = f"COMPONENTS {int(count.group(1)) + args.count} ;\n"
    return f"{args.count} unplaced {args.cell} added as {names[0]} to {names[-1]}"


# Instance pins are taken off their nets and joined on a new net without
# wires, as a metal change would rewire them.
def join(lines, args):
    if len(args.pins) % 2:
        raise ValueError("pins are given as instance and pin pairs")
    start, end = section(lines, "NETS")
    if any(lines[at].split()[:2] == ["-", args.net] for at in range(start, end)):
        raise ValueError(f"net {args.net} exists")
    pairs = []
    for instance, pin in zip(args.pins[::2], args.pins[1::2]):
        component(lines, instance)
        pairs.append(f"( {def_name(instance)} {pin} )")
    for pair in pairs:
        holders = [at for at in range(start, end) if pair in lines[at]]
        if len(holders) > 1:
            raise ValueError(f"{pair} found on {len(holders)} lines")
        if holders:
            lines[holders[0]] = lines[holders[0]].replace(f" {pair}", "", 1)
    lines.insert(end, f"    - {args.net} {' '.join(pairs)} + USE SIGNAL ;\n")
    count = re.match(r"NETS (\d+) ;", lines[start - 1])
    if count:
        lines[start - 1] = f"NETS {int(count.group(1)) + 1} ;\n"
    return f"{len(pairs)} pins joined on net {args.net}"


# ------------------------------------------------------------------------------
#  Command line
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="DEF, rewritten in place")
    edits = parser.add_subparsers(dest="edit", required=True)

    step = edits.add_parser("flavour", help="change the threshold flavour of every cell")
    step.add_argument("old", choices=("R", "L", "SL"))
    step.add_argument("new", choices=("R", "L", "SL"))
    step.set_defaults(run=flavour)

    step = edits.add_parser("master", help="change the master of matching components")
    step.add_argument("instances", help="glob on the component name")
    step.add_argument("cell")
    step.set_defaults(run=master)

    step = edits.add_parser("place", help="turn or move a component")
    step.add_argument("instance")
    step.add_argument("--orient")
    step.add_argument("--into-keepout", action="store_true")
    step.set_defaults(run=place)

    step = edits.add_parser("move", help="move a component by a step in DEF units")
    step.add_argument("instance")
    step.add_argument("dx", type=int)
    step.add_argument("dy", type=int)
    step.set_defaults(run=move)

    step = edits.add_parser("keepout", help="move the west edge of the keep-out's blockages in DEF units")
    step.add_argument("dx", type=int)
    step.set_defaults(run=keepout)

    step = edits.add_parser("wire", help="add a wire on a layer")
    step.add_argument("layer")
    step.set_defaults(run=wire)

    step = edits.add_parser("connect", help="move an instance pin to another net")
    step.add_argument("instance")
    step.add_argument("pin")
    step.add_argument("net")
    step.set_defaults(run=connect)

    step = edits.add_parser("disconnect", help="take an instance pin off its net")
    step.add_argument("instance")
    step.add_argument("pin")
    step.set_defaults(run=disconnect)

    step = edits.add_parser("remove", help="remove matching components and their pins")
    step.add_argument("instances", help="glob on the component name")
    step.set_defaults(run=remove)

    step = edits.add_parser("chain", help="hang the branches of a clock tree one below the other")
    step.add_argument("clock", help="clock port net")
    step.set_defaults(run=chain)

    step = edits.add_parser("shift", help="move one port of a pin by a step in DEF units")
    step.add_argument("pin")
    step.add_argument("dx", type=int)
    step.add_argument("dy", type=int)
    step.add_argument("--port", type=int, default=1, help="port of the pin, counted from 1")
    step.set_defaults(run=shift)

    step = edits.add_parser("swap", help="exchange the placement points of two pins")
    step.add_argument("first")
    step.add_argument("second")
    step.set_defaults(run=swap)

    step = edits.add_parser("add", help="add unplaced components of a master")
    step.add_argument("cell")
    step.add_argument("count", type=int)
    step.add_argument("--prefix", default="added", help="name of the components before their number")
    step.set_defaults(run=add)

    step = edits.add_parser("join", help="move instance pins to a new net")
    step.add_argument("net")
    step.add_argument("pins", nargs="+", help="instance and pin, pair after pair")
    step.set_defaults(run=join)

    args = parser.parse_args()
    return rewrite(args.def_file, "def_edit", args.run, args, lines=True)


if __name__ == "__main__":
    sys.exit(main())
