#!/usr/bin/env python3
# ==============================================================================
#  spare_cells.py               spare groups, their ties, clocks and reach
# ==============================================================================

import argparse
import math
import pathlib
import re
import sys

SPARE = re.compile(r"^spare_(\d\d)_(\w+)$")
MEMBERS = {
    "tie":     "TIELOx1_ASAP7_75t_R",
    "nand2_0": "NAND2x1_ASAP7_75t_R",
    "nand2_1": "NAND2x1_ASAP7_75t_R",
    "nor2_0":  "NOR2x1_ASAP7_75t_R",
    "nor2_1":  "NOR2x1_ASAP7_75t_R",
    "aoi22":   "AOI22x1_ASAP7_75t_R",
    "oai22":   "OAI22x1_ASAP7_75t_R",
    "xor2":    "XOR2x1_ASAP7_75t_R",
    "inv_0":   "INVx1_ASAP7_75t_R",
    "inv_1":   "INVx1_ASAP7_75t_R",
    "flop":    "SDFHx1_ASAP7_75t_R",
}
LOGIC = [role for role in MEMBERS if role not in ("tie", "flop")]
CLOCKS = ("core_clk", "reg_clk")
SCAN_ENABLE = "scan_en"

FLOP = re.compile(r"^(SDF|DFF)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
#  LEF
# ------------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction in ("OUTPUT", "INOUT") and use not in ("POWER", "GROUND")]


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not pathlib.Path(path).is_file():
            raise Unreadable(f"no LEF at {path}")
        master = pin = site = None
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                master = masters[words[1]] = Master(words[1])
                pin = None
            elif words[0] == "SITE" and master is None and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) >= 2:
                if master and words[1] == master.name:
                    master = None
                elif pin and words[1] == pin:
                    pin = None
                elif site and words[1] == site:
                    site = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = words[1].rstrip(";")
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise Unreadable(f"{path}:{number}: SIZE not understood")
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                master.pins[pin] = ("", "SIGNAL")
            elif pin and words[0] == "DIRECTION":
                master.pins[pin] = (words[1].rstrip(";"), master.pins[pin][1])
            elif pin and words[0] == "USE":
                master.pins[pin] = (master.pins[pin][0], words[1].rstrip(";"))
    if not masters:
        raise Unreadable("no MACRO in the LEF files")
    return masters, sites


# ------------------------------------------------------------------------------
#  DEF
# ------------------------------------------------------------------------------
class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = None
        self.orient = None


class Layout:
    def __init__(self):
        self.units = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.blockages = []
        self.nets = {}
        self.pin_net = {}


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise Unreadable(f"statement without an end: {' '.join(text)[:80]}")


def read_def(path):
    if not pathlib.Path(path).is_file():
        raise Unreadable(f"no DEF at {path}")
    layout = Layout()
    sections = {"COMPONENTS": [], "PINS": [], "BLOCKAGES": [], "NETS": []}
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] in sections and len(words) >= 2:
                current = words[0]
            elif words[0] == "UNITS":
                layout.units = int(words[3])
            elif words[0] == "ROW":
                layout.rows.append(words)
            elif words[0] in ("SPECIALNETS", "VIAS", "FILLS", "NONDEFAULTRULES", "GROUPS", "REGIONS",
                              "SCANCHAINS", "PROPERTYDEFINITIONS", "PINPROPERTIES", "STYLES"):
                current = "skip " + words[0]
        elif words[:2] == ["END", current.split()[-1]]:
            current = None
        elif not current.startswith("skip"):
            sections[current].append(line)
    if layout.units is None:
        raise Unreadable(f"{path} has no UNITS")
    if not sections["COMPONENTS"] or not sections["NETS"]:
        raise Unreadable(f"{path} has no COMPONENTS or no NETS")

    for statement in statements(sections["COMPONENTS"]):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"component not understood: {statement[:80]}")
        component = Component(words[1], words[2])
        for at, word in enumerate(words):
            if word == "+" and at + 1 < len(words) and words[at + 1] in ("PLACED", "FIXED", "FIRM", "COVER"):
                if words[at + 2] != "(" or words[at + 5] != ")" or words[at + 6] not in ORIENTATIONS:
                    raise Unreadable(f"placement of {words[1]} not understood")
                component.status = words[at + 1]
                component.x = int(words[at + 3]) / layout.units
                component.y = int(words[at + 4]) / layout.units
                component.orient = words[at + 6]
        layout.components[component.name] = component

    for statement in statements(sections["PINS"]):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"pin not understood: {statement[:80]}")
        direction = next((words[at + 1] for at, word in enumerate(words[:-1]) if word == "DIRECTION"), "")
        layout.ports[words[1]] = direction

    for statement in statements(sections["BLOCKAGES"]):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if words[:2] != ["-", "PLACEMENT"]:
            continue
        if "SOFT" in words or "PARTIAL" in words:
            continue
        if "POLYGON" in words:
            raise Unreadable("a placement blockage given as a polygon")
        numbers = [int(word) / layout.units for word in words if re.fullmatch(r"-?\d+", word)]
        if len(numbers) % 4 or not numbers:
            raise Unreadable(f"placement blockage not understood: {statement[:80]}")
        for at in range(0, len(numbers), 4):
            x0, y0, x1, y1 = numbers[at:at + 4]
            layout.blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    for statement in statements(sections["NETS"]):
        head = statement.split(" + ", 1)[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"net not understood: {statement[:80]}")
        net = words[1]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        layout.nets[net] = pins
        for inst, pin in pins:
            layout.pin_net[(inst, pin)] = net
    return layout


# ------------------------------------------------------------------------------
#  Geometry
# ------------------------------------------------------------------------------
def box(component, masters):
    master = masters[component.master]
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def distance(px, py, area):
    dx = max(area[0] - px, 0.0, px - area[2])
    dy = max(area[1] - py, 0.0, py - area[3])
    return math.hypot(dx, dy)


def inside(px, py, area):
    return area[0] < px < area[2] and area[1] < py < area[3]


class Row:
    def __init__(self, words, units, sites):
        if len(words) < 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
            raise Unreadable(f"row {' '.join(words[1:3])} not understood")
        if words[2] not in sites:
            raise Unreadable(f"site {words[2]} of row {words[1]} is in no LEF")
        if int(words[9]) != 1:
            raise Unreadable(f"row {words[1]} stacks {words[9]} rows")
        self.site_w, self.site_h = sites[words[2]]
        self.x0, self.y0 = int(words[3]) / units, int(words[4]) / units
        self.orient = words[5]
        self.count = int(words[7])
        self.pitch = max(int(words[11]) / units, self.site_w)
        self.x1 = self.x0 + self.count * self.pitch


# Site centres on the row's middle line, every stride sites and the last one
def worst_site(rows, closed, boxes, step):
    worst = (0.0, None, None)
    sampled = 0
    for row in rows:
        stride = max(1, int(step / row.pitch + 1e-9))
        columns = list(range(0, row.count, stride))
        if columns[-1] != row.count - 1:
            columns.append(row.count - 1)
        py = row.y0 + row.site_h / 2
        near = sorted((distance(0.0, py, (-1e9, area[1], 1e9, area[3])), area) for area in boxes)
        for column in columns:
            px = row.x0 + column * row.pitch + row.site_w / 2
            if any(inside(px, py, area) for area in closed):
                continue
            sampled += 1
            nearest = math.inf
            for dy, area in near:
                if dy >= nearest:
                    break
                nearest = min(nearest, distance(px, py, area))
            if nearest > worst[0]:
                worst = (nearest, px, py)
    return worst, sampled


# ------------------------------------------------------------------------------
#  Connectivity
# ------------------------------------------------------------------------------
class Tracer:
    """Follows a net back through buffers, and inverters or clock gates when
    allowed, to the input port that drives it."""

    def __init__(self, layout, masters, inverters, gates):
        self.layout = layout
        self.masters = masters
        self.inverters = inverters
        self.gates = gates
        self.known = {}

    def driver(self, net):
        found = []
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                if self.layout.ports.get(pin) == "INPUT":
                    found.append((inst, pin))
                continue
            component = self.layout.components.get(inst)
            master = self.masters.get(component.master) if component else None
            if master and pin.replace("\\", "") in master.outputs():
                found.append((inst, pin))
        return found

    def port(self, net):
        """The port and the inversions on the way, or None and why not."""
        path = []
        inversions = 0
        while True:
            if net in self.known:
                port, before, reason = self.known[net]
                result = (port, inversions + before, reason)
                break
            path.append((net, inversions))
            drivers = self.driver(net)
            if len(drivers) != 1:
                result = (None, inversions, f"net {net} has {len(drivers)} drivers")
                break
            inst, pin = drivers[0]
            if inst == "PIN":
                result = (pin, inversions, "")
                break
            master = self.layout.components[inst].master
            if BUFFER.match(master) or (self.inverters and INVERTER.match(master)):
                inputs = self.masters[master].inputs()
            elif self.gates and CLOCK_GATE.match(master):
                inputs = ["CLK"]
            else:
                result = (None, inversions, f"net {net} is driven by {inst} ({master})")
                break
            if len(inputs) != 1 or (inst, inputs[0]) not in self.layout.pin_net:
                result = (None, inversions, f"{inst} has its input open")
                break
            inversions += 1 if INVERTER.match(master) else 0
            net = self.layout.pin_net[(inst, inputs[0])]
            if any(net == seen for seen, _ in path):
                result = (None, inversions, f"a loop through {net}")
                break
        port, total, reason = result
        for seen, before in path:
            self.known[seen] = (port, total - before, reason)
        return result


# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------
def read_chains(path):
    if not pathlib.Path(path).is_file():
        raise Unreadable(f"no scan chain list at {path}")
    chains = {}
    members = {}
    current = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 4 and not line[0].isspace():
            current = int(words[1])
            chains[current] = (words[2], int(words[3]), [])
        elif line[0].isspace() and len(words) == 1 and current is not None:
            chains[current][2].append(words[0])
            members.setdefault(words[0], []).append(current)
        else:
            raise Unreadable(f"{path}:{number}: line not understood")
    for chain, (clock, count, names) in chains.items():
        if count != len(names):
            raise Unreadable(f"{path}: chain {chain} gives {count} flip-flops and lists {len(names)}")
    if not chains:
        raise Unreadable(f"{path} holds no chain")
    return chains, members


# ------------------------------------------------------------------------------
#  Layout settings and used spares
# ------------------------------------------------------------------------------
# The files are read in the flow's order, so the last value set stands.
def read_halo(paths):
    halo = None
    for path in paths:
        if not pathlib.Path(path).is_file():
            raise Unreadable(f"no layout settings at {path}")
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if words[:2] != ["set", "macro_halo"]:
                continue
            value = " ".join(words[2:]).split(";#")[0].strip()
            if not re.fullmatch(r"\d+(\.\d*)?|\.\d+", value):
                raise Unreadable(f"{path}:{number}: macro_halo '{value}' is not a number")
            halo = (float(value), f"{path}:{number}")
    if halo is None:
        raise Unreadable(f"no macro_halo in {' or '.join(paths)}")
    return halo


def read_used(path):
    if not pathlib.Path(path).is_file():
        raise Unreadable(f"no list of used spares at {path}")
    names = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 1:
            raise Unreadable(f"{path}:{number}: line not understood")
        names.append(words[0])
    if not names:
        raise Unreadable(f"{path} lists no spare")
    return names


# ------------------------------------------------------------------------------
#  Groups
# ------------------------------------------------------------------------------
class Group:
    def __init__(self, number):
        self.number = number
        self.name = f"spare_{number}"
        self.members = {}
        self.box = None
        self.area = 0.0
        self.clock = None
        self.chain = None
        self.near = {clock: 0 for clock in CLOCKS}
        self.used = 0


# A used spare takes its inputs from the tie net, a design cell, a port or
# another used spare, and drives a load of its own.
def check_used(component, role, low, layout, masters, plain, used, fail):
    master = masters[component.master]
    for pin in master.inputs() if role != "flop" else ["D"]:
        net = layout.pin_net.get((component.name, pin))
        if net is None:
            fail("used", f"{component.name} {pin} is open")
            continue
        if net == low:
            continue
        drivers = plain.driver(net)
        if len(drivers) != 1:
            fail("used", f"{component.name} {pin} is on {net}, which has {len(drivers)} drivers")
        elif SPARE.match(drivers[0][0]) and drivers[0][0] not in used:
            fail("used", f"{component.name} {pin} is on {net}, driven by {drivers[0][0]}, a spare not listed as used")
    if role == "flop":
        return
    for pin in master.outputs():
        net = layout.pin_net.get((component.name, pin))
        loads = 0
        for inst, other in layout.nets.get(net, []):
            if inst == "PIN":
                loads += layout.ports.get(other) == "OUTPUT"
            elif inst in layout.components and layout.components[inst].master in masters:
                loads += other.replace("\\", "") in masters[layout.components[inst].master].inputs()
        drivers = [f"{inst} {other}" for inst, other in plain.driver(net) if inst != component.name] if net else []
        if not loads:
            fail("used", f"{component.name} {pin} {f'on {net} ' if net else ''}drives no load")
        if drivers:
            fail("used", f"{component.name} {pin} drives {net} together with {drivers[0]}")


def check_group(group, layout, masters, rows, plain, chains, members, used, fail):
    name = group.name
    for role, master in MEMBERS.items():
        component = group.members.get(role)
        if component is None:
            fail("composition", f"{name} has no {role} ({master})")
        elif component.master != master:
            fail("composition", f"{component.name} is {component.master}, not {master}")
    for role in sorted(set(group.members) - set(MEMBERS)):
        fail("composition", f"{name} has an extra member {group.members[role].name}")
    present = [component for component in group.members.values() if component.master in masters]
    unknown = [component.name for component in group.members.values() if component.master not in masters]
    for component in unknown:
        fail("composition", f"{component} has a master in no LEF")

    # placement
    placed = [component for component in present if component.x is not None]
    for component in present:
        if component.status not in ("FIXED", "FIRM"):
            fail("placement", f"{component.name} is {component.status}, not FIXED or FIRM")
    if placed:
        boxes = [box(component, masters) for component in placed]
        group.box = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                     max(b[2] for b in boxes), max(b[3] for b in boxes))
        group.area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        levels = sorted({round(component.y, 3) for component in placed})
        if len(levels) > 1:
            fail("placement", f"{name} spreads over rows at y {' '.join(f'{y:g}' for y in levels)}")
        row = next((row for row in rows if abs(row.y0 - group.box[1]) < 1e-3
                    and row.x0 - 1e-3 <= group.box[0] and group.box[2] <= row.x1 + 1e-3), None)
        if row is None:
            fail("placement", f"{name} at {group.box[0]:.3f} {group.box[1]:.3f} lies on no row")
        else:
            allowed = {"N": ("N", "FN"), "FS": ("FS", "S"), "S": ("S", "FS"), "FN": ("FN", "N")}.get(row.orient, ())
            for component in placed:
                if component.orient not in allowed:
                    fail("placement", f"{component.name} is turned {component.orient} on a row of {row.orient}")
        ordered = sorted(zip(boxes, placed), key=lambda pair: pair[0][0])
        for (left, first), (right, second) in zip(ordered, ordered[1:]):
            gap = right[0] - left[2]
            if gap < -1e-3:
                fail("placement", f"{second.name} overlaps {first.name} by {-gap:.3f} um")
            elif gap > 1e-3:
                fail("placement", f"{second.name} is {gap:.3f} um from {first.name}, not abutted")

    # ties and open outputs
    tie = group.members.get("tie")
    low = layout.pin_net.get((tie.name, "L")) if tie else None
    if tie and low is None:
        fail("tie", f"{tie.name} L drives no net")
    for role in LOGIC + ["flop"]:
        component = group.members.get(role)
        if component is None or component.master not in masters:
            continue
        if used and component.name in used:
            group.used += 1
            check_used(component, role, low, layout, masters, plain, used, fail)
            continue
        unlisted = ", and it is not listed as used" if used is not None else ""
        tied = masters[component.master].inputs() if role != "flop" else ["D"]
        for pin in tied if low else []:
            net = layout.pin_net.get((component.name, pin))
            if net != low:
                fail("tie", f"{component.name} {pin} is on {net or 'no net'}, not on the tie net {low}{unlisted}")
        if role == "flop":
            continue
        for pin in masters[component.master].outputs():
            net = layout.pin_net.get((component.name, pin))
            if net is not None and len(layout.nets[net]) > 1:
                others = [f"{inst} {other}" for inst, other in layout.nets[net] if inst != component.name]
                fail("open outputs", f"{component.name} {pin} drives {net} ({others[0]}"
                                     f"{f' and {len(others) - 1} more' if len(others) > 1 else ''}){unlisted}")

    # scan enable, clock and chain
    flop = group.members.get("flop")
    if flop is None or flop.master not in masters:
        return
    net = layout.pin_net.get((flop.name, "SE"))
    port, inversions, reason = plain.port(net) if net else (None, 0, "SE is open")
    if port != SCAN_ENABLE or inversions % 2:
        fail("scan enable", f"{flop.name} SE does not reach {SCAN_ENABLE}"
                            f" ({reason or f'reaches {port}, {inversions} inversions'})")
    net = layout.pin_net.get((flop.name, "CLK"))
    port, inversions, reason = plain.port(net) if net else (None, 0, "CLK is open")
    if port in CLOCKS:
        group.clock = port
    else:
        fail("clock", f"{flop.name} CLK reaches neither {' nor '.join(CLOCKS)} ({reason or f'reaches {port}'})")
    for pin in ("SI", "QN"):
        net = layout.pin_net.get((flop.name, pin))
        if net is None or len(layout.nets[net]) < 2:
            fail("scan chain", f"{flop.name} {pin} is not stitched")
    found = members.get(flop.name, [])
    if len(found) != 1:
        fail("scan chain", f"{flop.name} is in {len(found)} chains")
    else:
        group.chain = found[0]
        chain_clock = chains[found[0]][0]
        if group.clock and chain_clock != group.clock:
            fail("scan chain", f"{flop.name} is clocked by {group.clock} but in chain {found[0]} of {chain_clock}")


# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--chains", required=True, help="scan chain list of the layout")
    parser.add_argument("--reach", type=float, default=15.0, help="largest distance of a site from a group, um")
    parser.add_argument("--settings", nargs="+", required=True,
                        help="layout settings in the flow's order, which set macro_halo")
    parser.add_argument("--used", help="spares used by a metal change, one instance a line")
    parser.add_argument("--neighbourhood", type=float, default=15.0,
                        help="distance around a group in which flip-flops set its domain, um")
    parser.add_argument("--sample", type=float, default=0.432, help="largest step between sampled sites, um")
    args = parser.parse_args()

    try:
        masters, sites = read_lefs(args.lef)
        layout = read_def(args.def_file)
        chains, members = read_chains(args.chains)
        halo, halo_source = read_halo(args.settings)
        used = read_used(args.used) if args.used else None
        rows = [Row(words, layout.units, sites) for words in layout.rows]
        if not rows:
            raise Unreadable(f"{args.def_file} has no rows")
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"FAIL spares: input could not be read: {error}")
        return 1

    findings = []

    def fail(rule, text):
        findings.append((rule, text))

    # groups by number
    groups = {}
    for component in layout.components.values():
        match = SPARE.match(component.name)
        if match:
            group = groups.setdefault(match.group(1), Group(match.group(1)))
            if match.group(2) in group.members:
                fail("composition", f"{component.name} appears twice")
            group.members[match.group(2)] = component
    if not groups:
        print(f"FAIL spares: count: no spare group in {args.def_file}")
        return 1
    numbers = sorted(int(number) for number in groups)
    missing = sorted(set(range(numbers[-1] + 1)) - set(numbers))
    if missing:
        fail("count", f"{len(groups)} groups, numbers {' '.join(f'{n:02d}' for n in missing)} missing")
    for name, (clock, count, names) in chains.items():
        for inst in names:
            match = SPARE.match(inst)
            if match and inst not in layout.components:
                fail("count", f"chain {name} lists {inst}, which the layout does not hold")

    # used spares
    if used is not None:
        for name in sorted({name for name in used if used.count(name) > 1}):
            fail("used", f"{name} is listed {used.count(name)} times")
        for name in sorted(set(used)):
            match = SPARE.match(name)
            if name not in layout.components or not match or match.group(2) not in MEMBERS:
                fail("used", f"{name} is not a spare cell of the layout")
            elif match.group(2) == "tie":
                fail("used", f"{name} is the tie cell of its group, not a spare")
        used = set(used)

    plain = Tracer(layout, masters, inverters=True, gates=False)
    for number in sorted(groups):
        check_group(groups[number], layout, masters, rows, plain, chains, members, used, fail)

    # reach of every site
    closed = list(layout.blockages)
    macros = []
    for component in layout.components.values():
        master = masters.get(component.master)
        if master and master.kind == "BLOCK":
            if component.x is None:
                fail("reach", f"macro {component.name} is not placed")
                continue
            x0, y0, x1, y1 = box(component, masters)
            macros.append(component)
            closed.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    boxes = [group.box for group in groups.values() if group.box]
    (worst, worst_x, worst_y), sampled = worst_site(rows, closed, boxes, args.sample)
    if not sampled:
        fail("reach", "every site lies under a macro or a blockage")
    elif not boxes:
        fail("reach", "no group is placed")
    elif worst > args.reach:
        fail("reach", f"the site at {worst_x:.3f} {worst_y:.3f} is {worst:.2f} um from the nearest group"
                      f" (limit {args.reach:g} um)")

    # domain of the neighbourhood
    clocked = Tracer(layout, masters, inverters=True, gates=True)
    flops = {clock: [] for clock in CLOCKS}
    other = 0
    for component in layout.components.values():
        if not FLOP.match(component.master) or SPARE.match(component.name):
            continue
        net = layout.pin_net.get((component.name, "CLK"))
        port = clocked.port(net)[0] if net else None
        if port not in CLOCKS:
            other += 1
            continue
        if component.x is None:
            fail("neighbourhood", f"flip-flop {component.name} is not placed")
            continue
        x0, y0, x1, y1 = box(component, masters)
        flops[port].append(((x0 + x1) / 2, (y0 + y1) / 2))
    for group in groups.values():
        if not group.box:
            continue
        for clock in CLOCKS:
            group.near[clock] = sum(1 for px, py in flops[clock] if distance(px, py, group.box) <= args.neighbourhood)
        if group.clock == "reg_clk" and not group.near["reg_clk"]:
            fail("reg_clk neighbourhood", f"{group.name} is on reg_clk with no reg_clk flip-flop within"
                                          f" {args.neighbourhood:g} um")
        if group.clock == "core_clk" and group.near["reg_clk"] > group.near["core_clk"]:
            fail("core_clk neighbourhood", f"{group.name} is on core_clk among {group.near['reg_clk']} reg_clk"
                                           f" and {group.near['core_clk']} core_clk flip-flops")

    # table
    print(f"{'group':<10} {'x':>8} {'y':>8} {'width':>6} {'clock':<9} {'chain':>5} {'reg_clk':>7} {'core_clk':>8}"
          f" {'used':>4} {'unused':>6}")
    for number in sorted(groups):
        group = groups[number]
        x, y = (f"{group.box[0]:8.3f}", f"{group.box[1]:8.3f}") if group.box else ("-", "-")
        width = f"{group.box[2] - group.box[0]:6.3f}" if group.box else "-"
        chain = "-" if group.chain is None else str(group.chain)
        spares = sum(1 for role in group.members if role in MEMBERS and role != "tie")
        print(f"{group.name:<10} {x:>8} {y:>8} {width:>6} {group.clock or '-':<9} {chain:>5} "
              f"{group.near['reg_clk']:>7} {group.near['core_clk']:>8} {group.used:>4} {spares - group.used:>6}")
    print(f"functional flip-flops: {len(flops['reg_clk'])} on reg_clk, {len(flops['core_clk'])} on core_clk,"
          f" {other} on neither; {sampled} sites sampled outside {len(macros)} macros with a {halo:g} um halo"
          f" ({halo_source}) and {len(layout.blockages)} placement blockages")

    area = sum(group.area for group in groups.values())
    on_register = sum(1 for group in groups.values() if group.clock == "reg_clk")
    figures = (f"{len(groups)} groups, {area:.1f} um2, worst site {worst:.2f} um from a group,"
               f" {on_register} on reg_clk")
    if used is not None:
        total = sum(1 for group in groups.values() for role in group.members if role in MEMBERS and role != "tie")
        count = sum(group.used for group in groups.values())
        figures += f", {count} of {total} spares used"
    if findings:
        shown = {}
        for rule, text in findings:
            shown[rule] = shown.get(rule, 0) + 1
            if shown[rule] <= 10:
                print(f"FAIL spares: {rule}: {text}")
        for rule, count in shown.items():
            if count > 10:
                print(f"FAIL spares: {rule}: {count - 10} more")
        print(f"FAIL spares: {len(findings)} finding{'s' if len(findings) > 1 else ''} ({', '.join(shown)}); {figures}")
        return 1
    print(f"PASS spares: {figures}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL spares: the check stopped: {type(error).__name__}: {error}")
        sys.exit(1)
