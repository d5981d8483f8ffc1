#!/usr/bin/env python3
"""Registers whose next state differs between two netlists, by parallel random simulation.

Both netlists are evaluated over the same random register values, port values and macro outputs,
a few thousand vectors at once as bit vectors, with scan_en and test_mode held low. A register's
next state is its data under the enable of every clock gate in front of it, and its own value
otherwise. A difference seen in any vector marks the register as changed. Equal signatures are
not a proof: the ECO's result is proved against the patched RTL by the equivalence checks.
"""

import argparse
import random
import re
import sys

from eco1_netlist import FLOP, GATE, Netlist, write_netlist

HELD_LOW = ("scan_en", "test_mode")


def read_functions(libraries):
    """Output functions of every cell, as Python expressions over its input pins."""
    functions = {}
    for path in libraries:
        text = open(path).read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            start = cell.end()
            depth = 1
            position = start
            while depth and position < len(text):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                tail = body[pin.end():pin.end() + 4000]
                function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]+)\"", tail, re.S)
                direction = re.match(r"[^{}]*?direction\s*:\s*(\w+)", tail, re.S)
                if function and direction and direction.group(1) == "output":
                    expression = function.group(1)
                    expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                    expression = re.sub(r"\b0\b", "0", expression)
                    outputs[pin.group(1)] = compile(expression.strip(), name, "eval")
            functions[name] = outputs
    return functions


class Simulation:
    def __init__(self, netlist, functions, width, values):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << width) - 1
        self.values = dict(values)
        self.producer = {}
        for name, (master, connections) in netlist.instances.items():
            if FLOP.match(master) or GATE.match(master) or master.startswith("fakeram"):
                continue
            for pin, net in connections.items():
                if pin in functions.get(master, {}):
                    self.producer[net] = (name, pin)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if re.match(r"\d+'b", current):
                self.values[current] = self.mask if current.endswith("1") else 0
                stack.pop()
                continue
            if current not in self.producer:
                sys.exit(f"net {current} has no value and no driver")
            name, pin = self.producer[current]
            master, connections = self.netlist.instances[name]
            missing = [other for other_pin, other in connections.items()
                       if other_pin not in self.functions[master] and other not in self.values]
            if missing:
                stack.extend(missing)
                continue
            pins = {other_pin: self.values[other] for other_pin, other in connections.items()
                    if other_pin not in self.functions[master]}
            for output, code in self.functions[master].items():
                if output in connections:
                    self.values[connections[output]] = eval(code, {}, {"v": pins}) & self.mask
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="netlist of the routed layout")
    parser.add_argument("new", help="resynthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--low", nargs="*", default=[], help="registers held low in every other vector (patterns)")
    parser.add_argument("--high", nargs="*", default=[], help="registers held high in every other vector (patterns)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    generator = random.Random(arguments.seed)
    width = arguments.vectors
    mask = (1 << width) - 1

    # Shared random values: register contents, ports and macro outputs by name
    contents = {}
    flops = sorted(name for name, (master, _) in old.instances.items() if FLOP.match(master))
    # Random contents, with some registers held in every other vector, so that states in which the
    # patched logic acts (an idle engine, say) come up often enough.
    alternate = int("01" * (width // 2), 2)
    for flop in flops:
        contents[flop] = generator.getrandbits(width)
        plain = flop.lstrip("\\")
        if any(re.fullmatch(pattern, plain) for pattern in arguments.low):
            contents[flop] &= ~alternate & mask
        if any(re.fullmatch(pattern, plain) for pattern in arguments.high):
            contents[flop] |= alternate
    ports = {}
    for declaration in new.declarations:
        if not declaration.startswith("input"):
            continue
        width_match = re.search(r"\[(\d+):(\d+)\]", declaration)
        for port in re.sub(r"^input\s*(\[\d+:\d+\])?", "", declaration).replace(" ", "").split(","):
            bits = [port] if not width_match else [f"{port}[{bit}]" for bit in range(int(width_match.group(2)), int(width_match.group(1)) + 1)]
            for bit in bits:
                ports[bit] = 0 if port in HELD_LOW else generator.getrandbits(width)
    macro_outputs = {}

    def start_values(netlist):
        values = dict(ports)
        for name, (master, connections) in netlist.instances.items():
            if FLOP.match(master):
                values[connections["QN"]] = ~contents[name] & mask
            elif master.startswith("fakeram"):
                for pin, net in connections.items():
                    if pin.startswith("rd_out["):
                        key = (name, pin)
                        if key not in macro_outputs:
                            macro_outputs[key] = generator.getrandbits(width)
                        values[net] = macro_outputs[key]
        return values

    simulations = {label: Simulation(netlist, functions, width, start_values(netlist))
                   for label, netlist in (("old", old), ("new", new))}

    def enable(label, net):
        """Product of the enables of the clock gates in front of a clock pin."""
        netlist = netlist_of[label]
        result = mask
        for _ in range(1000):
            source, inverted = netlist.trace(net)
            if source not in netlist.driver:
                return result
            name, pin = netlist.driver[source]
            master, connections = netlist.instances[name]
            if not GATE.match(master):
                sys.exit(f"clock of {net} comes from {name}")
            gate = simulations[label].value(connections["ENA"])
            if "SE" in connections:
                gate |= simulations[label].value(connections["SE"])
            result &= gate
            net = connections["CLK"]
        return result

    netlist_of = {"old": old, "new": new}
    changed = []
    needs_enable = []
    for flop in flops:
        if flop not in new.instances:
            sys.exit(f"register {flop} is missing from the new netlist")
        next_states = []
        for label in ("old", "new"):
            connections = netlist_of[label].instances[flop][1]
            data = simulations[label].value(connections["D"])
            gate = enable(label, connections["CLK"])
            next_states.append((data & gate) | (contents[flop] & ~gate & mask))
        difference = next_states[0] ^ next_states[1]
        if difference:
            changed.append((flop, bin(difference).count("1")))
            # A change that the layout's clock gates would not let through
            held = (next_states[1] ^ contents[flop]) & ~enable("old", old.instances[flop][1]["CLK"]) & mask
            if held:
                needs_enable.append(flop)

    lines = [f"# registers whose next state differs, with the vectors of {width} that show it"]
    lines += [f"{flop.lstrip(chr(92))}" for flop, count in changed]
    lines += [f"enable {flop.lstrip(chr(92))}" for flop in needs_enable]
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    for flop, count in changed:
        print(f"{flop.lstrip(chr(92))}  {count}")
    print(f"{len(changed)} of {len(flops)} registers differ, {len(needs_enable)} of them where the layout's gate is shut")
    return 0


if __name__ == "__main__":
    sys.exit(main())
