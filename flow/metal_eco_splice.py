#!/usr/bin/env python3
"""Splice the wiring of a metal-only ECO's routed nets from the scratch DEF into the edited DEF."""

import argparse
import re
import sys


def net_entries(lines):
    """Start and end line of every entry in the NETS section, by net name."""
    entries = {}
    inside = False
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            start = number
        if name is not None and stripped.endswith(";"):
            entries[name] = (start, number)
            name = None
    return entries


def routing_of(text):
    """The regular wiring of one net entry, from its first ROUTED to the end of the entry."""
    match = re.search(r"\+ ROUTED (.*?)\s*;\s*$", text, re.S)
    if not match:
        return None
    wiring = match.group(1)
    if re.search(r"(^|\s)\+ ", wiring):
        raise ValueError("attributes follow the wiring")
    return wiring


SEGMENT = re.compile(r"^(M\d+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)$")
VIA = re.compile(r"^(M\d+) \( (-?\d+) (-?\d+) \) (VIA(\d)(\d)\w*)$")


def statements_of(wiring):
    return [" ".join(part.split()) for part in re.split(r"\bNEW\b", wiring) if part.strip()]


def touch_points(statements):
    """Points on each layer where the branch's wires end or its vias land."""
    points = set()
    for statement in statements:
        segment = SEGMENT.match(statement)
        via = VIA.match(statement)
        if segment:
            layer, x1, y1, x2, y2 = segment.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            points.update({(layer, int(x1), int(y1)), (layer, int(x2), int(y2))})
        elif via:
            layer, x, y, name, bottom, top = via.groups()
            points.update({(f"M{bottom}", int(x), int(y)), (f"M{top}", int(x), int(y))})
    return points


def split_at(statements, points):
    """The release's straight wires, cut at every point of the branch that lies inside one."""
    result = []
    for statement in statements:
        segment = SEGMENT.match(statement)
        if not segment:
            result.append(statement)
            continue
        layer, x1, y1, x2, y2 = segment.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        if y1 == y2:
            cuts = sorted({x for (point_layer, x, y) in points
                           if point_layer == layer and y == y1 and min(x1, x2) < x < max(x1, x2)})
            stops = [min(x1, x2), *cuts, max(x1, x2)]
            pieces = [f"{layer} ( {a} {y1} ) ( {b} * )" for a, b in zip(stops, stops[1:])]
        else:
            cuts = sorted({y for (point_layer, x, y) in points
                           if point_layer == layer and x == x1 and min(y1, y2) < y < max(y1, y2)})
            stops = [min(y1, y2), *cuts, max(y1, y2)]
            pieces = [f"{layer} ( {x1} {a} ) ( * {b} )" for a, b in zip(stops, stops[1:])]
        result.extend(pieces if cuts else [statement])
    return result


def section(lines, name):
    """Lines of one DEF section, from its header to its END line."""
    for begin, line in enumerate(lines):
        if line.startswith(name + " "):
            for end in range(begin, len(lines)):
                if lines[end].startswith("END " + name):
                    return lines[begin:end + 1]
    return None


def changes_outside(start, edited, plan):
    """Cells, pins, supplies and nets of the edited DEF that differ from the start outside the plan."""
    changes = [name for name in ("COMPONENTS", "PINS", "SPECIALNETS")
               if section(start, name) != section(edited, name)]
    start_entries = net_entries(start)
    edited_entries = net_entries(edited)
    for name in sorted(set(start_entries) | set(edited_entries)):
        if name in plan:
            continue
        if name not in start_entries or name not in edited_entries:
            changes.append(f"net {name}")
            continue
        (a, b), (c, d) = start_entries[name], edited_entries[name]
        if start[a:b + 1] != edited[c:d + 1]:
            changes.append(f"net {name}")
    return changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("connected", help="DEF of the edited database, routed nets without wires")
    parser.add_argument("scratch", help="DEF of the scratch copy with the routed nets' wiring")
    parser.add_argument("nets", help="list of nets and how the ECO routes them")
    parser.add_argument("--out", required=True)
    parser.add_argument("--start", help="DEF of the database that the ECO started from, which the edited DEF "
                        "must match outside the listed nets")
    args = parser.parse_args()

    plan = {}
    with open(args.nets) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                name, how = line.split()
                plan[name] = how

    with open(args.connected) as handle:
        connected = handle.readlines()
    with open(args.scratch) as handle:
        scratch = handle.readlines()
    connected_entries = net_entries(connected)

    # The edit may change the listed nets alone
    if args.start:
        with open(args.start) as handle:
            start = handle.readlines()
        changes = changes_outside(start, connected, plan)
        if changes:
            sys.exit(f"metal eco splice: {len(changes)} changes outside the listed nets, first: {changes[:5]}")
    scratch_entries = net_entries(scratch)

    # Vias that the router made in the scratch copy must already be in the edited DEF
    def vias(lines):
        names = set()
        inside = False
        for line in lines:
            if line.startswith("VIAS "):
                inside = True
            elif line.startswith("END VIAS"):
                break
            elif inside and line.strip().startswith("- "):
                names.add(line.split()[1])
        return names
    missing = vias(scratch) - vias(connected)
    if missing:
        sys.exit(f"metal eco splice: vias of the scratch copy not in the edited DEF: {sorted(missing)}")

    replacements = {}
    for name, how in plan.items():
        if name not in connected_entries or name not in scratch_entries:
            sys.exit(f"metal eco splice: net {name} missing from a DEF")
        start, end = scratch_entries[name]
        new_wiring = routing_of("".join(scratch[start:end + 1]))
        if new_wiring is None:
            sys.exit(f"metal eco splice: the router left {name} without wiring")
        start, end = connected_entries[name]
        entry = "".join(connected[start:end + 1])
        old_wiring = routing_of(entry)
        if how == "routed":
            if old_wiring is not None:
                sys.exit(f"metal eco splice: {name} still has wiring in the edited DEF")
            entry = re.sub(r"\s*;\s*$", f"\n      + ROUTED {new_wiring} ;\n", entry)
        elif how == "branch":
            if old_wiring is None:
                sys.exit(f"metal eco splice: {name} lost its wiring in the edited DEF")
            # The extraction joins wires only where their ends or vias meet, so a release wire that a
            # branch meets part way along is split there. A via or wire that the branch draws where
            # the release's wiring already has it would be a second cut or a parallel wire on the
            # same spot, so it is left out.
            old_statements = statements_of(old_wiring)
            statements = statements_of(new_wiring)
            split = split_at(old_statements, touch_points(statements))
            kept = set(split)
            added = [part for part in statements if part not in kept]
            if not added:
                sys.exit(f"metal eco splice: the branch of {name} adds no wiring")
            wiring = " ".join(split[:1]) + "".join(f"\n      NEW {part}" for part in split[1:] + added)
            entry = entry[:entry.index("+ ROUTED ")] + "+ ROUTED " + wiring + " ;\n"
        else:
            sys.exit(f"metal eco splice: unknown plan {how} for {name}")
        replacements[start] = (end, entry)

    with open(args.out, "w") as handle:
        number = 0
        while number < len(connected):
            if number in replacements:
                end, entry = replacements[number]
                handle.write(entry)
                number = end + 1
            else:
                handle.write(connected[number])
                number += 1
    print(f"metal eco splice: {sum(how == 'routed' for how in plan.values())} nets routed, "
          f"{sum(how == 'branch' for how in plan.values())} branches added, {args.out}")


if __name__ == "__main__":
    main()
