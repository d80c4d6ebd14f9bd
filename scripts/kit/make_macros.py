#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_macros.py  LEF and Liberty views of the 1R1W SRAM macros
# ----------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

import liberty

# ----------------------------------------------------------------------
# Derivation, in figures
# ----------------------------------------------------------------------
# outline
#   fakeram7_128x64 LEF: 16.720 x 21.600 um = 361.15 um2 / 8192 bits = 0.04409 um2 a bit
#   x grid: lcm(site 0.054, M3 0.036, M5 0.048) = 0.432 um
#   y grid: lcm(row 0.270, M4 0.048) = 2.160 um
#   width: 72 gaps x 0.144 = 10.368 + 2 x 0.400 -> 11.232 um (26 x 0.432)
#   sram_1r1w_64x64_2clk: 4096 bits -> 180.58 um2 / 11.232 = 16.08 -> 17.280 um (8 x 2.160)
#   sram_1r1w_128x64:     8192 bits -> 361.15 um2 / 11.232 = 32.15 -> 32.400 um (15 x 2.160)
# corner scale: DFFHQNx1_ASAP7_75t_R CLK->QN rise at 20 ps, 2.88 fF
#   SS 94.53 / TT 64.69 = 1.461    FF 46.67 / TT 64.69 = 0.721
# fakeram7_128x64 at TT (0.7 V, 25 C), in ps and fF
#   clock to output 218    setup 50    hold 50    min period 157
#   clock pin 25 fF    other inputs 5 fF
# at SS: clock to output 318.6, setup 73.1, hold 73.1, min period 229.4, pulse 114.7
# power: none in these views
#   The sign-off adds the specification's 1.5 mW (64x64) and 2.5 mW (128x64)
#   to every instance, so energy or leakage here would count twice.

MACROS = {
    "sram_1r1w_64x64_2clk": {"words": 64, "bits": 64},
    "sram_1r1w_128x64": {"words": 128, "bits": 64},
}
CORNERS = ("SS", "TT", "FF")
REFERENCE_FLOP = "DFFHQNx1_ASAP7_75t_R"
REFERENCE_SLEW = 20.0
REFERENCE_LOAD = 2.88

PIN_PITCH = 144
PIN_LENGTH = 216
EDGE_MARGIN = 400
PIN_STRIP = 432
STRAP_PITCH = 864
STRAP_INSET = 48

FAKERAM = "fakeram7_128x64"
FAKERAM_BITS = 128 * 64


def fail(message):
    sys.exit(f"make_macros: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def nm(value):
    return int(round(float(value) * 1000))


def um(value):
    return f"{value / 1000:.3f}"


def ceil_to(value, step):
    return -(-value // step) * step


# ----------------------------------------------------------------------
# Kit figures
# ----------------------------------------------------------------------

class Kit:
    def __init__(self, platform, tech_lef):
        lef = read(os.path.join(platform, "lef", f"{FAKERAM}.lef"))
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef)
        self.fakeram_area = nm(size.group(1)) * nm(size.group(2))

        cells = read(os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"))
        site = re.search(r"^SITE\s+asap7sc7p5t\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", cells, re.S | re.M)
        self.site_width, self.row_height = nm(site.group(1)), nm(site.group(2))

        self.tracks = {}
        for layer, x_offset, x_pitch, y_offset, y_pitch in re.findall(
                r"^make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)",
                read(os.path.join(platform, "openRoad", "make_tracks.tcl")), re.M):
            self.tracks.setdefault(layer, (nm(x_offset), nm(x_pitch), nm(y_offset), nm(y_pitch)))

        tech = read(tech_lef)
        self.pin_width = nm(self.layer_value(tech, "M3", r"^\s*WIDTH\s+(\S+)\s*;"))
        self.strap_width = nm(self.layer_value(tech, "M4", r"\bWIDTHTABLE\s+[\d.]+\s+([\d.]+)"))
        self.strap_spacing = nm(self.layer_value(tech, "M4", r"^\s*WIDTH\s+0\.025\s+(\S+)\s*;"))

        lib = liberty.parse(read(os.path.join(platform, "lib", "NLDM", f"{FAKERAM}.lib")))
        self.fakeram = self.fakeram_figures(lib)

        self.corners = {}
        for corner in CORNERS:
            text = read(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib"))
            self.corners[corner] = self.flop_figures(text)
        reference = self.corners["TT"]
        for figures in self.corners.values():
            figures["scale"] = figures["clock_to_q"] / reference["clock_to_q"]

    @staticmethod
    def layer_value(tech, layer, pattern):
        block = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", tech, re.S | re.M)
        match = re.search(pattern, block.group(1), re.M) if block else None
        if not match:
            fail(f"the technology LEF gives no {pattern} for {layer}")
        return match.group(1)

    @staticmethod
    def fakeram_figures(lib):
        cell = lib.find("cell", FAKERAM)
        ns_per_unit = {"1ns": 1000.0, "1ps": 1.0}[lib.simple["time_unit"].strip('"')]
        clock = cell.find("pin", "clk")
        output = cell.find("bus", "rd_out").find("timing")
        address = cell.find("bus", "addr_in")
        setup = [timing for timing in address.all("timing") if timing.simple["timing_type"] == "setup_rising"][0]
        hold = [timing for timing in address.all("timing") if timing.simple["timing_type"] == "hold_rising"][0]
        return {
            "clock_to_q": output.find("cell_rise").table()[2][0][0] * ns_per_unit,
            "setup": setup.find("rise_constraint").table()[2][0][0] * ns_per_unit,
            "hold": hold.find("rise_constraint").table()[2][0][0] * ns_per_unit,
            "min_period": float(clock.simple["min_period"]) * ns_per_unit,
            "clock_cap": float(clock.simple["capacitance"]) * 1000.0,
            "input_cap": float(address.simple["capacitance"]) * 1000.0,
        }

    @staticmethod
    def flop_figures(text):
        header = liberty.parse(liberty.header_text(text))
        flop = liberty.parse(liberty.cell_text(text, REFERENCE_FLOP)).find("cell")
        output = flop.find("pin", "QN")
        arc = [timing for timing in output.all("timing") if timing.simple.get("related_pin") == "CLK"][0]
        tables = {kind: arc.find(kind).table() for kind in
                  ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
        slews, loads, rise = tables["cell_rise"]
        conditions = header.find("operating_conditions")
        return {
            "tables": tables,
            "slews": slews,
            "loads": loads,
            "clock_to_q": rise[slews.index(REFERENCE_SLEW)][loads.index(REFERENCE_LOAD)],
            "voltage": float(header.simple["nom_voltage"]),
            "temperature": header.simple["nom_temperature"],
            "conditions": conditions.name,
            "max_transition": header.simple["default_max_transition"],
            "max_capacitance": output.simple["max_capacitance"],
            "header": header,
        }


# ----------------------------------------------------------------------
# Outline and pins
# ----------------------------------------------------------------------

def pin_edges(words):
    address = int(math.log2(words))
    read_side = ([f"rdata[{bit}]" for bit in range(32)] + [f"raddr[{bit}]" for bit in range(address)]
                 + ["rce", "rclk"] + [f"rdata[{bit}]" for bit in range(32, 64)])
    write_side = ([f"wdata[{bit}]" for bit in range(32)] + [f"waddr[{bit}]" for bit in range(address)]
                  + ["wce", "wclk"] + [f"wdata[{bit}]" for bit in range(32, 64)])
    return read_side, write_side


def x_grid(kit):
    return math.lcm(kit.site_width, kit.tracks["M3"][1], kit.tracks["M5"][1])


def y_grid(kit):
    return math.lcm(kit.row_height, kit.tracks["M4"][3])


def outline(kit, cell):
    widest = max(len(side) for other in MACROS.values() for side in pin_edges(other["words"]))
    width = ceil_to((widest - 1) * PIN_PITCH + 2 * EDGE_MARGIN, x_grid(kit))
    area = kit.fakeram_area * cell["words"] * cell["bits"] / FAKERAM_BITS
    height = ceil_to(int(math.ceil(area / width)), y_grid(kit))
    return width, height


def pin_positions(kit, count, width):
    offset, pitch = kit.tracks["M3"][0], kit.tracks["M3"][1]
    start = (width - (count - 1) * PIN_PITCH) / 2
    start = round((start - offset) / pitch) * pitch + offset
    return [start + index * PIN_PITCH for index in range(count)]


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def write_lef(path, name, cell, kit):
    width, height = outline(kit, cell)
    read_side, write_side = pin_edges(cell["words"])
    half = kit.pin_width // 2
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {name}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {name} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {um(width)} BY {um(height)} ;",
        "  SYMMETRY X Y ;",
    ]

    # signal pins
    rows = [(read_side, 0, PIN_LENGTH), (write_side, height - PIN_LENGTH, height)]
    for side, bottom, top in rows:
        for pin, x in zip(side, pin_positions(kit, len(side), width)):
            direction = "OUTPUT" if pin.startswith("rdata") else "INPUT"
            use = "CLOCK" if pin in ("rclk", "wclk") else "SIGNAL"
            lines += [
                f"  PIN {pin}",
                f"    DIRECTION {direction} ;",
                f"    USE {use} ;",
                "    PORT",
                "      LAYER M3 ;",
                f"        RECT {um(x - half)} {um(bottom)} {um(x + half)} {um(top)} ;",
                "    END",
                f"  END {pin}",
            ]

    # supply straps
    y_offset, y_pitch = kit.tracks["M4"][2], kit.tracks["M4"][3]
    lowest = PIN_STRIP + kit.strap_spacing + kit.strap_width // 2
    first = ceil_to(lowest - y_offset, y_pitch) + y_offset
    centres = list(range(first, height - lowest + 1, STRAP_PITCH))
    centres = centres[:len(centres) // 2 * 2]
    for net, use, parity in (("VDD", "POWER", 0), ("VSS", "GROUND", 1)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M4 ;"]
        for centre in centres[parity::2]:
            lines.append(f"        RECT {um(STRAP_INSET)} {um(centre - kit.strap_width // 2)} "
                         f"{um(width - STRAP_INSET)} {um(centre + kit.strap_width // 2)} ;")
        lines += ["    END", f"  END {net}"]

    # obstructions, with the pin strips left open on M3 and M4
    lines.append("  OBS")
    for layer in ("M1", "M2"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {um(width)} {um(height)} ;"]
    for layer in ("M3", "M4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 {um(PIN_STRIP)} {um(width)} {um(height - PIN_STRIP)} ;"]
    lines += ["  END", f"END {name}", "", "END LIBRARY", ""]

    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return width, height, len(centres)


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

def row(values):
    return '"' + ", ".join(f"{value:.4g}" for value in values) + '"'


def table_lines(kind, template, index_1, index_2, values, indent):
    pad = " " * indent
    lines = [f"{pad}{kind} ({template}) {{", f'{pad}  index_1 ({row(index_1)});']
    if index_2 is not None:
        lines.append(f'{pad}  index_2 ({row(index_2)});')
        body = [f"{pad}    {row(line)}" for line in values]
        lines += [f"{pad}  values ( \\", *[line + (", \\" if number < len(body) - 1 else " \\")
                                          for number, line in enumerate(body)], f"{pad}  );"]
    else:
        lines.append(f"{pad}  values ({row(values)});")
    lines.append(f"{pad}}}")
    return lines


def constraint(kind, clock, value, slews, indent):
    pad = " " * indent
    constant = [[value] * len(slews) for _ in slews]
    lines = [f"{pad}timing () {{", f'{pad}  related_pin : "{clock}";', f"{pad}  timing_type : {kind};"]
    for edge in ("rise_constraint", "fall_constraint"):
        lines += table_lines(edge, "sram_constraint", slews, slews, constant, indent + 2)
    return lines + [f"{pad}}}"]


def write_lib(path, name, cell, kit, corner, width, height):
    figures = kit.corners[corner]
    fakeram = kit.fakeram
    scale = figures["scale"]
    slews, loads = figures["slews"], figures["loads"]
    address = int(math.log2(cell["words"]))
    library = f"{name}_{corner}"

    clock_to_q = fakeram["clock_to_q"] * scale
    setup = fakeram["setup"] * scale
    hold = fakeram["hold"] * scale
    min_period = fakeram["min_period"] * scale

    # delay follows the reference flop's slope around the scaled figure
    delays = {}
    for kind in ("cell_rise", "cell_fall"):
        flop = figures["tables"][kind][2]
        anchor = flop[slews.index(REFERENCE_SLEW)][loads.index(REFERENCE_LOAD)]
        delays[kind] = [[clock_to_q + value - anchor for value in line] for line in flop]

    conditions = figures["header"].find("operating_conditions")
    header = figures["header"].simple
    lines = [
        "/*",
        f" * {os.path.basename(path)}  Generated estimate, not characterised",
        " *",
        f" * Written by scripts/kit/make_macros.py from the kit's {FAKERAM} views, scaled to",
        f" * {corner} by the {REFERENCE_FLOP} clock-to-output ratio {scale:.3f}.",
        " */",
        "",
        f"library ({library}) {{",
        '  comment : "Generated estimate, not characterised";',
        "  delay_model : table_lookup;",
        "  capacitive_load_unit (1,ff);",
        '  current_unit : "1mA";',
        '  leakage_power_unit : "1pW";',
        '  pulling_resistance_unit : "1kohm";',
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        f"  voltage_map (VDD, {figures['voltage']:g});",
        "  voltage_map (VSS, 0);",
        "  default_cell_leakage_power : 0;",
        "  default_fanout_load : 1;",
        f"  default_max_transition : {figures['max_transition']};",
        "  default_output_pin_cap : 0;",
    ]
    for key in ("input_threshold_pct_fall", "input_threshold_pct_rise", "output_threshold_pct_fall",
                "output_threshold_pct_rise", "slew_derate_from_library", "slew_lower_threshold_pct_fall",
                "slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_fall", "slew_upper_threshold_pct_rise"):
        lines.append(f"  {key} : {header[key]};")
    lines += [
        "  nom_process : 1;",
        f"  nom_temperature : {figures['temperature']};",
        f"  nom_voltage : {figures['voltage']:g};",
        f"  operating_conditions ({conditions.name}) {{",
        f"    process : {conditions.simple['process']};",
        f"    temperature : {conditions.simple['temperature']};",
        f"    voltage : {conditions.simple['voltage']};",
        "  }",
        f"  default_operating_conditions : {conditions.name};",
        "  lu_table_template (sram_delay) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f"    index_1 ({row(slews)});",
        f"    index_2 ({row(loads)});",
        "  }",
        "  lu_table_template (sram_slew) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f"    index_1 ({row(slews)});",
        f"    index_2 ({row(loads)});",
        "  }",
        "  lu_table_template (sram_constraint) {",
        "    variable_1 : constrained_pin_transition;",
        "    variable_2 : related_pin_transition;",
        f"    index_1 ({row(slews)});",
        f"    index_2 ({row(slews)});",
        "  }",
        f"  type ({name}_data) {{",
        "    base_type : array;",
        "    data_type : bit;",
        f"    bit_width : {cell['bits']};",
        f"    bit_from : {cell['bits'] - 1};",
        "    bit_to : 0;",
        "    downto : true;",
        "  }",
        f"  type ({name}_address) {{",
        "    base_type : array;",
        "    data_type : bit;",
        f"    bit_width : {address};",
        f"    bit_from : {address - 1};",
        "    bit_to : 0;",
        "    downto : true;",
        "  }",
        f"  cell ({name}) {{",
        f"    area : {width * height / 1e6:.4f};",
        "    is_macro_cell : true;",
        "    dont_touch : true;",
        "    dont_use : true;",
        "    interface_timing : true;",
        "    cell_leakage_power : 0;",
        "    pg_pin (VDD) {",
        "      pg_type : primary_power;",
        '      voltage_name : "VDD";',
        "    }",
        "    pg_pin (VSS) {",
        "      pg_type : primary_ground;",
        '      voltage_name : "VSS";',
        "    }",
        "    memory () {",
        "      type : ram;",
        f"      address_width : {address};",
        f"      word_width : {cell['bits']};",
        "    }",
    ]

    supplies = ["      related_power_pin : VDD;", "      related_ground_pin : VSS;"]

    def clock_pin(clock, enable):
        block = [f"    pin ({clock}) {{", "      direction : input;", "      clock : true;",
                 f"      capacitance : {fakeram['clock_cap']:g};",
                 f"      max_transition : {figures['max_transition']};",
                 f"      min_period : {min_period:.4g};",
                 f"      min_pulse_width_high : {min_period / 2:.4g};",
                 f"      min_pulse_width_low : {min_period / 2:.4g};", *supplies]
        return block + ["    }"]

    def input_group(kind, pin, clock, extra=()):
        head = [f"    {kind} ({pin}) {{"]
        if kind == "bus":
            head.append(f"      bus_type : {name}_{'data' if pin.endswith('data') else 'address'};")
        block = head + ["      direction : input;", f"      capacitance : {fakeram['input_cap']:g};",
                        f"      max_transition : {figures['max_transition']};", *supplies, *extra]
        block += constraint("setup_rising", clock, setup, slews, 6)
        block += constraint("hold_rising", clock, hold, slews, 6)
        return block + ["    }"]

    # read port
    lines += clock_pin("rclk", "rce")
    lines += input_group("pin", "rce", "rclk")
    lines += input_group("bus", "raddr", "rclk")
    lines += [
        "    bus (rdata) {",
        f"      bus_type : {name}_data;",
        "      direction : output;",
        f"      max_capacitance : {figures['max_capacitance']};",
        *supplies,
        "      memory_read () {",
        "        address : raddr;",
        "      }",
        "      timing () {",
        '        related_pin : "rclk";',
        "        timing_sense : non_unate;",
        "        timing_type : rising_edge;",
    ]
    lines += table_lines("cell_rise", "sram_delay", slews, loads, delays["cell_rise"], 8)
    lines += table_lines("cell_fall", "sram_delay", slews, loads, delays["cell_fall"], 8)
    lines += table_lines("rise_transition", "sram_slew", slews, loads, figures["tables"]["rise_transition"][2], 8)
    lines += table_lines("fall_transition", "sram_slew", slews, loads, figures["tables"]["fall_transition"][2], 8)
    lines += ["      }", "    }"]

    # write port
    lines += clock_pin("wclk", "wce")
    lines += input_group("pin", "wce", "wclk")
    lines += input_group("bus", "waddr", "wclk")
    lines += input_group("bus", "wdata", "wclk",
                         ["      memory_write () {", "        address : waddr;", '        clocked_on : "wclk";', "      }"])
    lines += ["  }", "}", ""]

    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return {"clock_to_q": clock_to_q, "setup": setup, "hold": hold}


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7"))
    parser.add_argument("--tech-lef", default="build/kit/tech7.lef")
    parser.add_argument("--out", default="build/macros")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    kit = Kit(options.platform, options.tech_lef)
    for name, cell in MACROS.items():
        width, height, straps = write_lef(os.path.join(options.out, f"{name}.lef"), name, cell, kit)
        print(f"make_macros: {name} {um(width)} x {um(height)} um, {straps} supply straps")
        for corner in CORNERS:
            made = write_lib(os.path.join(options.out, f"{name}_{corner}.lib"), name, cell, kit, corner, width, height)
            print(f"make_macros: {name} {corner} clock to output {made['clock_to_q']:.1f} ps, "
                  f"setup {made['setup']:.1f} ps, hold {made['hold']:.1f} ps")


if __name__ == "__main__":
    main()
