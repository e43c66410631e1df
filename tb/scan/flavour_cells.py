#!/usr/bin/env python3
import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", re.S | re.M)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def kit_modules(paths):
    modules = {}
    for path in paths:
        for name, ports, body in MODULE.findall(open(path).read()):
            directions = {}
            for direction, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            order = [port.strip() for port in ports.split(",") if port.strip()]
            modules[name] = [(port, directions[port]) for port in order]
    return modules


# the kit models the regular-Vt cells (_R) only, so every other flavour that the netlist uses
# gets a module of the same ports around the _R model
def main():
    parser = argparse.ArgumentParser(description="wrappers for the cell flavours that the models lack")
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+", help="the kit's Verilog models")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s", open(arguments.netlist).read(), re.M))
    modules = kit_modules(arguments.models)
    lines = [f"// written by tb/scan/flavour_cells.py for {arguments.netlist}"]
    missing = []
    for cell in sorted(used):
        if cell in modules:
            continue
        regular = re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_R", cell)
        if regular not in modules:
            missing.append(cell)
            continue
        ports = modules[regular]
        lines.append(f"module {cell} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        lines.append(f"  {regular} base ({', '.join(f'.{port}({port})' for port, _ in ports)});")
        lines.append("endmodule")
    open(arguments.output, "w").write("\n".join(lines) + "\n")
    if missing:
        print(f"error: no model for {', '.join(missing)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
