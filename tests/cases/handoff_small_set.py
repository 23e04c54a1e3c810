#!/usr/bin/env python3
"""Write the text views of a small hand-off set around a gate netlist, named as the layout tool writes them."""

import argparse
import os
import re
import shutil
import sys


def netlist_head(path):
    module = None
    ports = []
    with open(path) as file:
        for line in file:
            if module is None:
                match = re.match(r"^\s*module\s+(\S+)\s*\(", line)
                if match:
                    module = match.group(1)
                continue
            match = re.match(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) - 1, -1)] if high else [name]
                ports.append((direction, name, high, low, bits))
            elif re.match(r"^\s*wire\s", line):
                break
    if module is None or not ports:
        sys.exit(f"ERROR: no module with ports in {path}")
    return module, ports


def write_lef(path, module, ports):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {module}", "  CLASS BLOCK ;", f"  FOREIGN {module} 0 0 ;", "  ORIGIN 0 0 ;",
             "  SIZE 10.8 BY 10.8 ;", "  SYMMETRY X Y ;"]
    pins = [(direction, bit) for direction, _, _, _, bits in ports for bit in bits]
    for index, (direction, pin) in enumerate(pins):
        bottom = 0.5 + index * 0.288
        lines += [f"  PIN {pin}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER M4 ;", f"        RECT 0 {bottom:.3f} 0.096 {bottom + 0.024:.3f} ;", "    END",
                  f"  END {pin}"]
    lines += ["  OBS", "    LAYER M1 ;", "      RECT 0.5 0.5 10.3 10.3 ;", "  END", f"END {module}", "",
              "END LIBRARY"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def write_liberty(path, library, module, ports, corner):
    voltage, temperature = {"slow": (0.63, 100), "fast": (0.77, 0)}[corner]
    lines = [f"library ({library}) {{", "  delay_model : table_lookup ;", '  time_unit : "1ps" ;',
             '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;', "  capacitive_load_unit (1, ff) ;",
             '  pulling_resistance_unit : "1kohm" ;', '  leakage_power_unit : "1nW" ;',
             f"  nom_process : 1 ;", f"  nom_voltage : {voltage} ;", f"  nom_temperature : {temperature} ;"]
    widths = sorted({int(high) - int(low) + 1 for _, _, high, low, _ in ports if high})
    for width in widths:
        lines += [f"  type (bus{width}) {{", "    base_type : array ;", "    data_type : bit ;",
                  f"    bit_width : {width} ;", f"    bit_from : {width - 1} ;", "    bit_to : 0 ;",
                  "    downto : true ;", "  }"]
    lines += [f"  cell ({module}) {{", "    area : 116.64 ;", "    interface_timing : true ;"]
    for direction, name, high, low, _ in ports:
        body = [f"direction : {direction} ;"]
        if direction == "input":
            body.append("capacitance : 0.6 ;")
        if name.startswith("clk"):
            body.append("clock : true ;")
        elif direction == "output":
            body += ["timing () {", '  related_pin : "clk_core" ;', "  timing_type : rising_edge ;",
                     '  cell_rise (scalar) { values ("60") ; }', '  cell_fall (scalar) { values ("60") ; }',
                     '  rise_transition (scalar) { values ("12") ; }',
                     '  fall_transition (scalar) { values ("12") ; }', "}"]
        if high:
            lines.append(f"    bus ({name}) {{")
            lines.append(f"      bus_type : bus{int(high) - int(low) + 1} ;")
        else:
            lines.append(f"    pin ({name}) {{")
        lines += ["      " + line for line in body]
        lines.append("    }")
    lines += ["  }", "}"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def write_spef(path, module, ports):
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{module}"', '*DATE "0"', '*VENDOR "none"', '*PROGRAM "none"',
             '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 UH", "", "*PORTS"]
    for direction, _, _, _, bits in ports:
        lines += [f"{bit} {'I' if direction == 'input' else 'O'}" for bit in bits]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def write_sdc(path, module, mode):
    period = {"func": 1111, "shift": 10000}[mode]
    lines = ["# small hand-off constraints", f"current_design {module}",
             f"create_clock -name clk_core -period {period} [get_ports {{clk_core}}]",
             "set_input_delay 100 -clock [get_clocks {clk_core}] [get_ports {host_valid}]"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--level", required=True, help="file name stem of the set")
    args = parser.parse_args()

    module, ports = netlist_head(args.netlist)
    os.makedirs(args.out_dir, exist_ok=True)
    stem = os.path.join(args.out_dir, args.level)

    # Write every text view of the set
    shutil.copyfile(args.netlist, stem + ".v")
    write_lef(stem + ".lef", module, ports)
    for view in ("slow", "fast", "shift_slow", "shift_fast"):
        write_liberty(f"{stem}_{view}.lib", f"{args.level}_{view}", module, ports, view.rsplit("_", 1)[-1])
    for corner in ("slow", "fast"):
        write_spef(f"{stem}_{corner}.spef", module, ports)
    for mode in ("func", "shift"):
        write_sdc(f"{stem}_{mode}.sdc", module, mode)
    print(f"wrote the text views of {args.level} ({module}, {len(ports)} ports) in {args.out_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
