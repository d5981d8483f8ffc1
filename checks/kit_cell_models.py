#!/usr/bin/env python3
"""Simulation models of the LVT and SLVT cells, as wrappers of the kit's RVT models."""
import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);")


def cells(path):
    text = open(path).read()
    for match in MODULE.finditer(text):
        ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
        declarations = []
        for line in text[match.end():].splitlines()[1:]:
            found = DECLARATION.match(line)
            if found:
                declarations.append(f"  {found.group(1)} {found.group(2).strip()};")
            elif line.strip():
                break
        yield match.group(1), ports, declarations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", nargs="+", help="the kit's RVT cell models")
    parser.add_argument("--flavors", default="L,SL", help="suffixes to wrap, after _ASAP7_75t_")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    count = 0
    with open(args.out, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for path in args.models:
            for name, ports, declarations in cells(path):
                if len(declarations) == 0:
                    sys.exit(f"{path}: {name} has no port declarations")
                connections = ", ".join(f".{port}({port})" for port in ports)
                for flavor in args.flavors.split(","):
                    out.write(f"\nmodule {name}_ASAP7_75t_{flavor} ({', '.join(ports)});\n")
                    out.write("\n".join(declarations) + "\n")
                    out.write(f"  {name}_ASAP7_75t_R base ({connections});\n")
                    out.write("endmodule\n")
                    count += 1
    print(f"{count} cell wrappers in {args.out}")


if __name__ == "__main__":
    main()
