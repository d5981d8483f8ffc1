#!/usr/bin/env python3
"""Wrapper of one unit for an equivalence check, with its branch gate inside and test_mode as a port."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source", help="the unit's SystemVerilog file")
parser.add_argument("--module", required=True)
parser.add_argument("--name", required=True, help="module name of the wrapper")
parser.add_argument("--clock", help="free clock of the branch gate")
parser.add_argument("--gated-clock", help="unit input taken from the branch gate")
parser.add_argument("--enable", help="unit output that opens the branch gate")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

gated = [arguments.clock, arguments.gated_clock, arguments.enable]
if any(gated) and not all(gated):
    sys.exit("unit_wrapper: --clock, --gated-clock and --enable go together")

text = Path(arguments.source).read_text()
header = re.search(rf"^module\s+{re.escape(arguments.module)}\b\s*(#\s*\((?P<parameters>.*?)\)\s*)?\((?P<ports>.*?)\);",
                   text, flags=re.S | re.M)
if not header:
    sys.exit(f"unit_wrapper: no module {arguments.module} in {arguments.source}")

# ANSI port list, one declaration a line
ports = []
for line in header["ports"].splitlines():
    line = line.split("//")[0].strip().rstrip(",").strip()
    if line:
        ports.append(line)
names = [re.search(r"(\w+)\s*$", port)[1] for port in ports]
for name in filter(None, [arguments.clock, arguments.gated_clock, arguments.enable]):
    if name not in names:
        sys.exit(f"unit_wrapper: {arguments.module} has no port {name}")
if "test_mode" in names:
    sys.exit(f"unit_wrapper: {arguments.module} already has a port test_mode")

# The gate's clock and enable become inner nets, and test_mode opens the gate.
kept = [port for port, name in zip(ports, names) if name not in (arguments.gated_clock, arguments.enable)]
kept.append("input  logic test_mode")

parameters = header["parameters"] or ""
parameter_names = re.findall(r"\bparameter\b[^=,]*?(\w+)\s*=", parameters)
lines = [f"// {arguments.module} of {arguments.source}, wrapped for an equivalence check"]
lines.append(f"module {arguments.name}" + (f" #({parameters})" if parameters.strip() else "") + " (")
lines.append(",\n".join(f"  {port}" for port in kept))
lines.append(");")
lines.append("")
connections = [".*"]
if arguments.gated_clock:
    lines.append(f"  logic {arguments.gated_clock};")
    lines.append(f"  logic {arguments.enable};")
    lines.append("")
    lines.append("  rfc_clock_gate u_gate (")
    lines.append(f"    .clk         ({arguments.clock}),")
    lines.append(f"    .enable      ({arguments.enable}),")
    lines.append("    .test_enable (test_mode),")
    lines.append(f"    .gated_clk   ({arguments.gated_clock})")
    lines.append("  );")
    lines.append("")
instance = arguments.module
if parameter_names:
    instance += " #(" + ", ".join(f".{name}({name})" for name in parameter_names) + ")"
lines.append(f"  {instance} u_unit ({', '.join(connections)});")
lines.append("")
lines.append("endmodule")
Path(arguments.output).write_text("\n".join(lines) + "\n")
