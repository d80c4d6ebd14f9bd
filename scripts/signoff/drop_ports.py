#!/usr/bin/env python3
# ==============================================================================
#  drop_ports.py                netlist copy with output ports made wires
# ==============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--pair", action="append", default=[], metavar="INSTANCE=REGISTER",
                        help="a register held by another cell, named in the copy as synthesis names the register")
    parser.add_argument("--names-from", help="synthesized netlist that gives the registers' names")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        print(f"drop ports: no module {args.top} in {args.netlist}")
        return 1

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        print(f"drop ports: {missing} are not ports of {args.top}")
        return 1
    kept = ",\n    ".join(name for name in names if name not in args.ports)
    body_start = header.end()
    body = text[body_start:]

    # The port stays as a wire, so that its drivers keep their nets.
    for port in args.ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if not count:
            print(f"drop ports: no output declaration of {port}")
            return 1

    # A register that a metal change put on a spare flip-flop takes the name
    # that synthesis gave it, so that the proof pairs the two by name.
    if args.pair and not args.names_from:
        print("drop ports: --pair needs --names-from")
        return 1
    synthesized = open(args.names_from).read() if args.pair else ""
    for pair in args.pair:
        instance, _, register = pair.partition("=")
        names = set(re.findall(rf"\\({re.escape(register)}\$\S*)\s", synthesized))
        if len(names) != 1:
            print(f"drop ports: {len(names)} registers named {register} in {args.names_from}")
            return 1
        name = names.pop()
        body, count = re.subn(rf"^(\s*\w+\s+){re.escape(instance)}(\s*\()", rf"\g<1>\\{name} \2", body,
                              count=1, flags=re.M)
        if not count:
            print(f"drop ports: no instance {instance} in {args.netlist}")
            return 1
        print(f"drop ports: {instance} named {name}")

    open(args.output, "w").write(f"{text[:header.start()]}module {args.top} ({kept});{body}")
    print(f"drop ports: {' '.join(args.ports)} removed from {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
