#!/usr/bin/env python3
"""Manifest of the hand-off folder: each view, the step that made it and the commit it was built from."""

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys


def tree_state():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head, "dirty" if changes.strip() else "clean"


def commit_text(origin_dir, step):
    path = os.path.join(origin_dir, step)
    if not os.path.exists(path):
        return "not recorded"
    head, state = open(path).read().split()
    if state == "dirty":
        return f"``{head[:12]}``, with uncommitted changes"
    return f"``{head[:12]}``"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--origins", required=True, help="folder of the commit records of each step")
    parser.add_argument("--final-stamp", required=True, help="input stamp of the final stage")
    parser.add_argument("--signoff", required=True, help="sign-off report.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    design = args.design

    # Database that the final stage loaded, from its input stamp
    source = None
    for line in open(args.final_stamp):
        digest, path = line.split()
        if path.endswith(".odb"):
            source = os.path.basename(path)
    if source is None:
        sys.exit(f"manifest: no database among the inputs in {args.final_stamp}")

    rows = [
        (f"{design}.gds", "layout", f"final DEF with the kit's cell layouts, from ``{source}``", "gds"),
        (f"{design}.lef", "abstract", f"final, from ``{source}``", "final"),
        (f"{design}.v", "netlist, without taps and fillers", f"final, from ``{source}``", "final"),
        (f"{design}.spef", "parasitics", f"final, extracted from ``{source}``", "final"),
    ]
    for corner, name in (("slow", "SS"), ("typical", "TT"), ("fast", "FF")):
        rows.append((f"{design}_{corner}.lib", f"Liberty at {name}, functional mode",
                     f"timing view, from ``{source}`` with the final parasitics", f"view_{corner}"))
    for mode in ("func", "shift"):
        rows.append((f"{design}_{mode}.sdc", f"constraints of the ``{mode}`` mode",
                     f"written from ``constraints/{mode}.sdc`` on ``{source}``", f"sdc_{mode}"))
    for name, what in (("dont_use.txt", "cells the flow never uses"), ("cts_cells.txt", "clock tree cells"),
                       ("hold_cells.txt", "hold buffers"), ("tie_cells.txt", "tie cells"),
                       ("fill_cells.txt", "fill and decap cells"), ("layer_rc.tcl", "per-layer R and C")):
        rows.append((f"tech/{name}", what, "technology set-up from the installed kit", "tech"))
    rows.append(("stage_margins.txt", "stage setup margins", "stage reports against the sign-off report",
                 "stage_margins"))
    rows.append(("spare_cells.txt", "spare cells for metal-only ECOs, master and origin (um)",
                 f"placement, checked unchanged in ``{source}``", "final"))

    missing = [name for name, *_ in rows if not os.path.exists(os.path.join(args.handoff, name))]
    if missing:
        sys.exit(f"manifest: {len(missing)} views missing from {args.handoff}, first {missing[0]}")

    report = json.load(open(args.signoff))
    checks = sorted(report.get("checks") or {})
    verdict = f"SIGNOFF {report.get('verdict', 'without a verdict')}, with {len(checks)} check{'s' if len(checks) != 1 else ''} run"
    if len(checks) < 5:
        verdict += f" ({', '.join(checks)})"
    margins = open(os.path.join(args.handoff, "stage_margins.txt")).read().strip().splitlines()[-1]
    margins = margins.removeprefix("stage margins: ")
    macros = len(re.findall(r"^\s*fakeram7_128x64\s", open(os.path.join(args.handoff, f"{design}.v")).read(), re.M))
    head, state = tree_state()
    built = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")

    lines = [
        f"{design} hand-off views",
        "=" * len(f"{design} hand-off views"),
        "",
        f"Assembled {built} from commit ``{head}``"
        + (" with uncommitted changes in the tree." if state == "dirty" else ", with a clean tree."),
        f"The sign-off report of this layout reads {verdict}. The stage margins read {margins}.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - file",
        "     - view",
        "     - made by",
        "     - commit",
        "     - sha256",
    ]
    for name, what, step, origin in rows:
        lines += [
            f"   * - ``{name}``",
            f"     - {what}",
            f"     - {step}",
            f"     - {commit_text(args.origins, origin)}",
            f"     - ``{sha256(os.path.join(args.handoff, name))[:16]}``",
        ]
    lines += [
        "",
        "SRAMs",
        "-----",
        "",
        f"The GDS holds the {macros} SRAM instances as empty cells named ``fakeram7_128x64``, placed",
        "and wired to their pins but with no layout inside. The chip's GDS merge must put the",
        "layout of ``fakeram7_128x64`` in their place. The ASAP7 platform of OpenROAD-flow-scripts",
        "ships only its abstract (``lef/fakeram7_128x64.lef``) and typical timing view",
        "(``lib/NLDM/fakeram7_128x64.lib``), so that layout must come with the memory and match",
        "the abstract pin for pin.",
        "",
        "Timing and constraints",
        "----------------------",
        "",
        "Each Liberty view was written in a session of its own corner, in the functional mode,",
        "from the constraints without their driving cells, so the parent's own drivers count",
        "once, and with every gate input timed alone, as the sign-off's timer times it. The",
        "block's clock tree is inside every arc. The setup and hold arcs carry the",
        "block's 5% OCV, but the clock-to-output arcs are nominal as OpenSTA reads them, so the",
        "parent applies the derates of the block's constraints (0.95 early, 1.05 late, on cell",
        "and net delays). The SDC files source nothing. Each port budget counts from a named",
        "register clock pin whose arrival lies nearest the mean of the block's registers at all",
        "three corners, taken late for setup and early for hold. The integration notes (section",
        "Hand-off views) give the figures of a parent read back against the flat block.",
        "",
    ]
    with open(args.out, "w") as manifest:
        manifest.write("\n".join(lines))


if __name__ == "__main__":
    main()
