#!/usr/bin/env python3
"""Share of flops whose clock passes at least one clock gate, traced in a flat gate netlist."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from netlist_cells import PHYSICAL, tcl_setting

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]")
GATE_NAME = re.compile(r"^(u_gate_\w+)[./]u_icg$")


class NetlistError(Exception):
    pass


class TiedClock(Exception):
    pass


# Liberty: the kind of each used cell and the role of its pins

def liberty_pins(paths, wanted):
    """{cell: {"kind": ..., "pins": {pin: (direction, is_clock, function)}}} for the wanted cells."""
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, flags=re.M))
        for index, match in enumerate(starts):
            name = match[1]
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            groups = list(re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, flags=re.M))
            pins = {}
            for number, group in enumerate(groups):
                stop = groups[number + 1].start() if number + 1 < len(groups) else len(body)
                pin_body = body[group.end():stop]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                clock = re.search(r"\b(clock|clock_gate_clock_pin)\s*:\s*true\b", pin_body)
                pins.setdefault(group[2], (direction[1] if direction else "", bool(clock),
                                           function[1].replace(" ", "") if function else ""))
            inputs = [pin for pin, role in pins.items() if role[0] == "input"]
            outputs = [pin for pin, role in pins.items() if role[0] == "output"]
            if "clock_gating_integrated_cell" in body:
                kind = "clock_gate"
            elif re.search(r"^\s*ff\s*\(", body, flags=re.M):
                kind = "flop"
            elif re.search(r"^\s*latch\s*\(", body, flags=re.M):
                kind = "latch"
            elif re.search(r"^\s*memory\s*\(", body, flags=re.M) or re.search(r"\bis_macro_cell\s*:\s*true", body):
                kind = "macro"
            elif len(inputs) == 1 and len(outputs) == 1 and pins[outputs[0]][2] in (inputs[0], f"({inputs[0]})"):
                kind = "buffer"
            elif len(inputs) == 1 and len(outputs) == 1 and pins[outputs[0]][2] in (f"!{inputs[0]}", f"(!{inputs[0]})"):
                kind = "inverter"
            elif any(role[1] for role in pins.values()):
                kind = "macro"
            else:
                kind = "logic"
            cells[name] = {"kind": kind, "pins": pins}
    return cells


# Netlist: one flat module, its ports, assigns and cell instances

class Netlist:
    def __init__(self, path, top=None):
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        leftover = TOKEN.sub(" ", text).split()
        if leftover:
            raise NetlistError(f"unexpected text {leftover[0]!r}")
        self.position = 0
        self.widths = {}
        self.inputs = set()
        self.aliases = {}
        self.instances = {}
        modules = []
        while self.position < len(self.tokens):
            modules.append(self.module())
        if not modules:
            raise NetlistError("no module")
        names = [name for name, _ in modules]
        if top is None and len(modules) != 1:
            raise NetlistError(f"{len(modules)} modules, the check needs one flat module: name it with --top")
        chosen = [entry for entry in modules if top is None or entry[0] == top]
        if not chosen:
            raise NetlistError(f"no module {top} among {', '.join(names)}")
        self.top, (self.widths, self.inputs, self.aliases, self.instances) = chosen[0]

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r} but found {token!r} (token {self.position})")
        self.position += 1
        return token

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        self.take("module")
        name = self.name(self.take())
        widths, inputs, aliases, instances = {}, set(), {}, {}
        if self.peek() == "(":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.take()
                bounds = self.range() if self.peek() == "[" else None
                while True:
                    net = self.name(self.take())
                    if bounds is not None:
                        widths[net] = bounds
                    if keyword == "input":
                        inputs.add(net)
                    if self.peek() == ",":
                        self.take()
                        continue
                    break
                self.take(";")
            elif keyword == "assign":
                self.take()
                left = self.expression(widths)
                self.take("=")
                right = self.expression(widths)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    aliases[target] = source
            elif keyword == "":
                raise NetlistError("module without endmodule")
            else:
                cell = self.name(self.take())
                if self.peek() == "#":
                    raise NetlistError(f"parameters on instance of {cell}")
                instance = self.name(self.take())
                connections = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.name(self.take())
                    self.take("(")
                    connections[pin] = self.expression(widths) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                if instance in instances:
                    raise NetlistError(f"instance {instance} appears twice")
                instances[instance] = (cell, connections)
        self.take("endmodule")
        return name, (widths, inputs, aliases, instances)

    def expression(self, widths):
        """Bits of a connection, most significant first: net names, or constants as '0', '1', 'x'."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(widths)
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if "'" in token:
            size, value = token.split("'")
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            width = int(size) if size else 32
            if base == "b":
                bits = list(digits)
            elif base == "h":
                bits = list("".join(format(int(digit, 16), "04b") if digit not in "xXzZ?" else "xxxx"
                                    for digit in digits))
            else:
                bits = list(format(int(digits), "b")) if digits.isdigit() else ["x"]
            bits = (["0"] * width + [bit.lower() if bit.lower() in "01" else "x" for bit in bits])[-width:]
            return bits
        if token[0].isdigit():
            return list(format(int(token), "032b"))
        net = self.name(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{net}[{high}]"]
        if net in widths:
            high, low = widths[net]
            step = -1 if high >= low else 1
            return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
        return [net]


# Clock tracing

def trace_clock(net, drivers, aliases, ports, cells, instances, cache):
    """(gates from the sink up, root port) of a clock net, through buffers, inverters and gates."""
    path = []
    seen = set()
    gates = []
    current = net
    while True:
        if current in cache:
            upper_gates, port = cache[current]
            gates += upper_gates
            break
        if current in seen:
            raise NetlistError(f"clock path loops at net {current}")
        seen.add(current)
        path.append((current, len(gates)))
        if current in aliases:
            current = aliases[current]
            continue
        if current in ports:
            port = current
            break
        if current in ("0", "1", "x"):
            raise TiedClock(f"clock path ends at a constant {current}")
        if current not in drivers:
            raise NetlistError(f"clock net {current} has no driver")
        instance, pin = drivers[current]
        cell, connections = instances[instance]
        kind = cells[cell]["kind"]
        pins = cells[cell]["pins"]
        if kind == "logic" and pins[pin][2] in ("0", "1"):
            raise TiedClock(f"clock net {current} is tied off by {instance} ({cell})")
        if kind == "clock_gate":
            gates.append(instance)
            clock_pins = [name for name, role in pins.items() if role[0] == "input" and role[1]]
        elif kind in ("buffer", "inverter"):
            clock_pins = [name for name, role in pins.items() if role[0] == "input"]
        else:
            raise NetlistError(f"clock net {current} is driven by {instance} ({cell}, {kind}), which is no "
                               "buffer, inverter or clock gate")
        if len(clock_pins) != 1 or not connections.get(clock_pins[0]):
            raise NetlistError(f"{instance} ({cell}) on a clock path has no single connected clock input")
        current = connections[clock_pins[0]][0]
    for step_net, gate_count in path:
        cache[step_net] = (gates[gate_count:], port)
    return gates, port


def unit_of(instance):
    return re.split(r"[./]", instance, maxsplit=1)[0] if re.search(r"[./]", instance) else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate netlist (.v)")
    parser.add_argument("--top")
    parser.add_argument("--settings", default="build/tech/settings.tcl")
    parser.add_argument("--design", default="design.json", help="names the clock ports")
    parser.add_argument("--corner", default="TYPICAL", help="the settings' LIBS_ list that gives cell pins")
    parser.add_argument("--min-pct", type=float, default=90.0)
    arguments = parser.parse_args()

    def fail(message):
        print(f"gated flops: FAIL, {message} in {arguments.netlist}")
        sys.exit(1)

    if not Path(arguments.netlist).is_file():
        fail("no netlist")
    try:
        netlist = Netlist(arguments.netlist, arguments.top)
    except (NetlistError, ValueError, IndexError) as error:
        fail(f"netlist not read: {error}")
    used = {cell for cell, _ in netlist.instances.values()}
    cells = liberty_pins(tcl_setting(arguments.settings, f"LIBS_{arguments.corner.upper()}"), used)
    unknown = sorted(cell for cell in used if cell not in cells and not PHYSICAL.match(cell))
    if unknown:
        fail(f"{len(unknown)} cells without Liberty, such as {', '.join(unknown[:5])}")

    # Drivers of every net bit
    drivers = {}
    for instance, (cell, connections) in netlist.instances.items():
        if cell not in cells:
            continue
        for pin, bits in connections.items():
            role = cells[cell]["pins"].get(pin)
            if role is None:
                fail(f"{instance} ({cell}) has no pin {pin}")
            if role[0] != "output":
                continue
            for bit in bits:
                if bit in drivers:
                    fail(f"net {bit} has two drivers, {drivers[bit][0]} and {instance}")
                drivers[bit] = (instance, pin)
    ports = set()
    for port in netlist.inputs:
        if port in netlist.widths:
            high, low = netlist.widths[port]
            ports.update(f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            ports.add(port)

    clocks = {clock["port"] for clock in json.loads(Path(arguments.design).read_text())["clocks"]}

    # Every flop's clock pin, traced to a gate or a port
    cache = {}
    flops = []
    macros = []
    tied = []
    for instance, (cell, connections) in netlist.instances.items():
        kind = cells.get(cell, {}).get("kind")
        if kind not in ("flop", "latch", "macro"):
            continue
        clock_pins = [pin for pin, role in cells[cell]["pins"].items() if role[0] == "input" and role[1]]
        if len(clock_pins) != 1 or not connections.get(clock_pins[0]):
            fail(f"{instance} ({cell}) has no single connected clock pin")
        try:
            gates, port = trace_clock(connections[clock_pins[0]][0], drivers, netlist.aliases, ports, cells,
                                      netlist.instances, cache)
        except TiedClock as error:
            # Spare flops for metal-only ECOs have their clock tied off and are no register of the design
            if not instance.startswith("spare_"):
                fail(f"clock of {instance} not traced: {error}")
            tied.append(instance)
            continue
        except NetlistError as error:
            fail(f"clock of {instance} not traced: {error}")
        if port not in clocks:
            fail(f"clock of {instance} comes from port {port}, which is no clock of {arguments.design}")
        (macros if kind == "macro" else flops).append((instance, cell, gates, port))
    if not flops:
        fail("no flop found")

    gated = [flop for flop in flops if flop[2]]
    share = 100.0 * len(gated) / len(flops)
    gate_cells = [instance for instance, (cell, _) in netlist.instances.items()
                  if cells.get(cell, {}).get("kind") == "clock_gate"]
    root_gates = sorted(instance for instance in gate_cells if GATE_NAME.match(instance))
    inferred_used = {gate for flop in flops for gate in flop[2] if not GATE_NAME.match(gate)}

    print(f"gated flops: netlist {arguments.netlist}, top {netlist.top}")
    print(f"  {len(netlist.instances)} instances, {len(flops)} flops, {len(macros)} macros, "
          f"{len(gate_cells)} clock gates ({len(root_gates)} root gates, {len(inferred_used)} inferred gates "
          f"with flops behind them)")
    print()

    # Breakdown by root gate
    rows = defaultdict(lambda: [0, 0])
    for instance, cell, gates, port in flops:
        roots = [GATE_NAME.match(gate)[1] for gate in gates if GATE_NAME.match(gate)]
        if roots:
            key = f"{roots[-1]} ({port})"
        elif gates:
            key = f"inferred gates only ({port})"
        else:
            key = f"no gate ({port})"
        rows[key][0] += 1
        rows[key][1] += any(not GATE_NAME.match(gate) for gate in gates)
    print(f"  {'outermost gate (clock)':<34} {'flops':>7} {'also inferred':>14}")
    for key in sorted(rows):
        print(f"  {key:<34} {rows[key][0]:>7} {rows[key][1]:>14}")
    for gate in root_gates:
        name = GATE_NAME.match(gate)[1]
        if not any(key.startswith(name + " ") for key in rows):
            print(f"  {name + ' (nothing behind it)':<34} {0:>7} {0:>14}")
    macro_gated = sum(1 for macro in macros if macro[2])
    if macros:
        print(f"  macros behind a gate: {macro_gated} of {len(macros)}")
    print()

    # Breakdown by unit
    units = defaultdict(lambda: [0, 0])
    for instance, cell, gates, port in flops:
        units[unit_of(instance)][0] += 1
        units[unit_of(instance)][1] += bool(gates)
    print(f"  {'unit':<18} {'flops':>7} {'gated':>7} {'share':>8}")
    for unit in sorted(units):
        total, behind = units[unit]
        print(f"  {unit:<18} {total:>7} {behind:>7} {100.0 * behind / total:>7.2f}%")
    ungated = Counter(unit_of(flop[0]) for flop in flops if not flop[2])
    print()

    # Largest ungated registers, bits gathered under the register's name
    registers = Counter(re.sub(r"\[\d+\]", "", flop[0].split("$")[0]) + f" ({flop[3]})" for flop in flops if not flop[2])
    if registers:
        shown = registers.most_common(15)
        print(f"  {'largest ungated registers (clock)':<52} {'bits':>6}")
        for register, count in shown:
            print(f"  {register:<52} {count:>6}")
        rest = sum(registers.values()) - sum(count for _, count in shown)
        if rest:
            print(f"  {len(registers) - len(shown)} more registers with {rest} bits")
        print()

    verdict = "PASS" if share >= arguments.min_pct else "FAIL"
    print(f"gated flops: {verdict}, {len(gated)} of {len(flops)} flops behind a clock gate ({share:.2f}%) "
          f"against at least {arguments.min_pct:g}%; ungated by unit: "
          + (", ".join(f"{unit} {count}" for unit, count in sorted(ungated.items())) or "none")
          + f"; {len(tied)} spare flops with the clock tied off, not counted")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
