#!/usr/bin/env python3
"""Compare the port slacks of the slice's views in a parent with flat timing of the routed block."""

import argparse
import fnmatch
import sys
from pathlib import Path

INTERFACES = [
    ("issue", "issue_*", "input", "core_clk"),
    ("load events", "ld_*", "input", "core_clk"),
    ("writeback", "wb_*", "input", "core_clk"),
    ("register port in", "csr_*", "input", "cfg_clk"),
    ("issue_ready", "issue_ready*", "output", "core_clk"),
    ("operands", "opnd_*", "output", "core_clk"),
    ("register port out", "csr_*", "output", "cfg_clk"),
]
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
CHECKS = ("setup", "hold")


def read_session(path):
    if not path.exists():
        sys.exit(f"view read-back: FAIL, no session results {path}")
    session = {"ports": {}, "reference": {}, "session_reference": {}}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "port":
            name, direction, setup, hold = fields[1:5]
            session["ports"][name] = (direction, None if setup == "none" else float(setup),
                                      None if hold == "none" else float(hold))
        elif kind in ("reference", "session_reference"):
            clock, early, late = fields[1:4]
            if clock in session[kind]:
                sys.exit(f"view read-back: FAIL, {path} gives {clock} more than one reference register")
            session[kind][clock] = (float(early), float(late), " ".join(fields[4:]).strip("{}"))
        else:
            session[kind] = " ".join(fields[1:])
    if not session["ports"]:
        sys.exit(f"view read-back: FAIL, {path} lists no port")
    return session


def shift(flat, direction, check, clock):
    """Parent slack less flat slack that the two reference registers and the virtual clock's sides give.

    The flat run takes its own reference register's arrival on the path's own side. The parent launches
    an input from the virtual clock on the same side, but captures an output early for setup and late
    for hold.
    """
    written_early, written_late, _ = flat["reference"][clock]
    own_early, own_late, _ = flat["session_reference"][clock]
    if direction == "input":
        return own_late - written_late if check == "setup" else written_early - own_early
    return written_early - own_late if check == "setup" else own_early - written_late


def compare(flat, parent, worst_tolerance, port_tolerance):
    rows = {}
    misses = []
    for name, pattern, direction, clock in INTERFACES:
        ports = sorted(port for port, values in flat["ports"].items()
                       if values[0] == direction and fnmatch.fnmatchcase(port, pattern))
        if not ports:
            misses.append(f"{name}: no port in the flat run")
            continue
        for index, check in enumerate(CHECKS, start=1):
            offset = shift(flat, direction, check, clock)
            flat_worst = parent_worst = None
            largest = (0.0, "-")
            timed = 0
            for port in ports:
                flat_slack = flat["ports"][port][index]
                if port not in parent["ports"]:
                    misses.append(f"{name}, {check}: {port} is not a port of the parent")
                    continue
                parent_slack = parent["ports"][port][index]
                if flat_slack is None and parent_slack is None:
                    continue
                if flat_slack is None or parent_slack is None:
                    side = "parent" if parent_slack is None else "flat run"
                    misses.append(f"{name}, {check}: {port} has no path in the {side}")
                    continue
                timed += 1
                flat_worst = flat_slack if flat_worst is None else min(flat_worst, flat_slack)
                parent_worst = parent_slack if parent_worst is None else min(parent_worst, parent_slack)
                deviation = parent_slack - (flat_slack + offset)
                if abs(deviation) > abs(largest[0]):
                    largest = (deviation, port)
                if abs(deviation) > port_tolerance:
                    misses.append(f"{name}, {check}: {port} {parent_slack:.1f} ps in the parent, "
                                  f"{flat_slack + offset:.1f} expected from {flat_slack:.1f} flat")
            if timed == 0:
                misses.append(f"{name}, {check}: no port is timed")
                continue
            difference = parent_worst - (flat_worst + offset)
            if abs(difference) > worst_tolerance:
                misses.append(f"{name}, {check}: worst slack {parent_worst:.1f} ps in the parent, "
                              f"{flat_worst + offset:.1f} expected from {flat_worst:.1f} flat")
            rows[(name, check)] = (flat_worst, parent_worst, offset, difference, largest, timed)
    return rows, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path, help="folder with flat_CORNER.txt and parent_CORNER.txt")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--worst-tolerance", type=float, default=1.0, help="ps, on the worst slack of an interface")
    # Release 2.1's views read hold on a few issue inputs up to 5.4 ps lower than flat, because the timer
    # that wrote them took one cell arc faster than the sign-off's timer does. Release 3.0's agree within
    # 0.6 ps, so a port is now held as tightly as an interface.
    parser.add_argument("--port-tolerance", type=float, default=1.0, help="ps, on the slack of one port")
    parser.add_argument("--title", default="View read-back")
    args = parser.parse_args()

    print(args.title)
    all_misses = []
    for corner in args.corners:
        flat = read_session(args.dir / f"flat_{corner}.txt")
        parent = read_session(args.dir / f"parent_{corner}.txt")
        label = CORNER_NAMES[corner]
        if flat.get("corner") != corner or parent.get("corner") != corner:
            sys.exit(f"view read-back: FAIL, the results in {args.dir} are not all of the {corner} corner")
        for clock in ("core_clk", "cfg_clk"):
            if clock not in flat["reference"] or clock not in flat["session_reference"]:
                sys.exit(f"view read-back: FAIL, the flat run at {label} gives no reference arrival on {clock}")
        rows, misses = compare(flat, parent, args.worst_tolerance, args.port_tolerance)
        all_misses += [f"{label} {miss}" for miss in misses]

        print()
        print(f"{label}: flat {flat.get('def')}, {flat.get('spef')} and {flat.get('constraints')}")
        print(f"{label}: parent with {parent.get('lef')} and {parent.get('view')}")
        for clock in ("core_clk", "cfg_clk"):
            for kind, title in (("reference", "written"), ("session_reference", "session")):
                early, late, pin = flat[kind][clock]
                print(f"  {clock:8s} {title:7s} reference {pin}: {early:.1f} early, {late:.1f} late")
        print(f"  {'ports, check':26s} {'flat':>8s} {'parent':>8s} {'shift':>7s} {'difference':>10s}  "
              f"{'ports':>5s}  largest port deviation")
        for name, _, _, _ in INTERFACES:
            for check in CHECKS:
                row = rows.get((name, check))
                if row is None:
                    print(f"  {name + ', ' + check:26s} {'-':>8s}")
                    continue
                flat_worst, parent_worst, offset, difference, (deviation, port), timed = row
                print(f"  {name + ', ' + check:26s} {flat_worst:8.1f} {parent_worst:8.1f} {offset:7.1f} "
                      f"{difference:10.1f}  {timed:5d}  {deviation:.1f} ({port})")

    print()
    print("The parent clocks each port budget from a virtual clock at the written reference register's flat")
    print("arrival, so it moves every port of an interface by the shift: the change of reference register on")
    print("the path's side, and for outputs the spread between that register's early and late arrival.")
    print()
    if all_misses:
        for miss in all_misses[:20]:
            print(f"  {miss}")
        if len(all_misses) > 20:
            print(f"  and {len(all_misses) - 20} more")
        print(f"view read-back: FAIL, {len(all_misses)} misses: a worst slack beyond {args.worst_tolerance} ps "
              f"of flat plus shift, a port beyond {args.port_tolerance} ps, or a port with a path on one side only")
        sys.exit(1)
    print(f"view read-back: PASS at {', '.join(CORNER_NAMES[corner] for corner in args.corners)}, every worst slack "
          f"within {args.worst_tolerance} ps of flat plus shift, every port within {args.port_tolerance} ps")


if __name__ == "__main__":
    main()
