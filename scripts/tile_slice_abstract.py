#!/usr/bin/env python3
"""Provisional slice views for tile development."""

import argparse
import pathlib
import re
import sys

# Assumed boundary timing at SS in ps, as if the slice's clock tree were
# balanced against the top's; TT and FF are scaled from it.
SETUP_PS = 50.0
HOLD_PS = 10.0
CLOCK_TO_OUTPUT_PS = 100.0
OUTPUT_SLEW_PS = 30.0
INPUT_CAP_FF = 1.0
CLOCK_CAP_FF = 2.0
CORNER_SCALE = {"SS": 1.0, "TT": 0.7, "FF": 0.5}
CORNER_VOLTAGE = {"SS": 0.63, "TT": 0.70, "FF": 0.77}
CORNER_TEMPERATURE = {"SS": 100, "TT": 0, "FF": 25}

PORT_PATTERN = re.compile(
    r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")


def read_ports(rtl):
    ports = []
    for line in rtl.read_text().splitlines():
        match = PORT_PATTERN.match(line)
        if not match:
            continue
        direction, msb, lsb, name = match.groups()
        width = int(msb) - int(lsb) + 1 if msb is not None else 0
        ports.append((name, direction, width))
    if not ports:
        sys.exit(f"error: no ports found in {rtl}")
    return ports


def pin_names(ports):
    for name, direction, width in ports:
        if width == 0:
            yield name, direction
        else:
            for bit in range(width):
                yield f"{name}[{bit}]", direction


def write_lef(path, ports, width, height):
    # Pins on M5 tracks along the north edge, in port order
    pins = list(pin_names(ports))
    pitch = 0.048
    margin = 2.0
    tracks = int((width - 2 * margin) / pitch)
    step = tracks // len(pins)
    if step < 2:
        sys.exit("error: the north edge is too short for the slice's pins")
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO mla_slice",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    pin_depth = 0.6
    for index, (name, direction) in enumerate(pins):
        x = margin + 0.012 + index * step * pitch
        use = "CLOCK" if name == "clk" else "SIGNAL"
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction.upper()} ;",
            f"    USE {use} ;",
            "    PORT",
            "      LAYER M5 ;",
            f"        RECT {x - 0.012:.3f} {height - pin_depth:.3f} "
            f"{x + 0.012:.3f} {height:.3f} ;",
            "    END",
            f"  END {name}",
        ]

    # Supply straps on M6 across the full width
    strap_width = 0.288
    strap_pitch = 5.4
    straps = {"VDD": [], "VSS": []}
    y = 1.0
    net = "VDD"
    while y + strap_width < height - 1.5:
        straps[net].append(y)
        net = "VSS" if net == "VDD" else "VDD"
        y += strap_pitch / 2
    for net, rows in straps.items():
        use = "POWER" if net == "VDD" else "GROUND"
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;",
                  "    PORT", "      LAYER M6 ;"]
        for y in rows:
            lines.append(f"        RECT 0.000 {y:.3f} {width:.3f} {y + strap_width:.3f} ;")
        lines += ["    END", f"  END {net}"]

    # Obstruct M1 to M6 except the pin band and the supply straps
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["    LAYER M5 ;", f"      RECT 0.000 0.000 {width:.3f} {height - 1.0:.3f} ;"]
    lines += ["    LAYER M6 ;"]
    edges = sorted(y for rows in straps.values() for y in rows)
    bottom = 0.0
    for y in edges:
        if y - 0.1 > bottom:
            lines.append(f"      RECT 0.000 {bottom:.3f} {width:.3f} {y - 0.1:.3f} ;")
        bottom = y + strap_width + 0.1
    lines.append(f"      RECT 0.000 {bottom:.3f} {width:.3f} {height:.3f} ;")
    lines += ["  END", "END mla_slice", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def write_liberty(path, ports, corner):
    scale = CORNER_SCALE[corner]
    lines = [
        f"library (mla_slice_{corner.lower()}) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        "  capacitive_load_unit (1,ff);",
        '  leakage_power_unit : "1pW";',
        '  pulling_resistance_unit : "1kohm";',
        f"  nom_voltage : {CORNER_VOLTAGE[corner]};",
        f"  nom_temperature : {CORNER_TEMPERATURE[corner]};",
        "  nom_process : 1;",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_derate_from_library : 1;",
    ]
    widths = sorted({width for _, _, width in ports if width})
    for width in widths:
        lines += [f"  type (bus_{width}) {{", "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {width};", f"    bit_from : {width - 1};", "    bit_to : 0;",
                  "    downto : true;", "  }"]
    lines += ["  cell (mla_slice) {", "    is_macro_cell : true;", "    dont_touch : true;",
              "    dont_use : true;", "    area : 20480;",
              '    pg_pin (VDD) { voltage_name : VDD; pg_type : primary_power; }',
              '    pg_pin (VSS) { voltage_name : VSS; pg_type : primary_ground; }']
    setup = SETUP_PS * scale
    hold = HOLD_PS * scale
    delay = CLOCK_TO_OUTPUT_PS * scale
    slew = OUTPUT_SLEW_PS * scale
    for name, direction, width in ports:
        if name == "clk":
            lines += ["    pin (clk) {", "      direction : input;", "      clock : true;",
                      f"      capacitance : {CLOCK_CAP_FF};", "    }"]
            continue
        if direction == "input":
            body = [f"      direction : input;", f"      capacitance : {INPUT_CAP_FF};",
                    "      timing () {", '        related_pin : "clk";',
                    "        timing_type : setup_rising;",
                    f'        rise_constraint (scalar) {{ values ("{setup:.1f}"); }}',
                    f'        fall_constraint (scalar) {{ values ("{setup:.1f}"); }}',
                    "      }", "      timing () {", '        related_pin : "clk";',
                    "        timing_type : hold_rising;",
                    f'        rise_constraint (scalar) {{ values ("{hold:.1f}"); }}',
                    f'        fall_constraint (scalar) {{ values ("{hold:.1f}"); }}',
                    "      }"]
        else:
            body = ["      direction : output;", "      max_capacitance : 60;",
                    "      timing () {", '        related_pin : "clk";',
                    "        timing_type : rising_edge;",
                    f'        cell_rise (scalar) {{ values ("{delay:.1f}"); }}',
                    f'        cell_fall (scalar) {{ values ("{delay:.1f}"); }}',
                    f'        rise_transition (scalar) {{ values ("{slew:.1f}"); }}',
                    f'        fall_transition (scalar) {{ values ("{slew:.1f}"); }}',
                    "      }"]
        if width:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus_{width};"]
            lines += body
            lines += ["    }"]
        else:
            lines += [f"    pin ({name}) {{"] + body + ["    }"]
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--width", type=float, default=160.0)
    parser.add_argument("--height", type=float, default=128.0)
    args = parser.parse_args()

    ports = read_ports(args.rtl)
    args.out.mkdir(parents=True, exist_ok=True)
    write_lef(args.out / "mla_slice.lef", ports, args.width, args.height)
    print(f"wrote {args.out / 'mla_slice.lef'}: {sum(1 for _ in pin_names(ports))} signal pins")
    for corner in CORNER_SCALE:
        path = args.out / f"mla_slice_{corner}.lib"
        write_liberty(path, ports, corner)
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
