#!/usr/bin/env python3
import argparse
import re
import sys

# PINS AND SUPPLY
PIN_LAYER = "M5"
PIN_PITCH = 0.048           # M5 track pitch
PIN_OFFSET = 0.012          # M5 track offset
PIN_WIDTH = 0.024
PIN_DEPTH = 0.240
POWER_LAYER = "M6"
POWER_WIDTH = 0.288
POWER_PITCH = 5.4           # VDD to VDD; VSS halfway

# EDGE GROUPS
# Spans are shares of the width, west to east; the inner edge lies at y = 0 and the outer edge at the top.
GROUPS = [
    ("inner", 0.09, 0.41, ["bank_wr_en", "bank_wr_addr", "bank_wr_data"]),
    ("inner", 0.43, 0.57, ["core_clk", "core_rst_n", "port_enable", "cfg_req", "cfg_write",
                           "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata", "scan_clk",
                           "test_mode", "scan_en", "scan_in", "scan_out"]),
    ("inner", 0.59, 0.91, ["bank_rd_en", "bank_rd_addr", "bank_rd_data"]),
    ("outer", 0.04, 0.46, ["rx_rst_n", "rx_clk", "rx_data"]),
    ("outer", 0.54, 0.96, ["tx_rst_n", "tx_clk", "tx_data"]),
]

CLOCKS = ["core_clk", "rx_clk", "tx_clk", "scan_clk"]

# BOUNDARY TIMING
# Estimates at SS in ps, with ideal clocks, for the register that stands next to every pin of the partition.
SETUP_PS = 45.0
HOLD_PS = 5.0
CLOCK_TO_OUT_PS = 75.0
INPUT_CAP_FF = 0.6
OUTPUT_SLEW_PS = 20.0


def read_ports(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+arda_port\b.*?\((.*?)\);", text, flags=re.S)
    if not header:
        sys.exit(f"{path}: no module arda_port")
    body = header.group(1)
    ports = []
    pattern = re.compile(r"\b(input|output)\s+(?:logic|wire)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)")
    for match in pattern.finditer(body):
        direction, _, msb, lsb, name = match.groups()
        ports.append((name, direction, int(msb) if msb else None, int(lsb) if lsb else None))
    if not ports:
        sys.exit(f"{path}: no ports read")
    return ports


def bits(port):
    name, _, msb, lsb = port
    if msb is None:
        return [name]
    step = 1 if lsb <= msb else -1
    return [f"{name}[{i}]" for i in range(lsb, msb + step, step)]


def place_pins(ports, width):
    by_name = {port[0]: port for port in ports}
    placed = {}
    for edge, start, end, names in GROUPS:
        group = [bit for name in names if name in by_name for bit in bits(by_name.pop(name))]
        first = round((start * width - PIN_OFFSET) / PIN_PITCH)
        last = round((end * width - PIN_OFFSET) / PIN_PITCH)
        tracks = last - first
        if len(group) > tracks:
            sys.exit(f"{names[0]} group: {len(group)} pins on {tracks} tracks")
        for index, bit in enumerate(group):
            track = first + (index * tracks) // max(1, len(group) - 1) if len(group) > 1 else (first + last) // 2
            placed[bit] = (edge, PIN_OFFSET + track * PIN_PITCH)
    if by_name:
        sys.exit(f"ports without an edge group: {', '.join(sorted(by_name))}")
    return placed


def write_lef(path, ports, placed, width, height):
    direction = {bit: port[1] for port in ports for bit in bits(port)}
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO arda_port",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN arda_port 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for bit, (edge, x) in placed.items():
        y0, y1 = (0.0, PIN_DEPTH) if edge == "inner" else (height - PIN_DEPTH, height)
        use = "CLOCK" if bit in CLOCKS else "SIGNAL"
        lines += [
            f"  PIN {bit}",
            f"    DIRECTION {direction[bit].upper()} ;",
            f"    USE {use} ;",
            "    PORT",
            f"      LAYER {PIN_LAYER} ;",
            f"        RECT {x - PIN_WIDTH / 2:.3f} {y0:.3f} {x + PIN_WIDTH / 2:.3f} {y1:.3f} ;",
            "    END",
            f"  END {bit}",
        ]
    for net, use, first in (("VDD", "POWER", POWER_PITCH / 4), ("VSS", "GROUND", 3 * POWER_PITCH / 4)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {POWER_LAYER} ;"]
        y = first
        while y + POWER_WIDTH / 2 < height - 1.0:
            lines.append(f"        RECT 1.000 {y - POWER_WIDTH / 2:.3f} {width - 1.0:.3f} {y + POWER_WIDTH / 2:.3f} ;")
            y += POWER_PITCH
        lines += ["    END", f"  END {net}"]
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["  END", "END arda_port", "", "END LIBRARY", ""]
    open(path, "w").write("\n".join(lines))


def related_clock(name):
    if name.startswith("rx_data"):
        return "rx_clk", "falling"
    if name.startswith("tx_data"):
        return "tx_clk", "rising"
    return "core_clk", "rising"


def scalar_table(kind, value):
    return [f"        {kind} (scalar) {{", f'          values ("{value:.1f}");', "        }"]


def write_liberty(path, ports):
    unarcs = {"rx_rst_n", "tx_rst_n", "scan_in", "scan_out", "scan_en", "test_mode"}
    lines = [
        "library (arda_port_early) {",
        '  delay_model : table_lookup;',
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        '  leakage_power_unit : "1pW";',
        "  capacitive_load_unit (1,ff);",
        "  nom_process : 1;",
        "  nom_temperature : 100;",
        "  nom_voltage : 0.63;",
        "  default_max_transition : 320;",
    ]
    for port in ports:
        name, direction, msb, lsb = port
        if msb is not None:
            lines += [
                f"  type ({name}_bus) {{",
                "    base_type : array;",
                "    data_type : bit;",
                f"    bit_width : {abs(msb - lsb) + 1};",
                f"    bit_from : {msb};",
                f"    bit_to : {lsb};",
                "    downto : true;",
                "  }",
            ]
    lines += [
        "  cell (arda_port) {",
        "    is_macro_cell : true;",
        "    dont_touch : true;",
        "    dont_use : true;",
    ]
    for port in ports:
        name, direction, msb, lsb = port
        opening = f"    bus ({name}) {{" if msb is not None else f"    pin ({name}) {{"
        lines += [opening, f"      bus_type : {name}_bus;"] if msb is not None else [opening]
        lines.append(f"      direction : {direction};")
        if direction == "input":
            lines.append(f"      capacitance : {INPUT_CAP_FF};")
        else:
            lines.append("      max_capacitance : 40;")
        if name in CLOCKS:
            lines.append("      clock : true;")
        elif name not in unarcs:
            clock, edge = related_clock(name)
            if direction == "input":
                for check, value in (("setup", SETUP_PS), ("hold", HOLD_PS)):
                    lines += ["      timing () {", f'        related_pin : "{clock}";', f"        timing_type : {check}_{edge};"]
                    lines += scalar_table("rise_constraint", value) + scalar_table("fall_constraint", value)
                    lines.append("      }")
            else:
                lines += ["      timing () {", f'        related_pin : "{clock}";', f"        timing_type : {edge}_edge;"]
                lines += scalar_table("cell_rise", CLOCK_TO_OUT_PS) + scalar_table("cell_fall", CLOCK_TO_OUT_PS)
                lines += scalar_table("rise_transition", OUTPUT_SLEW_PS) + scalar_table("fall_transition", OUTPUT_SLEW_PS)
                lines.append("      }")
        lines.append("    }")
    lines += ["  }", "}", ""]
    open(path, "w").write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Early LEF and Liberty of arda_port from its RTL ports and planned outline.")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--width", type=float, default=150.012)
    parser.add_argument("--height", type=float, default=75.006)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    args = parser.parse_args()

    width = args.width
    height = args.height
    ports = read_ports(args.rtl)
    placed = place_pins(ports, width)
    write_lef(args.lef, ports, placed, width, height)
    write_liberty(args.lib, ports)
    print(f"arda_port {width:.3f} x {height:.3f} um, {len(placed)} pins")


if __name__ == "__main__":
    main()
