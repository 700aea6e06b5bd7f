#!/usr/bin/env python3
"""Placeholder abstract (LEF and Liberty) of tmc_slice for the top's flow, until the slice flow gives its own."""

import argparse
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
PIN_LAYER = "M5"
PIN_PITCH = 0.24
PIN_WIDTH = 0.024
PIN_DEPTH = 0.6
RAIL_LAYER = "M6"
RAIL_WIDTH = 0.288
RAIL_PITCH = 5.4


def ports_from_interface(root):
    # the slice port table of the interface document
    text = (root / "doc/interface.rst").read_text()
    table = text[text.index("Slice ports (``tmc_slice``)"):]
    table = table[:table.index("Result handshake")]
    ports = []
    for row in re.finditer(r"\* - (.+)\n\s+- (.+)\n\s+- (\d+)\n", table):
        names = re.findall(r"``(\w+)``", row.group(1))
        directions = [d.strip() for d in row.group(2).split(",")]
        if len(directions) == 1:
            directions *= len(names)
        for name, direction in zip(names, directions):
            ports.append((name, {"in": "input", "out": "output"}[direction], int(row.group(3))))
    return ports


def bits(ports):
    for name, direction, width in ports:
        if width == 1:
            yield name, direction
        else:
            for index in range(width):
                yield f"{name}[{index}]", direction


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def write_lef(path, ports, width, height):
    # inputs face the trunk on the south edge, everything else the central channel on the north edge
    south = [b for b in bits(ports) if b[0].startswith("in_")]
    north = [b for b in bits(ports) if not b[0].startswith("in_")]
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO tmc_slice", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN tmc_slice 0 0 ;",
             f"  SIZE {width} BY {height} ;", "  SYMMETRY X Y ;"]

    for edge, pins in (("south", south), ("north", north)):
        span = (len(pins) - 1) * PIN_PITCH
        if span > width - 2.0:
            sys.exit(f"{len(pins)} pins do not fit on the {edge} edge")
        x = snap((width - span) / 2, 0.048)
        for name, direction in pins:
            y0, y1 = (0.0, PIN_DEPTH) if edge == "south" else (round(height - PIN_DEPTH, 4), height)
            lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;",
                      "    PORT", f"      LAYER {PIN_LAYER} ;",
                      f"        RECT {x - PIN_WIDTH / 2:.3f} {y0:.3f} {x + PIN_WIDTH / 2:.3f} {y1:.3f} ;",
                      "    END", f"  END {name}"]
            x = round(x + PIN_PITCH, 4)

    # supply rails on M6, alternating, as the slice's own grid ends
    rails = {"VDD": [], "VSS": []}
    y = RAIL_PITCH / 2
    net = "VDD"
    while y + RAIL_WIDTH < height - 1.0:
        rails[net].append(round(y, 4))
        net = "VSS" if net == "VDD" else "VDD"
        y += RAIL_PITCH / 2
    for net, rows in rails.items():
        use = "POWER" if net == "VDD" else "GROUND"
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {RAIL_LAYER} ;"]
        lines += [f"        RECT 0.000 {y:.3f} {width:.3f} {y + RAIL_WIDTH:.3f} ;" for y in rows]
        lines += ["    END", f"  END {net}"]

    # routing inside the slice, kept clear of the edge pins and the rails
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M5"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 1.000 {width:.3f} {height - 1.0:.3f} ;"]
    lines += [f"    LAYER {RAIL_LAYER} ;"]
    edges = sorted(y for rows in rails.values() for y in rows)
    bottom = 1.0
    for y in edges:
        lines += [f"      RECT 0.000 {bottom:.3f} {width:.3f} {y - 0.1:.3f} ;"]
        bottom = y + RAIL_WIDTH + 0.1
    lines += [f"      RECT 0.000 {bottom:.3f} {width:.3f} {height - 1.0:.3f} ;"]
    lines += ["  END", "END tmc_slice", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def write_lib(path, ports, width, height, corner):
    # every slice port is registered at its boundary, so flat arcs to and from clk stand in
    voltage = {"ss": 0.63, "tt": 0.70, "ff": 0.77}[corner]
    widths = sorted({w for _, _, w in ports if w > 1})
    lines = [f"library (tmc_slice_{corner}) {{",
             "  delay_model : table_lookup;", "  time_unit : \"1ps\";", "  voltage_unit : \"1V\";",
             "  current_unit : \"1mA\";", "  leakage_power_unit : \"1pW\";",
             "  capacitive_load_unit (1,ff);", "  pulling_resistance_unit : \"1kohm\";",
             f"  nom_voltage : {voltage};", "  nom_temperature : 25;", "  nom_process : 1;",
             f"  voltage_map (VDD, {voltage});", "  voltage_map (VSS, 0);",
             "  input_threshold_pct_rise : 50;", "  input_threshold_pct_fall : 50;",
             "  output_threshold_pct_rise : 50;", "  output_threshold_pct_fall : 50;",
             "  slew_lower_threshold_pct_rise : 10;", "  slew_lower_threshold_pct_fall : 10;",
             "  slew_upper_threshold_pct_rise : 90;", "  slew_upper_threshold_pct_fall : 90;",
             "  default_max_transition : 320;"]
    for w in widths:
        lines += [f"  type (bus{w}) {{", "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {w};", f"    bit_from : {w - 1};", "    bit_to : 0;",
                  "    downto : true;", "  }"]
    lines += ["  cell (tmc_slice) {", f"    area : {width * height:.3f};", "    is_macro_cell : true;",
              "    dont_touch : true;", "    dont_use : true;",
              "    pg_pin (VDD) { pg_type : primary_power; voltage_name : VDD; }",
              "    pg_pin (VSS) { pg_type : primary_ground; voltage_name : VSS; }"]
    for name, direction, w in ports:
        head = f"    pin ({name}) {{" if w == 1 else f"    bus ({name}) {{\n      bus_type : bus{w};"
        lines += [head, f"      direction : {direction};", "      related_power_pin : VDD;",
                  "      related_ground_pin : VSS;"]
        if name == "clk":
            lines += ["      clock : true;", "      capacitance : 4.0;"]
        elif direction == "input":
            lines += ["      capacitance : 0.8;"]
            for kind, value in (("setup_rising", 40.0), ("hold_rising", 10.0)):
                lines += ["      timing () {", "        related_pin : \"clk\";", f"        timing_type : {kind};",
                          f"        rise_constraint (scalar) {{ values (\"{value}\"); }}",
                          f"        fall_constraint (scalar) {{ values (\"{value}\"); }}", "      }"]
        else:
            lines += ["      max_capacitance : 40.0;", "      timing () {", "        related_pin : \"clk\";",
                      "        timing_type : rising_edge;",
                      "        cell_rise (scalar) { values (\"60.0\"); }",
                      "        cell_fall (scalar) { values (\"60.0\"); }",
                      "        rise_transition (scalar) { values (\"20.0\"); }",
                      "        fall_transition (scalar) { values (\"20.0\"); }", "      }"]
        lines += ["    }"]
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=Path("."))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--width", type=float, default=120.0)
    parser.add_argument("--height", type=float, default=120.0)
    args = parser.parse_args()

    ports = ports_from_interface(args.root)
    width = snap(args.width, SITE_WIDTH)
    height = snap(args.height, ROW_HEIGHT)

    args.out.mkdir(parents=True, exist_ok=True)
    write_lef(args.out / "tmc_slice.lef", ports, width, height)
    for corner in ("ss", "tt", "ff"):
        write_lib(args.out / f"tmc_slice_{corner}.lib", ports, width, height, corner)
    print(f"tmc_slice placeholder: {width} x {height} um, {sum(w for _, _, w in ports)} pins")


if __name__ == "__main__":
    main()
