#!/usr/bin/env python3
# SRAM abstract views

import argparse
import gzip
import os
import re
import sys

MACRO = "sram_1r1w_128x64"
BITS = 64
ADDRESS_BITS = 7
MASK_BITS = 4

# Outline on the kit's placement grid
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
WIDTH_SITES = 741
HEIGHT_ROWS = 67

# M3 pins on the north edge
M3_PITCH = 0.036
M3_OFFSET = 0.009
M3_WIDTH = 0.018
PIN_LENGTH = 0.216
PIN_BAND = 0.270
CONTROL_PITCH = 4
CLOCK_GAP = 8
GROUP_GAP = 8
BIT_PITCH = 15
PAIR_OFFSET = 2

# M4 supply stripes
STRIPE_WIDTH = 0.120
STRIPE_PITCH = 0.960
STRIPE_FIRST = 0.480
STRIPE_END_MARGIN = 0.096

# TT timing of the kit's fakeram7_128x64 abstract, in ps
CLOCK_TO_OUTPUT_TT = 218.0
SETUP_TT = 50.0
HOLD_TT = 50.0
MIN_PERIOD_TT = 157.0

# Estimated electrical figures, in ps, fF and pW
REFERENCE_SLEW = 20.0
REFERENCE_LOAD = 2.88
DRIVE_SLOPE = 0.8
CLOCK_SLEW_SLOPE = 0.1
OUTPUT_SLEW_BASE = 10.0
OUTPUT_SLEW_SLOPE = 1.5
MAX_LOAD = 46.08
MAX_TRANSITION = 320.0
LEAKAGE_TT = 250000.0
PIN_CAPACITANCE = {
    "clk0": 5.0,
    "clk1": 5.0,
    "csb0": 1.5,
    "csb1": 1.5,
    "addr0": 1.5,
    "addr1": 1.5,
    "din0": 1.0,
    "wmask0": 2.0,
}

SLEW_INDEX = [5, 10, 20, 40, 80, 160, 320]
LOAD_INDEX = [0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08]

# Corners as the kit names them
CORNERS = {
    "ss": {"kit": "SS", "condition": "PVT_0P63V_100C", "voltage": 0.63, "temperature": 100},
    "tt": {"kit": "TT", "condition": "PVT_0P7V_25C", "voltage": 0.70, "temperature": 25},
    "ff": {"kit": "FF", "condition": "PVT_0P77V_0C", "voltage": 0.77, "temperature": 0},
}
REFERENCE_FLOP = "DFFHQNx1_ASAP7_75t_L"


def log(message):
    print(f"sram_views: {message}", flush=True)


def fmt(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return text if text not in ("", "-0") else "0"


# Kit reading

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_body(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise SystemExit(f"sram_views: {cell} not found")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position]
    raise SystemExit(f"sram_views: {cell} is not closed")


def table_values(block, name):
    match = re.search(name + r"\s*\([^)]*\)\s*\{.*?values\s*\((.*?)\);", block, re.S)
    if not match:
        raise SystemExit(f"sram_views: no {name} table")
    numbers = re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", match.group(1))
    return [float(number) for number in numbers]


def flop_figures(kit, corner):
    path = os.path.join(kit, "lib", "NLDM", f"asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib")
    log(f"reading {REFERENCE_FLOP} from {path}")
    body = cell_body(read_text(path), REFERENCE_FLOP)
    output = body[body.index("pin (QN)"):]
    arc = output[:output.index("internal_power")]
    delays = table_values(arc, "cell_rise") + table_values(arc, "cell_fall")
    leakage = [float(value) for value in re.findall(
        r"leakage_power \(\) \{\s*value : ([\d.eE+-]+);[^}]*related_pg_pin : VDD;", body)]
    if len(delays) != 98 or not leakage:
        raise SystemExit(f"sram_views: unexpected {REFERENCE_FLOP} tables in {path}")
    return delays, sum(leakage) / len(leakage)


def corner_scales(kit):
    figures = {name: flop_figures(kit, corner["kit"]) for name, corner in CORNERS.items()}
    typical_delays, typical_leakage = figures["tt"]
    scales = {}
    for name, (delays, leakage) in figures.items():
        ratios = [value / reference for value, reference in zip(delays, typical_delays)]
        scales[name] = {
            "delay": sum(ratios) / len(ratios),
            "leakage": leakage / typical_leakage,
        }
        log(f"{name}: clock-to-output ratio {scales[name]['delay']:.4f}, "
            f"leakage ratio {scales[name]['leakage']:.4f}")
    return scales


# Pin plan

def pin_plan():
    order = []
    order.append(("clk0", 0))
    order.append(("csb0", CLOCK_GAP))
    for i in range(ADDRESS_BITS):
        order.append((f"addr0[{i}]", CONTROL_PITCH))
    for i in range(MASK_BITS):
        order.append((f"wmask0[{i}]", CONTROL_PITCH))
    for i in range(BITS):
        order.append((f"din0[{i}]", GROUP_GAP if i == 0 else BIT_PITCH - PAIR_OFFSET))
        order.append((f"dout1[{i}]", PAIR_OFFSET))
    for i in range(ADDRESS_BITS):
        order.append((f"addr1[{i}]", GROUP_GAP if i == 0 else CONTROL_PITCH))
    order.append(("csb1", CONTROL_PITCH))
    order.append(("clk1", CLOCK_GAP))

    tracks = []
    track = 0
    for name, gap in order:
        track += gap
        tracks.append((name, track))

    # Centre the row of pins on the edge
    width = WIDTH_SITES * SITE_WIDTH
    last_track = int((width - M3_OFFSET) / M3_PITCH)
    first = (last_track - tracks[-1][1]) // 2
    if first < 4:
        raise SystemExit("sram_views: the pins do not fit the north edge")
    return [(name, M3_OFFSET + (first + track) * M3_PITCH) for name, track in tracks]


def stripes(height):
    top = height - PIN_BAND - STRIPE_PITCH / 2
    result = []
    centre = STRIPE_FIRST
    index = 0
    while centre + STRIPE_WIDTH / 2 <= top:
        result.append(("VSS" if index % 2 == 0 else "VDD", centre))
        centre += STRIPE_PITCH
        index += 1
    return result


# LEF

def write_lef(path):
    width = WIDTH_SITES * SITE_WIDTH
    height = HEIGHT_ROWS * ROW_HEIGHT
    pins = pin_plan()
    supply = stripes(height)
    lines = [
        f"# Generated by scripts/sram_views.py. Do not edit.",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {MACRO}",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  FOREIGN {MACRO} 0 0 ;",
        f"  SIZE {fmt(width)} BY {fmt(height)} ;",
        "  SYMMETRY X Y ;",
    ]

    for name, centre in pins:
        direction = "OUTPUT" if name.startswith("dout") else "INPUT"
        use = "CLOCK" if name.startswith("clk") else "SIGNAL"
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction} ;",
            f"    USE {use} ;",
            "    PORT",
            "      LAYER M3 ;",
            f"        RECT {fmt(centre - M3_WIDTH / 2)} {fmt(height - PIN_LENGTH)} "
            f"{fmt(centre + M3_WIDTH / 2)} {fmt(height)} ;",
            "    END",
            f"  END {name}",
        ]

    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M4 ;"]
        for owner, centre in supply:
            if owner == net:
                lines.append(f"        RECT {fmt(STRIPE_END_MARGIN)} {fmt(centre - STRIPE_WIDTH / 2)} "
                             f"{fmt(width - STRIPE_END_MARGIN)} {fmt(centre + STRIPE_WIDTH / 2)} ;")
        lines += ["    END", f"  END {net}"]

    # Obstruct M3 between the pin groups, leaving one free track beside each pin
    lines += ["  OBS", "    LAYER M1 ;", f"      RECT 0 0 {fmt(width)} {fmt(height)} ;",
              "    LAYER M2 ;", f"      RECT 0 0 {fmt(width)} {fmt(height)} ;",
              "    LAYER M3 ;", f"      RECT 0 0 {fmt(width)} {fmt(height - PIN_BAND)} ;"]
    edges = [-M3_PITCH] + [centre for _, centre in pins] + [width + M3_PITCH]
    for left, right in zip(edges, edges[1:]):
        low = max(0.0, left + 2 * M3_PITCH - M3_WIDTH / 2)
        high = min(width, right - 2 * M3_PITCH + M3_WIDTH / 2)
        if high - low >= M3_WIDTH:
            lines.append(f"      RECT {fmt(low)} {fmt(height - PIN_BAND)} {fmt(high)} {fmt(height)} ;")
    lines += ["    LAYER M4 ;", f"      RECT 0 0 {fmt(width)} {fmt(height - PIN_BAND)} ;",
              "  END", f"END {MACRO}", "", "END LIBRARY", ""]

    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    log(f"wrote {path}: {fmt(width)} x {fmt(height)} um, {len(pins)} signal pins, {len(supply)} supply stripes")
    return width * height


# Liberty

def table(name, template, rows, columns, values, indent):
    pad = " " * indent
    lines = [f"{pad}{name} ({template}) {{",
             f'{pad}  index_1 ("{", ".join(fmt(value) for value in rows)}");',
             f'{pad}  index_2 ("{", ".join(fmt(value) for value in columns)}");',
             f"{pad}  values ( \\"]
    for r, row in enumerate(values):
        tail = ", \\" if r < len(values) - 1 else " \\"
        lines.append(f'{pad}    "{", ".join(fmt(value) for value in row)}"{tail}')
    lines += [f"{pad}  );", f"{pad}}}"]
    return lines


def constraint_arcs(clock, scale, indent):
    pad = " " * indent
    lines = []
    for kind, value in (("setup_rising", SETUP_TT), ("hold_rising", HOLD_TT)):
        flat = [[value * scale] * len(SLEW_INDEX) for _ in SLEW_INDEX]
        lines += [f"{pad}timing () {{", f'{pad}  related_pin : "{clock}";', f"{pad}  timing_type : {kind};"]
        for edge in ("rise_constraint", "fall_constraint"):
            lines += table(edge, "sram_constraint_7x7", SLEW_INDEX, SLEW_INDEX, flat, indent + 2)
        lines.append(f"{pad}}}")
    return lines


def input_pin(name, clock, scale, bus_type=None):
    keyword = "bus" if bus_type else "pin"
    lines = [f"    {keyword} ({name}) {{"]
    if bus_type:
        lines.append(f"      bus_type : {bus_type};")
    lines += [
        "      direction : input;",
        "      related_power_pin : VDD;",
        "      related_ground_pin : VSS;",
        f"      capacitance : {fmt(PIN_CAPACITANCE[name])};",
    ]
    lines += constraint_arcs(clock, scale, 6)
    lines.append("    }")
    return lines


def clock_pin(name, scale):
    return [
        f"    pin ({name}) {{",
        "      direction : input;",
        "      clock : true;",
        "      related_power_pin : VDD;",
        "      related_ground_pin : VSS;",
        f"      capacitance : {fmt(PIN_CAPACITANCE[name])};",
        f"      min_period : {fmt(MIN_PERIOD_TT * scale)};",
        "    }",
    ]


def output_bus(scale):
    delay = [[(CLOCK_TO_OUTPUT_TT + DRIVE_SLOPE * (load - REFERENCE_LOAD)
               + CLOCK_SLEW_SLOPE * (slew - REFERENCE_SLEW)) * scale for load in LOAD_INDEX]
             for slew in SLEW_INDEX]
    transition = [[(OUTPUT_SLEW_BASE + OUTPUT_SLEW_SLOPE * load) * scale for load in LOAD_INDEX]
                  for _ in SLEW_INDEX]
    lines = [
        "    bus (dout1) {",
        "      bus_type : sram_data;",
        "      direction : output;",
        "      related_power_pin : VDD;",
        "      related_ground_pin : VSS;",
        f"      max_capacitance : {fmt(MAX_LOAD)};",
        "      timing () {",
        '        related_pin : "clk1";',
        "        timing_type : rising_edge;",
        "        timing_sense : non_unate;",
    ]
    for name, values in (("cell_rise", delay), ("rise_transition", transition),
                         ("cell_fall", delay), ("fall_transition", transition)):
        lines += table(name, "sram_delay_7x7", SLEW_INDEX, LOAD_INDEX, values, 8)
    lines += ["      }", "    }"]
    return lines


def bus_type(name, width):
    return [
        f"  type ({name}) {{",
        "    base_type : array;",
        "    data_type : bit;",
        f"    bit_width : {width};",
        f"    bit_from : {width - 1};",
        "    bit_to : 0;",
        "    downto : true;",
        "  }",
    ]


def write_liberty(path, corner_name, scales, area):
    corner = CORNERS[corner_name]
    scale = scales[corner_name]["delay"]
    leakage = LEAKAGE_TT * scales[corner_name]["leakage"]
    ratio_ss = scales["ss"]["delay"]
    ratio_ff = scales["ff"]["delay"]
    lines = [
        f"/* Generated by scripts/sram_views.py. Do not edit. */",
        f"/* TT timing follows the kit's fakeram7_128x64 abstract. SS and FF scale it by the mean",
        f"   clock-to-output ratio of {REFERENCE_FLOP} (SEQ LVT): SS/TT {ratio_ss:.4f}, FF/TT {ratio_ff:.4f}.",
        f"   Pin capacitances, output slopes and leakage are estimates. */",
        f"library ({MACRO}_{corner_name}) {{",
        "  delay_model : table_lookup;",
        "  capacitive_load_unit (1, ff);",
        '  current_unit : "1mA";',
        '  leakage_power_unit : "1pW";',
        '  pulling_resistance_unit : "1kohm";',
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        f"  voltage_map (VDD, {fmt(corner['voltage'])});",
        "  voltage_map (VSS, 0);",
        "  nom_process : 1;",
        f"  nom_temperature : {corner['temperature']};",
        f"  nom_voltage : {fmt(corner['voltage'])};",
        f"  operating_conditions ({corner['condition']}) {{",
        "    process : 1;",
        f"    temperature : {corner['temperature']};",
        f"    voltage : {fmt(corner['voltage'])};",
        "  }",
        f"  default_operating_conditions : {corner['condition']};",
        "  default_cell_leakage_power : 0;",
        "  default_fanout_load : 1;",
        f"  default_max_transition : {fmt(MAX_TRANSITION)};",
        "  default_output_pin_cap : 0;",
        "  input_threshold_pct_fall : 50;",
        "  input_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  slew_derate_from_library : 1;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  lu_table_template (sram_delay_7x7) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1 ("{", ".join(fmt(value) for value in SLEW_INDEX)}");',
        f'    index_2 ("{", ".join(fmt(value) for value in LOAD_INDEX)}");',
        "  }",
        "  lu_table_template (sram_constraint_7x7) {",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        f'    index_1 ("{", ".join(fmt(value) for value in SLEW_INDEX)}");',
        f'    index_2 ("{", ".join(fmt(value) for value in SLEW_INDEX)}");',
        "  }",
    ]
    lines += bus_type("sram_data", BITS)
    lines += bus_type("sram_address", ADDRESS_BITS)
    lines += bus_type("sram_mask", MASK_BITS)
    lines += [
        f"  cell ({MACRO}) {{",
        f"    area : {fmt(area)};",
        "    is_macro_cell : true;",
        "    dont_touch : true;",
        "    interface_timing : true;",
        f"    cell_leakage_power : {fmt(leakage)};",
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
        f"      address_width : {ADDRESS_BITS};",
        f"      word_width : {BITS};",
        "    }",
    ]
    lines += clock_pin("clk0", scale)
    lines += input_pin("csb0", "clk0", scale)
    lines += input_pin("addr0", "clk0", scale, "sram_address")
    lines += input_pin("din0", "clk0", scale, "sram_data")
    lines += input_pin("wmask0", "clk0", scale, "sram_mask")
    lines += clock_pin("clk1", scale)
    lines += input_pin("csb1", "clk1", scale)
    lines += input_pin("addr1", "clk1", scale, "sram_address")
    lines += output_bus(scale)
    lines += ["  }", "}", ""]

    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    log(f"wrote {path}: clock to output {CLOCK_TO_OUTPUT_TT * scale:.1f} ps, "
        f"setup and hold {SETUP_TT * scale:.1f} ps at {REFERENCE_SLEW:g} ps and {REFERENCE_LOAD:g} fF")


def main():
    parser = argparse.ArgumentParser(description="Write the LEF and Liberty views of the 1R1W SRAM macro.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "views"))
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    scales = corner_scales(args.kit)
    area = write_lef(os.path.join(args.out, f"{MACRO}.lef"))
    for corner_name in CORNERS:
        write_liberty(os.path.join(args.out, f"{MACRO}_{corner_name}.lib"), corner_name, scales, area)
    return 0


if __name__ == "__main__":
    sys.exit(main())
