#!/usr/bin/env python3
"""Pins and outline of a layout (LEF abstract or DEF) against a committed pin table."""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from pin_table import COLUMNS, TOLERANCE, number, read_lef, table

CORNERS = ["x_lo", "y_lo", "x_hi", "y_hi"]

# DEF pin orientations as maps of a point about the placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x), "FW": lambda x, y: (y, x),
}

SUMMARY = {"outline": ("outline change", "outline changes"), "missing": ("missing pin", "missing pins"),
           "added": ("added pin", "added pins"), "port": ("port change", "port changes"),
           "layer": ("layer change", "layer changes"), "moved": ("moved pin", "moved pins"),
           "order": ("side out of order", "sides out of order")}


def read_def(path):
    """Outline (width, height), a note of the die area and the pin shapes of a DEF."""
    design = units = die = None
    lines = []
    in_pins = False
    with open(path) as stream:
        for line in stream:
            words = line.split() or [""]
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(word) for word in line.replace("(", " ").replace(")", " ").split()[1:-1]]
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                lines.append(line)
    if design is None or units is None or die is None:
        raise ValueError("no DESIGN, UNITS or DIEAREA")

    # A rectilinear die area is accepted only as a rectangle
    x_lo, y_lo, x_hi, y_hi = min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2])
    if len(die) not in (4, 8) or set(die[0::2]) != {x_lo, x_hi} or set(die[1::2]) != {y_lo, y_hi}:
        raise ValueError(f"die area {die} is not a rectangle")
    outline = ((x_hi - x_lo) / units, (y_hi - y_lo) / units)

    shapes = []
    for statement in " ".join(lines).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        pin, direction, use = words[1], "", "SIGNAL"
        ports = [[[], None]]
        for option in " ".join(words[2:]).split(" + "):
            values = option.lstrip("+ ").split()
            keyword = values[0] if values else ""
            if keyword == "DIRECTION":
                direction = values[1]
            elif keyword == "USE":
                use = values[1]
            elif keyword == "PORT" and (ports[-1][0] or ports[-1][1]):
                ports.append([[], None])
            elif keyword == "LAYER":
                ports[-1][0].append((values[1], *map(float, values[-4:])))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                ports[-1][1] = (float(values[1]), float(values[2]), values[3])
            elif keyword in ("POLYGON", "VIA"):
                raise ValueError(f"pin {pin} has a {keyword} shape, which the table does not hold")
        for rectangles, place in ports:
            if rectangles and place is None:
                raise ValueError(f"pin {pin} is not placed")
            for layer, *corners in rectangles:
                turn = ORIENTATIONS[place[2]]
                points = [turn(corners[0], corners[1]), turn(corners[2], corners[3])]
                xs = [(place[0] + x - x_lo) / units for x, _ in points]
                ys = [(place[1] + y - y_lo) / units for _, y in points]
                shapes.append({"pin": pin, "direction": direction, "use": use, "layer": layer,
                               "x_lo": min(xs), "y_lo": min(ys), "x_hi": max(xs), "y_hi": max(ys)})
    note = f"DIEAREA {number(x_lo / units)} {number(y_lo / units)} {number(x_hi / units)} {number(y_hi / units)}"
    return design, outline, note, shapes


def read_table(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    if not rows or list(rows[0]) != COLUMNS or rows[0]["side"] != "outline":
        raise ValueError("no header row and outline row")
    for row in rows:
        for column in CORNERS:
            row[column] = float(row[column])
    return (rows[0]["x_hi"], rows[0]["y_hi"]), rows[1:]


def corners(shape):
    return tuple(shape[column] for column in CORNERS)


def shape_text(shape):
    return f"{shape['layer']} ({number(shape['x_lo'])}, {number(shape['y_lo'])}) ({number(shape['x_hi'])}, {number(shape['y_hi'])})"


def differs(first, second):
    return any(abs(a - b) > TOLERANCE for a, b in zip(corners(first), corners(second)))


def compare(expected_outline, expected, found_outline, found):
    findings = []
    if any(abs(a - b) > TOLERANCE for a, b in zip(expected_outline, found_outline)):
        findings.append(("outline", f"{number(expected_outline[0])} x {number(expected_outline[1])} um -> "
                                    f"{number(found_outline[0])} x {number(found_outline[1])} um"))

    by_pin = {}
    for name, rows in (("expected", expected), ("found", found)):
        for row in rows:
            by_pin.setdefault(row["pin"], {"expected": [], "found": []})[name].append(row)
    for pin, shapes in by_pin.items():
        old, new = shapes["expected"], shapes["found"]
        if not new:
            findings.append(("missing", f"{pin} {old[0]['side']} {shape_text(old[0])}"))
            continue
        if not old:
            findings.append(("added", f"{pin} {new[0]['side']} {shape_text(new[0])}"))
            continue
        if (old[0]["direction"], old[0]["use"]) != (new[0]["direction"], new[0]["use"]):
            findings.append(("port", f"{pin} {old[0]['direction']} {old[0]['use']} -> {new[0]['direction']} {new[0]['use']}"))
        old_layers = sorted(row["layer"] for row in old)
        new_layers = sorted(row["layer"] for row in new)
        if old_layers != new_layers:
            findings.append(("layer", f"{pin} {' '.join(sorted(set(old_layers)))} -> {' '.join(sorted(set(new_layers)))}"))
        if len(old) != len(new):
            findings.append(("moved", f"{pin} {len(old)} shapes -> {len(new)} shapes"))
            continue
        pairs = [(a, b) for a, b in zip(sorted(old, key=corners), sorted(new, key=corners)) if differs(a, b)]
        if pairs:
            more = f", and {len(pairs) - 1} more shapes" if len(pairs) > 1 else ""
            findings.append(("moved", f"{pin} {pairs[0][0]['side']} {shape_text(pairs[0][0])} -> "
                                      f"{pairs[0][1]['side']} {shape_text(pairs[0][1])}{more}"))

    # Order along each side, over the pins that the table and the layout both have there
    for side in ("west", "south", "east", "north"):
        old, new = (list(dict.fromkeys(row["pin"] for row in rows if row["side"] == side)) for rows in (expected, found))
        common = set(old) & set(new)
        old, new = [name for name in old if name in common], [name for name in new if name in common]
        changed = [f"{name} {place + 1} -> {new.index(name) + 1}" for place, name in enumerate(old) if new[place] != name]
        if changed:
            findings.append(("order", f"{side} side, {len(changed)} pins change place: {', '.join(changed)}"))
    return findings


def fail(reason):
    print(f"pin table: FAIL, {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="LEF abstract or DEF of the layout")
    parser.add_argument("--table", default="doc/pins_release_1_0.csv")
    arguments = parser.parse_args()

    try:
        expected_outline, expected = read_table(arguments.table)
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read {arguments.table}: {error}")
    try:
        if arguments.layout.endswith(".lef"):
            design, found_outline, note, shapes = read_lef(arguments.layout)
        elif arguments.layout.endswith(".def"):
            design, found_outline, note, shapes = read_def(arguments.layout)
        else:
            raise ValueError("neither a .lef nor a .def file")
    except (OSError, ValueError, IndexError, KeyError, TypeError) as error:
        fail(f"cannot read {arguments.layout}: {error}")
    found = table(found_outline, shapes)
    if not expected or not found:
        fail(f"no pin in {arguments.table if not expected else arguments.layout}")

    findings = compare(expected_outline, expected, found_outline, found)
    for kind, detail in findings:
        print(f"{kind:8} {detail}")
    pins = len({row["pin"] for row in found})
    if findings:
        counts = {}
        for kind, _ in findings:
            counts[kind] = counts.get(kind, 0) + 1
        summary = ", ".join(f"{counts[kind]} {labels[counts[kind] > 1]}" for kind, labels in SUMMARY.items() if kind in counts)
        fail(f"{summary} in {design} ({arguments.layout}, {note}) against {arguments.table}")
    print(f"pin table: PASS, {pins} pins, {len(found)} shapes and the outline {number(found_outline[0])} x "
          f"{number(found_outline[1])} um of {design} ({arguments.layout}, {note}) match {arguments.table}")


if __name__ == "__main__":
    main()
