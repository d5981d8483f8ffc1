#!/usr/bin/env python3
"""Check that each named net's parasitics join all of its pins in one resistor network."""

import argparse
import re
import sys


def read_nets(path, wanted):
    """Pins and resistors of each wanted net, with names taken through the SPEF's name map."""
    names = {}
    nets = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                match = re.match(r"^(\*\d+)\s+(\S+)$", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line:
                    section = None
            if line.startswith("*D_NET"):
                key = line.split()[1]
                name = names.get(key, key)
                current = {"pins": [], "resistors": []} if name in wanted else None
                if current is not None:
                    nets[name] = current
                section = None
            elif current is not None and line in ("*CONN", "*CAP", "*RES"):
                section = line
            elif current is not None and line.startswith("*END"):
                current = None
            elif current is not None and line and section == "*CONN":
                current["pins"].append(line.split()[1])
            elif current is not None and line and section == "*RES":
                fields = line.split()
                current["resistors"].append((fields[1], fields[2]))
    return nets, names


def joined(pins, resistors):
    """Pins that the resistors do not reach from the first pin."""
    neighbours = {}
    for a, b in resistors:
        neighbours.setdefault(a, set()).add(b)
        neighbours.setdefault(b, set()).add(a)
    seen = {pins[0]}
    front = [pins[0]]
    while front:
        node = front.pop()
        for other in neighbours.get(node, ()):
            if other not in seen:
                seen.add(other)
                front.append(other)
    return [pin for pin in pins if pin not in seen]


def readable(pin, names):
    """A pin as instance and pin name, through the SPEF's name map."""
    instance, colon, terminal = pin.rpartition(":")
    return f"{names.get(instance, instance)}/{terminal}" if colon else names.get(pin, pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("nets", help="file whose lines start with a net name; # starts a comment")
    args = parser.parse_args()

    wanted = set()
    with open(args.nets) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                wanted.add(line.split()[0])
    nets, names = read_nets(args.spef, wanted)

    problems = []
    for name in sorted(wanted):
        if name not in nets:
            problems.append(f"{name}: not in the SPEF")
            continue
        net = nets[name]
        if len(net["pins"]) < 2:
            problems.append(f"{name}: {len(net['pins'])} pins")
            continue
        loose = [readable(pin, names) for pin in joined(net["pins"], net["resistors"])]
        if loose:
            problems.append(f"{name}: {', '.join(loose)} not joined to {readable(net['pins'][0], names)}")
    for problem in problems:
        print(f"spef nets: {problem}")
    if problems:
        print(f"spef nets: FAIL, {len(problems)} of {len(wanted)} nets")
        sys.exit(1)
    print(f"spef nets: PASS, {len(wanted)} nets each joined in one network")


if __name__ == "__main__":
    main()
