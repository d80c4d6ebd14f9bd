#!/usr/bin/env python3
# ==============================================================================
#  liberty_edit.py              deliberate test bugs written into a model
# ==============================================================================

import argparse
import re
import sys

from edit_file import rewrite

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def group_end(text, opening, end):
    """End of the group whose opening brace is at opening, or None before end."""
    depth = 0
    for index in range(opening, end):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    return None


def pin_span(text, pin):
    """Start and end of the group of one pin, braces included."""
    match = re.search(rf'^\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*{{', text, re.M)
    if not match:
        raise ValueError(f"no pin {pin}")
    end = group_end(text, match.end() - 1, len(text))
    if end is None:
        raise ValueError(f"pin {pin} has no closing brace")
    return match.start(), end


def groups(text, start, end, name):
    """Spans of every group named name, such as timing, between start and end."""
    found = []
    for match in re.finditer(rf"\b{name}\s*\([^)]*\)\s*{{", text[start:end]):
        close = group_end(text, start + match.end() - 1, end)
        if close is not None:
            found.append((start + match.start(), close))
    return found


# ------------------------------------------------------------------------------
#  Edits
# ------------------------------------------------------------------------------
def scale(text, args):
    start, end = pin_span(text, args.pin)
    body = text[start:end]
    pattern = re.compile(r"^(\s*(?:rise_|fall_)?capacitance(?:_range)?\s*(?::|\())([^;)]*)", re.M)

    def scaled(match):
        values = [f"{float(value) * args.factor:.6f}" for value in NUMBER.findall(match.group(2))]
        return match.group(1) + ", ".join(values) if "(" in match.group(1) else match.group(1) + " " + values[0]

    body, count = pattern.subn(scaled, body)
    if not count:
        raise ValueError(f"pin {args.pin} has no capacitance")
    return text[:start] + body + text[end:], f"{count} capacitances of {args.pin} scaled by {args.factor:g}"


def drop(text, args):
    start, end = pin_span(text, args.pin)
    body, count = re.subn(rf"^\s*{re.escape(args.attribute)}\s*:[^;]*;\n", "", text[start:end], flags=re.M)
    if not count:
        raise ValueError(f"pin {args.pin} has no {args.attribute}")
    return text[:start] + body + text[end:], f"{args.attribute} of {args.pin} removed"


# Every value of the pin's timing groups of one type, such as rising_edge or
# max_clock_tree_path, moves by the same number of picoseconds.
def shift(text, args):
    start, end = pin_span(text, args.pin)
    changes = []
    for group_start, group_end in groups(text, start, end, "timing"):
        group = text[group_start:group_end]
        if not re.search(rf"^\s*timing_type\s*:\s*{re.escape(args.timing_type)}\s*;", group, re.M):
            continue
        for table_start, table_end in groups(text, group_start, group_end, r"(?:cell|rise|fall)_\w+"):
            if re.match(r"(?:rise|fall)_transition", text[table_start:table_end]):
                continue
            values = re.search(r"values\s*\(", text[table_start:table_end])
            if values:
                changes.append((table_start + values.end(), table_end))
    if not changes:
        raise ValueError(f"pin {args.pin} has no {args.timing_type} table")
    for table_start, table_end in sorted(changes, reverse=True):
        body = NUMBER.sub(lambda match: f"{float(match.group()) + args.ps:g}", text[table_start:table_end])
        text = text[:table_start] + body + text[table_end:]
    return text, f"{len(changes)} {args.timing_type} tables of {args.pin} moved by {args.ps:+g} ps"


# ------------------------------------------------------------------------------
#  Command line
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", help="Liberty model, rewritten in place")
    edits = parser.add_subparsers(dest="edit", required=True)

    step = edits.add_parser("scale", help="scale every capacitance of a pin")
    step.add_argument("pin")
    step.add_argument("factor", type=float)
    step.set_defaults(run=scale)

    step = edits.add_parser("drop", help="remove one attribute of a pin")
    step.add_argument("pin")
    step.add_argument("attribute")
    step.set_defaults(run=drop)

    step = edits.add_parser("shift", help="add picoseconds to a pin's delay and check tables of one timing type")
    step.add_argument("pin")
    step.add_argument("timing_type")
    step.add_argument("ps", type=float)
    step.set_defaults(run=shift)

    args = parser.parse_args()
    return rewrite(args.liberty, "liberty_edit", args.run, args)


if __name__ == "__main__":
    sys.exit(main())
