#!/usr/bin/env python3
"""Give a resynthesized netlist the test and clock structure of a routed layout.

The netlist update of a functional ECO pairs registers by name and rewires every register input
whose signal differs. A fresh synthesis has plain flops, its own grouping of flops under inferred
clock gates and no scan chains, so against the routed release it would differ at every register.
This script takes the scan flop, scan input, scan enable and clock gate of each register from the
layout, and the scan-out gates, so that only the patched logic differs.
"""

import argparse
import re
import sys
from collections import defaultdict

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(?:\s*\[\d+\])?"
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|" + IDENT + r"|\d+'[bh][0-9a-fA-FxXzZ]+)?\s*\)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(DFFHQN|SDFH)x")
GATE = re.compile(r"^ICGx")


def net_name(text):
    """One spelling for a net: escaped names without their trailing space."""
    text = text.strip()
    if text.startswith("\\"):
        match = re.match(r"(\\\S+)\s*(\[\d+\])?$", text)
        if match and match.group(2):
            return match.group(1) + " " + match.group(2)
        return text.split()[0]
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index("module"):text.rindex("endmodule")]
        statements = body.split(";")
        self.header = statements[0] + ";"
        self.declarations = []
        self.instances = {}
        self.order = []
        for statement in statements[1:]:
            stripped = statement.strip()
            if not stripped:
                continue
            keyword = stripped.split()[0]
            if keyword in ("input", "output", "inout"):
                self.declarations.append(stripped)
                continue
            if keyword == "wire":
                continue
            if keyword == "assign":
                sys.exit(f"assign statements are not handled: {stripped[:80]}")
            match = INSTANCE.match(stripped)
            if not match:
                sys.exit(f"cannot read statement: {stripped[:120]}")
            master, name, pins = match.groups()
            name = name.split()[0]
            connections = {}
            for pin, net in PIN.findall(pins):
                if net.startswith("{"):
                    # a bus pin, most significant bit first
                    bits = [net_name(bit) for bit in re.findall(IDENT + r"|\d+'[bh][0-9a-fA-FxXzZ]+", net[1:-1])]
                    for position, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - position}]"] = bit
                elif net:
                    connections[pin] = net_name(net)
            self.instances[name] = [master, connections]
            self.order.append(name)
        self.outputs = set()
        for declaration in self.declarations:
            kind = declaration.split()[0]
            width = re.search(r"\[(\d+):(\d+)\]", declaration)
            names = re.sub(r"^(input|output|inout)\s*(\[\d+:\d+\])?", "", declaration).replace(" ", "").split(",")
            for port in names:
                bits = [port] if not width else [f"{port}[{bit}]" for bit in range(int(width.group(2)), int(width.group(1)) + 1)]
                if kind == "output":
                    self.outputs.update(bits)
        self.index()

    def index(self):
        self.driver = {}
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN") or pin.startswith("rd_out["):
                    self.driver[net] = (name, pin)

    def trace(self, net):
        """Source of a net through buffers and inverter pairs: (net, inverted)."""
        inverted = False
        seen = 0
        while net in self.driver and seen < 1000:
            name, pin = self.driver[net]
            master, connections = self.instances[name]
            if BUFFER.match(master):
                net = connections["A"]
            elif INVERTER.match(master):
                net = connections["A"]
                inverted = not inverted
            else:
                break
            seen += 1
        return net, inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="resynthesized netlist")
    parser.add_argument("layout", help="netlist of the routed layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    new = Netlist(arguments.netlist)
    old = Netlist(arguments.layout)
    report = []

    # Nets of the new netlist that stand for a layout net's source: ports keep their names, and a
    # register output is the output of the register of the same name.
    def new_net_for(source, what):
        if source in old.driver:
            name, pin = old.driver[source]
            if name in new.instances and pin in new.instances[name][1]:
                return new.instances[name][1][pin]
            sys.exit(f"{what}: source {name}/{pin} has no counterpart in the new netlist")
        return source

    # Clock gates of the layout that are inferred ones, by name, with their registers
    old_flops = {name for name, (master, _) in old.instances.items() if FLOP.match(master)}
    new_flops = {name for name, (master, _) in new.instances.items() if FLOP.match(master)}
    if old_flops != new_flops:
        missing = sorted(old_flops - new_flops)[:5]
        extra = sorted(new_flops - old_flops)[:5]
        sys.exit(f"registers differ: only in the layout {missing}, only in the new netlist {extra}")

    def clock_source(netlist, net):
        """The clock gate or port that clocks a pin, through the tree's buffers."""
        net, inverted = netlist.trace(net)
        if inverted:
            sys.exit(f"clock through an odd number of inverters at {net}")
        if net in netlist.driver:
            name, pin = netlist.driver[net]
            if GATE.match(netlist.instances[name][0]):
                return name
            sys.exit(f"clock net {net} comes from {name}")
        return net

    instantiated = {name for name in new.instances if GATE.match(new.instances[name][0]) and not name.startswith("clockgate")}
    old_group = defaultdict(list)
    for flop in sorted(old_flops):
        old_group[clock_source(old, old.instances[flop][1]["CLK"])].append(flop)
    new_gate_of = {flop: clock_source(new, new.instances[flop][1]["CLK"]) for flop in new_flops}

    # Each inferred gate of the layout takes the enable that the new netlist gives its registers.
    gates = {}
    mixed = 0
    for source, flops in sorted(old_group.items()):
        if source not in old.instances or source in instantiated:
            for flop in flops:
                if new_gate_of[flop] != source:
                    report.append(f"register {flop}: layout clock {source}, new netlist {new_gate_of[flop]}")
                    mixed += 1
            continue
        enables = set()
        for flop in flops:
            gate = new_gate_of[flop]
            if gate not in new.instances or gate in instantiated:
                report.append(f"register {flop}: gated by {source} in the layout, clocked by {gate} in the new netlist")
                mixed += 1
                continue
            enables.add(new.instances[gate][1]["ENA"])
        if len(enables) > 1:
            report.append(f"gate {source}: its {len(flops)} registers have {len(enables)} enable nets in the new netlist: {sorted(enables)}")
        master, connections = old.instances[source]
        parent, inverted = old.trace(connections["CLK"])
        parent_gate = clock_source(old, connections["CLK"])
        if parent_gate in new.instances:
            clock = new.instances[parent_gate][1]["GCLK"]
        else:
            clock = parent_gate
        enable = sorted(enables)[0] if enables else None
        test, _ = old.trace(connections["SE"])
        gates[source] = [master, {"CLK": clock, "ENA": enable, "SE": new_net_for(test, source), "GCLK": f"eco_gclk_{len(gates)}"}]

    # Registers: the layout's scan flop, scan input and enable, and its clock
    for flop in sorted(new_flops):
        master, connections = old.instances[flop]
        new_master, new_connections = new.instances[flop]
        source = clock_source(old, connections["CLK"])
        if source in gates:
            clock = gates[source][1]["GCLK"]
        elif source in new.instances:
            clock = new.instances[source][1]["GCLK"]
        else:
            clock = source
        updated = {"CLK": clock, "D": new_connections["D"], "QN": new_connections["QN"]}
        for pin in ("SI", "SE"):
            if pin in connections:
                net, inverted = old.trace(connections[pin])
                if inverted:
                    sys.exit(f"{flop}/{pin} comes through an odd number of inverters")
                updated[pin] = new_net_for(net, f"{flop}/{pin}")
        new.instances[flop] = [master, updated]

    # Inferred gates of the new netlist give way to the layout's.
    for name in [name for name in new.instances if GATE.match(new.instances[name][0]) and name not in instantiated]:
        del new.instances[name]
        new.order.remove(name)
    for name, gate in gates.items():
        if gate[1]["ENA"] is None:
            sys.exit(f"gate {name} has no enable in the new netlist")
        new.instances[name] = gate
        new.order.append(name)

    # Scan outputs: the layout's gate with test_mode in front of each port
    for port in sorted(old.outputs):
        if not port.startswith("scan_out"):
            continue
        net, inverted = old.trace(port)
        name, pin = old.driver[net]
        master, connections = old.instances[name]
        if not master.startswith("AND2"):
            sys.exit(f"{port} comes from {name}, not from a gate with test_mode")
        inputs = {}
        for input_pin in ("A", "B"):
            source, inverted = old.trace(connections[input_pin])
            if inverted:
                sys.exit(f"{name}/{input_pin} comes through an odd number of inverters")
            inputs[input_pin] = new_net_for(source, f"{name}/{input_pin}")
        for other in [other for other, (_, pins) in new.instances.items() if new.driver.get(port) == (other, "Y") and pins.get("Y") == port]:
            del new.instances[other]
            new.order.remove(other)
        new.instances[name] = [master, {"A": inputs["A"], "B": inputs["B"], "Y": port}]
        new.order.append(name)

    # Output
    new.index()
    nets = set()
    for master, connections in new.instances.values():
        nets.update(connections.values())
    ports = set()
    for declaration in new.declarations:
        for port in re.sub(r"^(input|output|inout)\s*(\[\d+:\d+\])?", "", declaration).replace(" ", "").split(","):
            ports.add(port)
    wires = sorted({re.sub(r"\s*\[\d+\]$", "", net) if not net.startswith("\\") else net.split()[0] for net in nets
                    if not re.match(r"\d+'", net)} - ports)
    lines = ["// Generated by flow/eco1_layout_netlist.py from " + arguments.netlist + " and " + arguments.layout,
             new.header]
    lines += [f"  {declaration};" for declaration in new.declarations]
    lines += [f"  wire {wire} ;" if wire.startswith("\\") else f"  wire {wire};" for wire in wires]
    for name in new.order:
        master, connections = new.instances[name]
        buses = defaultdict(dict)
        plain = {}
        for pin, net in connections.items():
            bus = re.match(r"(\w+)\[(\d+)\]$", pin)
            if bus:
                buses[bus.group(1)][int(bus.group(2))] = net
            else:
                plain[pin] = net
        def spell(net):
            return net + " " if net.startswith("\\") and " [" not in net else net
        texts = [f".{pin}({spell(net)})" for pin, net in sorted(plain.items())]
        for bus, bits in sorted(buses.items()):
            texts.append(f".{bus}({{ {', '.join(spell(bits[bit]) for bit in sorted(bits, reverse=True))} }})")
        pins = ", ".join(texts)
        label = name + " " if name.startswith("\\") else name
        lines.append(f"  {master} {label} ({pins});")
    lines.append("endmodule")
    open(arguments.out, "w").write("\n".join(lines) + "\n")

    summary = [f"registers {len(new_flops)}, layout clock gates taken over {len(gates)}, registers clocked otherwise {mixed}"]
    open(arguments.report, "w").write("\n".join(summary + report) + "\n")
    print("\n".join(summary + report[:40]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
