#!/usr/bin/env python3
"""Patched netlist for the ECO: the routed layout's netlist with new fan-in cones for the registers
whose next state the patch changes.

Every register that the patch leaves alone keeps the layout's logic, so the netlist update has
nothing to change there. For each changed register, the cone that feeds its data pin in the
resynthesized netlist is copied in, under new names, and fed from the layout's registers, macros
and ports of the same names. The update step then keeps what still serves and removes the rest.
"""

import argparse
import re
import sys
from collections import defaultdict

from eco1_netlist import FLOP, GATE, Netlist, write_netlist

PREFIX = "eco1_"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="resynthesized netlist of the patched RTL")
    parser.add_argument("layout", help="netlist of the routed layout")
    parser.add_argument("--changed", required=True, help="registers whose next state differs, one a line")
    parser.add_argument("--decision-register", required=True,
                        help="register whose clock gate opens at every decision of the swap engine")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    new = Netlist(arguments.netlist)
    old = Netlist(arguments.layout)
    lines_in = [line.split() for line in open(arguments.changed) if line.strip() and not line.startswith("#")]
    changed = [words[0] for words in lines_in if len(words) == 1]
    needs_enable = {"\\" + words[1] for words in lines_in if len(words) == 2 and words[0] == "enable"}
    report = []

    # Registers and macros pair by name; their outputs are the cone's leaves.
    leaf_net = {}
    for name, (master, connections) in new.instances.items():
        if FLOP.match(master) or master.startswith("fakeram") or GATE.match(master):
            if name not in old.instances:
                if GATE.match(master):
                    continue
                sys.exit(f"{name} of the new netlist is not in the layout")
            old_connections = old.instances[name][1]
            for pin, net in connections.items():
                if pin == "QN" or pin.startswith("rd_out[") or pin == "GCLK":
                    if pin in old_connections:
                        leaf_net[net] = old_connections[pin]

    ports = set()
    for declaration in new.declarations:
        width = re.search(r"\[(\d+):(\d+)\]", declaration)
        for port in re.sub(r"^(input|output|inout)\s*(\[\d+:\d+\])?", "", declaration).replace(" ", "").split(","):
            if width:
                ports.update(f"{port}[{bit}]" for bit in range(int(width.group(2)), int(width.group(1)) + 1))
            else:
                ports.add(port)

    # Copy of the cone behind each changed register's data pin
    copied = {}
    copied_nets = {}

    def copy_net(net):
        if net in copied_nets:
            return copied_nets[net]
        if re.match(r"\d+'", net):
            copied_nets[net] = net
            return net
        if net in leaf_net:
            copied_nets[net] = leaf_net[net]
            return leaf_net[net]
        if net in ports:
            copied_nets[net] = net
            return net
        if net not in new.driver:
            sys.exit(f"net {net} of the new netlist has no driver")
        name, pin = new.driver[net]
        master, connections = new.instances[name]
        if FLOP.match(master) or GATE.match(master) or master.startswith("fakeram"):
            sys.exit(f"net {net} comes from {name}/{pin}, which has no counterpart in the layout")
        new_name = name.replace("\\", "")
        renamed = f"{PREFIX}{new_name}" if not new_name.startswith(PREFIX) else new_name
        renamed_net = f"{PREFIX}{net.lstrip(chr(92)).split()[0]}"
        copied_nets[net] = renamed_net
        pins = {}
        for other_pin, other_net in connections.items():
            if other_net == net and other_pin == pin:
                pins[other_pin] = renamed_net
            elif other_pin in ("Y", "QN", "CON", "SN", "H", "L"):
                pins[other_pin] = f"{PREFIX}{other_net.lstrip(chr(92)).split()[0]}"
                copied_nets.setdefault(other_net, pins[other_pin])
            else:
                pins[other_pin] = copy_net(other_net)
        copied[renamed] = [master, pins]
        return renamed_net

    # The inferred clock gate in front of a register, if any; the instantiated root gates are
    # the same in both netlists.
    def inferred_gate(netlist, register):
        net = netlist.instances[register][1]["CLK"]
        for _ in range(1000):
            source, inverted = netlist.trace(net)
            if source not in netlist.driver:
                return None
            name, pin = netlist.driver[source]
            if not GATE.match(netlist.instances[name][0]):
                sys.exit(f"clock of {register} comes from {name}")
            if name.lstrip("\\").startswith("clockgate"):
                return name
            net = netlist.instances[name][1]["CLK"]
        return None

    names = [register if register.startswith("\\") else "\\" + register for register in changed]
    for name in names:
        if name not in new.instances or name not in old.instances:
            sys.exit(f"changed register {name} is missing from one of the netlists")
    changed_set = set(names)
    old_members = defaultdict(list)
    for register, (master, _) in old.instances.items():
        if FLOP.match(master):
            gate = inferred_gate(old, register)
            if gate:
                old_members[gate].append(register)

    # Data pins
    for name in names:
        data = new.instances[name][1]["D"]
        old.instances[name][1]["D"] = copy_net(data)
        report.append(f"{name.lstrip(chr(92))}: data from {old.instances[name][1]['D']}")

    # Enables, only where the layout's gate would hold back a change. A gate of the new netlist lends
    # its enable when it covers the same registers. Registers that the new netlist leaves ungated
    # hold themselves through their data, so their layout gate may open more often than needed:
    # it also opens at every decision of the swap engine, which is when the patched choice acts.
    decision_gate = inferred_gate(old, "\\" + arguments.decision_register.lstrip("\\"))
    decision_enable = old.instances[decision_gate][1]["ENA"]
    new_enables = defaultdict(set)
    widen = set()
    must_change = set()
    for name in names:
        old_gate = inferred_gate(old, name)
        new_gate = inferred_gate(new, name)
        if old_gate is None:
            if name in needs_enable or new_gate is not None:
                sys.exit(f"{name} has no gate in the layout, and the new netlist gates it")
            continue
        if name in needs_enable:
            must_change.add(old_gate)
        if new_gate is None:
            if name in needs_enable:
                widen.add(old_gate)
        else:
            new_enables[old_gate].add(new.instances[new_gate][1]["ENA"])
    for gate, nets in sorted(new_enables.items()):
        unchanged = [member for member in old_members[gate] if member not in changed_set]
        if len(nets) > 1 or unchanged or gate in widen:
            if gate in must_change:
                sys.exit(f"gate {gate}: {len(nets)} new enables, {len(unchanged)} unchanged registers")
            report.append(f"{gate.lstrip(chr(92))}: keeps its enable")
            continue
        old.instances[gate][1]["ENA"] = copy_net(next(iter(nets)))
        report.append(f"{gate.lstrip(chr(92))}: enable from {old.instances[gate][1]['ENA']}")
    or_master = "OR2x2_ASAP7_75t_R"
    for index, gate in enumerate(sorted(widen)):
        cell = f"{PREFIX}decision_enable_{index}"
        net = f"{PREFIX}decision_enable_{index}_y"
        copied[cell] = [or_master, {"A": old.instances[gate][1]["ENA"], "B": decision_enable, "Y": net}]
        old.instances[gate][1]["ENA"] = net
        report.append(f"{gate.lstrip(chr(92))}: also opens with {decision_gate.lstrip(chr(92))}")

    for name, instance in copied.items():
        if name in old.instances:
            sys.exit(f"copied cell {name} clashes with a layout cell")
        old.instances[name] = instance
        old.order.append(name)

    # Output
    write_netlist(old, arguments.out, f"flow/eco1_patch_netlist.py from {arguments.layout} and {arguments.netlist}")

    summary = [f"changed registers {len(changed)}, cells copied from the new netlist {len(copied)}"]
    open(arguments.report, "w").write("\n".join(summary + report) + "\n")
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
