#!/usr/bin/env python3
# ==============================================================================
#  sdc_resolve.py               self-contained constraints of one mode
# ==============================================================================
"""Writes a mode's constraints with the port delays resolved for the routed layout."""

import argparse
import os
import re
import sys

BANNER     = "# " + "=" * 78
RULE       = "# " + "-" * 78
PROC_NOTE  = "# On the routed layout the ports that these rules pick stand by name below."
DELAY_MARK = "\x00"


class ResolveError(Exception):
    pass


def read_facts(paths):
    corners = {}
    for path in paths:
        facts = {"arrival": {}, "call": {}}
        with open(path) as stream:
            for line in stream:
                words = line.rstrip("\n").split("\t")
                if not words[0]:
                    continue
                if words[0] in ("mode", "corner"):
                    facts[words[0]] = words[1]
                elif words[0] == "arrival":
                    clock, pin, early, late = words[1:5]
                    facts["arrival"][clock] = (pin, float(early), float(late))
                elif words[0] == "call":
                    facts["call"][words[1]] = words[2].split()
        if "corner" not in facts:
            raise ResolveError(f"{path} names no corner")
        corners[facts["corner"]] = facts
    return corners


def blocks(lines):
    """Yields (first, last) line indices of each proc definition."""
    number = 0
    while number < len(lines):
        if re.match(r"\s*proc\s+\S+", lines[number]):
            depth = 0
            last = number
            while last < len(lines):
                depth += lines[last].count("{") - lines[last].count("}")
                if depth == 0 and "{" in "".join(lines[number:last + 1]):
                    break
                last += 1
            if depth != 0:
                raise ResolveError(f"unbalanced braces in the proc at line {number + 1}")
            yield number, last
            number = last + 1
        else:
            number += 1


def strip_banner(lines):
    if len(lines) >= 3 and lines[0].startswith("# ===") and lines[2].startswith("# ==="):
        return lines[3:], lines[1]
    raise ResolveError("no banner at the top of the file")


def inline(path, seen):
    """The file's lines, with the files that it sources from its own folder inlined."""
    if path in seen:
        raise ResolveError(f"{path} sources itself")
    seen = seen | {path}
    with open(path) as stream:
        lines = stream.read().split("\n")
    lines, title = strip_banner(lines)
    folder = os.path.dirname(path)
    result = []
    for line in lines:
        match = re.match(r"\s*source\s+(.*)$", line)
        if not match:
            result.append(line)
            continue
        target = match.group(1).strip()
        if "/opt/signoff" in target:
            continue
        near = re.fullmatch(r"\[file join \[file dirname \[info script\]\] (\S+)\]", target)
        if not near:
            raise ResolveError(f"{path}: cannot resolve '{line.strip()}'")
        inner = inline(os.path.join(folder, near.group(1)), seen)[0]
        while inner and not inner[-1].strip():
            inner.pop()
        result.extend(inner)
    return result, title


def squeeze(lines):
    squeezed = []
    for line in lines:
        if not line.strip() and (not squeezed or not squeezed[-1].strip()):
            continue
        squeezed.append(line)
    return squeezed


def drop_procs(lines):
    """Drops the procs. Each run of them gives way to one note."""
    names = []
    kept = []
    dropped_last = False
    ranges = list(blocks(lines))
    number = 0
    while number < len(lines):
        block = next((block for block in ranges if block[0] == number), None)
        if block is None:
            if lines[number].strip():
                dropped_last = False
            kept.append(lines[number])
            number += 1
            continue
        names.append(lines[block[0]].split()[1])
        if not dropped_last:
            kept.append(PROC_NOTE)
        dropped_last = True
        number = block[1] + 1
    return squeeze(kept), names


def format_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["#   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def arrival_section(name, corners, order):
    clocks = sorted(corners[order[0]]["arrival"])
    for corner in order:
        if sorted(corners[corner]["arrival"]) != clocks:
            raise ResolveError(f"corner {corner} has clocks {sorted(corners[corner]['arrival'])}, not {clocks}")
    rows = [["corner", "clock", "early", "late", "register clock pin"]]
    for corner in order:
        for clock in clocks:
            pin, early, late = corners[corner]["arrival"][clock]
            rows.append([corner, clock, f"{early:.3f}", f"{late:.3f}", pin])
    lines = [
        RULE,
        "#  Clock arrival at the port registers",
        RULE,
        "# Port budgets count from the clock's arrival at the register nearest the",
        "# mean arrival of its tree on the routed layout of this hand-off, early for",
        "# -min and late for -max. Input delays add it and output delays take it off.",
        "# It differs by corner, so sdc_corner must be set to one of "
        + ", ".join(order[:-1]) + " or " + order[-1] + " before",
        "# this file is read. Times are in ps.",
        "#",
    ]
    lines += format_table(rows)
    lines.append("set port_clock_arrival {")
    width = max(len(clock) for clock in clocks)
    for corner in order:
        pairs = " ".join(
            f"{clock:<{width}} {{{corners[corner]['arrival'][clock][1]:.3f} {corners[corner]['arrival'][clock][2]:.3f}}}"
            for clock in clocks)
        lines.append(f"    {corner} {{{pairs}}}")
    lines.append("}")
    lines.append("if {![info exists ::sdc_corner] || ![dict exists $port_clock_arrival $::sdc_corner]} {")
    lines.append(f'    error "{name}: set sdc_corner to one of [dict keys $port_clock_arrival] before reading"')
    lines.append("}")
    lines.append("")
    return lines


def resolve_calls(line, names, corners, order):
    def replace(match):
        words = match.group(1).split()
        if words[0] not in names:
            return match.group(0)
        key = " ".join(words)
        results = []
        for corner in order:
            if key not in corners[corner]["call"]:
                raise ResolveError(f"no result of [{key}] at {corner}")
            results.append(corners[corner]["call"][key])
        if any(result != results[0] for result in results):
            raise ResolveError(f"[{key}] differs between corners: {results}")
        if not results[0]:
            return "{}"
        return "[get_ports {" + " ".join(results[0]) + "}]"
    return re.sub(r"\[([A-Za-z_]+(?: [^\[\]$]*)?)\]", replace, line)


def resolve_delay(line, arrivals):
    match = re.match(r"^(\s*)(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)(\s+.*)$", line)
    if not match:
        return None
    indent, command, space, variable, side, value, rest = match.groups()
    if variable not in arrivals:
        raise ResolveError(f"unknown clock words ${variable} in '{line.strip()}'")
    clock, base = arrivals[variable]
    shift = f"${base}_{'late' if side == 'max' else 'early'}"
    sign = "+" if command == "set_input_delay" else "-"
    if value == "0":
        delay = shift if sign == "+" else f"[expr {{-{shift}}}]"
    else:
        delay = f"[expr {{{value} {sign} {shift}}}]"
    return f"{indent}{command}{space}-clock {clock} -{side} {delay}{DELAY_MARK}{rest.strip()}"


def align_delays(lines):
    """Lines up the objects of each run of rewritten port delays."""
    result = []
    run = []
    for line in lines + [""]:
        if DELAY_MARK in line:
            run.append(line)
            continue
        if run:
            width = max(len(entry.split(DELAY_MARK)[0]) for entry in run)
            result += [head.ljust(width) + " " + tail for head, tail in (entry.split(DELAY_MARK) for entry in run)]
            run = []
        result.append(line)
    return result[:-1]


def resolve(mode_sdc, corners, order, generator):
    name = os.path.basename(mode_sdc)
    lines, title = inline(mode_sdc, set())
    lines, names = drop_procs(lines)

    arrivals = {}
    output = [BANNER, title, BANNER,
              f"# Written by {generator} from {mode_sdc}",
              "# and the routed layout's clock arrival. Edit the source, not this file.",
              ""]
    placed = False
    for line in lines:
        match = re.match(r"^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$", line)
        if match:
            indent, variable, clock = match.groups()
            base = variable[:-len("_outside")] if variable.endswith("_outside") else variable
            arrivals[variable] = (clock, base)
            output.append(f"{indent}lassign [dict get $port_clock_arrival $::sdc_corner {clock}] {base}_early {base}_late")
            continue
        delay = resolve_delay(line, arrivals)
        if delay is not None:
            line = delay
        line = resolve_calls(line, names, corners, order)
        output.append(line)
        if not placed and re.match(r"\s*set_units\b", line):
            output.append("")
            output.extend(arrival_section(name, corners, order))
            placed = True
    if not placed:
        raise ResolveError(f"{mode_sdc} has no set_units line, after which the arrival table goes")
    output = align_delays(squeeze(output))
    while output and not output[-1].strip():
        output.pop()
    output += ["", RULE, "#  Clock trees", RULE,
               "# The port delays count from the arrival through the routed trees, so the",
               "# clocks are propagated.",
               "set_propagated_clock [all_clocks]"]
    text = "\n".join(output) + "\n"

    leftovers = [word for word in ["at_mean_arrival", "mean_clock_arrival", "/opt/signoff", "{*}$"] + names
                 if word in text.replace("port_clock_arrival", "")]
    for line in text.split("\n"):
        if re.match(r"\s*source\b", line):
            leftovers.append(line.strip())
    if leftovers:
        raise ResolveError(f"{name}: unresolved after rewriting: {leftovers}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the mode's constraints")
    parser.add_argument("--corners", required=True, help="corner names in order, such as 'SS TT FF'")
    parser.add_argument("--out", required=True)
    parser.add_argument("facts", nargs="+", help="facts of the mode at each corner")
    args = parser.parse_args()

    try:
        corners = read_facts(args.facts)
        order = args.corners.split()
        missing = [corner for corner in order if corner not in corners]
        if missing:
            raise ResolveError(f"no facts for {missing}")
        modes = {facts.get("mode") for facts in corners.values()}
        if len(modes) != 1 or not os.path.basename(args.sdc).endswith(f"_{modes.pop()}.sdc"):
            raise ResolveError(f"the facts do not all belong to the mode of {args.sdc}")
        text = resolve(args.sdc, corners, order, "scripts/handoff/sdc_resolve.py")
    except (ResolveError, OSError, ValueError) as error:
        print(f"FAIL sdc_resolve: {error}")
        return 1
    with open(args.out, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
