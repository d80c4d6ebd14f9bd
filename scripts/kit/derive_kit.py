#!/usr/bin/env python3
# ----------------------------------------------------------------------
# derive_kit.py  Seven-layer ASAP7 setup from the installed platform
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

# V9 joins M9 to Pad, so once M9 is gone V9 and Pad connect nothing, and the
# router refuses a cut layer that no via uses (DRT-0233). Both go with M9.
DROPPED = ("M8", "M9", "V7", "V8", "V9", "Pad")

BLOCK_START = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)")


def fail(message):
    sys.exit(f"derive_kit: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# ----------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------

def lef_chunks(text):
    chunks = []
    lines = text.splitlines(keepends=True)
    index = 0
    loose = []
    while index < len(lines):
        match = BLOCK_START.match(lines[index])
        if not match:
            loose.append(lines[index])
            index += 1
            continue
        kind, name = match.groups()
        end = index
        while end < len(lines) and not re.match(rf"^END\s+{re.escape(name)}\s*$", lines[end]):
            end += 1
        if end == len(lines):
            fail(f"{kind} {name} has no END line")
        if loose:
            chunks.append(("text", None, "".join(loose)))
            loose = []
        chunks.append((kind, name, "".join(lines[index:end + 1])))
        index = end + 1
    if loose:
        chunks.append(("text", None, "".join(loose)))
    return chunks


def layers_named(body):
    return set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))


def tokens(text):
    bare = re.sub(r"#[^\n]*", "", text)
    return set(re.split(r'[\s";]+', bare))


def derive_lef(text):
    kept = []
    removed = []
    skip_blank = False
    for kind, name, body in lef_chunks(text):
        if kind == "text":
            if skip_blank and body.startswith("\n"):
                body = body[1:]
            skip_blank = False
            kept.append(body)
            continue
        if (kind == "LAYER" and name in DROPPED) or (kind != "LAYER" and layers_named(body) & set(DROPPED)):
            removed.append(f"{kind} {name}")
            skip_blank = True
            continue
        skip_blank = False
        kept.append(body)
    result = "".join(kept)
    left = tokens(result) & set(DROPPED)
    if left:
        fail(f"the technology LEF still names {', '.join(sorted(left))} after the cut")
    return result, removed


def routing_layers(text):
    return [name for kind, name, body in lef_chunks(text)
            if kind == "LAYER" and re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M)]


def layer_directions(text):
    found = {}
    for kind, name, body in lef_chunks(text):
        match = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", body, re.M)
        if kind == "LAYER" and match:
            found[name] = match.group(1)
    return found


# ----------------------------------------------------------------------
# RC setting and track script
# ----------------------------------------------------------------------

def drop_lines(text):
    return "".join(line for line in text.splitlines(keepends=True)
                   if not set(re.split(r"\s+", line.strip())) & set(DROPPED))


# ----------------------------------------------------------------------
# OpenRCX rules
# ----------------------------------------------------------------------

# The rules number metals by routing level, so every level above a
# removed layer moves down.
def derive_rcx(text, old_levels, new_levels):
    renumber = {0: 0}
    for level, name in enumerate(old_levels, 1):
        renumber[level] = new_levels.index(name) + 1 if name in new_levels else None

    lines = text.splitlines(keepends=True)
    head = []
    sections = []
    tail = []
    for line in lines:
        if line.startswith("Metal "):
            sections.append([line])
        elif line.startswith("END DensityModel"):
            tail.append(line)
        elif tail:
            tail.append(line)
        elif sections:
            sections[-1].append(line)
        else:
            head.append(line)
    if not sections or not tail:
        fail("the RC rules have no Metal sections or no END DensityModel line")

    kept = []
    for section in sections:
        words = section[0].split()
        numbers = [index for index, word in enumerate(words) if word.isdigit()]
        mapped = {index: renumber.get(int(words[index])) for index in numbers}
        if None in mapped.values():
            continue
        for index, level in mapped.items():
            words[index] = str(level)
        kept.append(" ".join(words) + "\n" + "".join(section[1:]))

    header = "".join(head)
    header, count = re.subn(r"^LayerCount\s+\d+", f"LayerCount {len(new_levels)}", header, flags=re.M)
    if count != 1:
        fail("the RC rules have no LayerCount line")
    return header + "".join(kept) + "".join(tail)


def rcx_names_dropped(text, old_levels):
    dropped_levels = {str(level) for level, name in enumerate(old_levels, 1) if name in DROPPED}
    for line in text.splitlines():
        if line.startswith("Metal ") and set(line.split()[1:]) & dropped_levels:
            return True
    return False


# ----------------------------------------------------------------------
# KLayout technology
# ----------------------------------------------------------------------

def derive_lyp(text):
    def keep(match):
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(\S+)", match.group(0))
        return "" if name and name.group(1) in DROPPED else match.group(0)
    return re.sub(r" <properties>\n.*?</properties>\n", keep, text, flags=re.S)


def derive_lyt(text, tech_lef, lyp_name, base):
    replaced = [
        (r"<base-path>.*?</base-path>", f"<base-path>{base}</base-path>"),
        (r"<layer-properties_file>.*?</layer-properties_file>",
         f"<layer-properties_file>{lyp_name}</layer-properties_file>"),
        (r"<lef-files>.*?</lef-files>", f"<lef-files>{tech_lef}</lef-files>"),
    ]
    for pattern, value in replaced:
        text, count = re.subn(pattern, value, text, count=1)
        if count != 1:
            fail(f"the KLayout technology has no {pattern.split('>')[0]}>")
    return text


# ----------------------------------------------------------------------
# Layer facts
# ----------------------------------------------------------------------

def platform_setting(config, name):
    match = re.search(rf"^export\s+{name}\s*\??=\s*(\S+)", config, re.M)
    if not match:
        fail(f"the platform's config.mk sets no {name}")
    return match.group(1)


# The signal stack ends where the first removed layer stood.
def signal_stack(stock_lef):
    stack = []
    for name in routing_layers(stock_lef):
        if name in DROPPED:
            break
        stack.append(name)
    return stack


def write_facts(path, stack, directions, config):
    lowest = platform_setting(config, "MIN_ROUTING_LAYER")
    clock = platform_setting(config, "MIN_CLK_ROUTING_LAYER")
    horizontal = platform_setting(config, "IO_PLACER_H")
    vertical = platform_setting(config, "IO_PLACER_V")
    for name in (lowest, clock, horizontal, vertical):
        if name not in stack:
            fail(f"the platform's layer {name} is not in the seven-layer stack")
    pairs = " ".join(f"{name} {directions[name].lower()}" for name in stack)
    rows = [
        ("kit_routing_layers", "{" + " ".join(stack) + "}"),
        ("kit_layer_directions", "{" + pairs + "}"),
        ("kit_min_routing_layer", lowest),
        ("kit_max_routing_layer", stack[-1]),
        ("kit_min_clock_layer", clock),
        ("kit_top_supply_layer", stack[-1]),
        ("kit_pin_layer_horizontal", horizontal),
        ("kit_pin_layer_vertical", vertical),
        ("kit_removed_layers", "{" + " ".join(DROPPED) + "}"),
    ]
    width = max(len(name) for name, _ in rows)
    lines = [
        "# " + "-" * 70,
        "# layers.tcl  Seven-layer stack facts for the flow",
        "# " + "-" * 70,
        "",
    ]
    lines += [f"set {name.ljust(width)} {value}" for name, value in rows]
    write(path, "\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit")
    options = parser.parse_args()

    platform = options.platform
    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)

    # Technology LEF
    stock_lef = read(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    lef, removed = derive_lef(stock_lef)
    tech_lef = os.path.join(out, "tech7.lef")
    write(tech_lef, lef)

    # RC setting and tracks
    write(os.path.join(out, "set_rc7.tcl"), drop_lines(read(os.path.join(platform, "setRC.tcl"))))
    write(os.path.join(out, "make_tracks7.tcl"),
          drop_lines(read(os.path.join(platform, "openRoad", "make_tracks.tcl"))))

    # Extraction rules
    old_levels = routing_layers(stock_lef)
    new_levels = routing_layers(lef)
    rcx = read(os.path.join(platform, "rcx_patterns.rules"))
    if rcx_names_dropped(rcx, old_levels):
        write(os.path.join(out, "rcx7.rules"), derive_rcx(rcx, old_levels, new_levels))

    # KLayout
    lyp_name = "asap7_7layer.lyp"
    write(os.path.join(out, lyp_name), derive_lyp(read(os.path.join(platform, "KLayout", "asap7.lyp"))))
    write(os.path.join(out, "asap7_7layer.lyt"),
          derive_lyt(read(os.path.join(platform, "KLayout", "asap7.lyt")), tech_lef, lyp_name, out + "/"))

    # Layer facts
    config = read(os.path.join(platform, "config.mk"))
    stack = signal_stack(stock_lef)
    write_facts(os.path.join(out, "layers.tcl"), stack, layer_directions(lef), config)

    print(f"derive_kit: removed {', '.join(removed)}")
    print(f"derive_kit: routing layers {' '.join(new_levels)}, signal stack {stack[0]} to {stack[-1]}")


if __name__ == "__main__":
    main()
