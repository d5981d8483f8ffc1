#!/usr/bin/env python3
"""One release's RTL against an earlier one's in eqcheck, unit by unit and then the top."""

import argparse
import filecmp
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from netlist_cells import tcl_setting  # noqa: E402

TOOLS = Path(__file__).resolve().parent
CHECKS = TOOLS.parent / "checks"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--old", required=True, help="folder of the earlier release's RTL, the golden")
parser.add_argument("--new", required=True, help="folder of the later release's RTL, the candidate")
parser.add_argument("--files", nargs="+", required=True, help="RTL file names in compile order")
parser.add_argument("--top", required=True)
parser.add_argument("--gates", nargs="*", default=[], help="MODULE:CLOCK:GATED_CLOCK:ENABLE of each new branch gate")
parser.add_argument("--inline", nargs="*", default=[], help="modules of unchanged files that the top check keeps")
parser.add_argument("--settings", required=True)
parser.add_argument("--template", default=str(TOOLS / "release_equivalence.yaml"))
parser.add_argument("--budget", type=int, default=900)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

synth = os.environ.get("SYNTH", "gatesyn")
eqcheck = os.environ.get("EQCHECK", "eqcheck")
yosys = os.environ.get("YOSYS", "yosys")
out = Path(arguments.out).resolve()
out.mkdir(parents=True, exist_ok=True)

names = [Path(name).name for name in arguments.files]
old = [Path(arguments.old) / name for name in names]
new = [Path(arguments.new) / name for name in names]
for path in old + new:
    if not path.is_file():
        sys.exit(f"release_equivalence: {path} is missing")

libraries = [str(Path(lib).resolve()) for lib in tcl_setting(arguments.settings, "LIBS_SLOW")]
library_options = [option for lib in libraries for option in ("--lib", lib)]

# Files that are byte-identical are equal by identity
identical = [name for name, before, after in zip(names, old, new) if filecmp.cmp(before, after, shallow=False)]
changed = [name for name in names if name not in identical]
gates = {}
for entry in arguments.gates:
    module, clock, gated_clock, enable = entry.split(":")
    if f"{module}.sv" not in changed:
        sys.exit(f"release_equivalence: {module} has a new branch gate but its file is unchanged")
    gates[module] = (clock, gated_clock, enable)
units = [Path(name).stem for name in changed if Path(name).stem != arguments.top]


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode


def reference(folder, role, top, sources, boxes):
    """Word-level reference of one release, by the synthesis tool's reference writer."""
    command = [synth, "ref", "--top", top, *library_options, *boxes, "--findings", str(folder / f"{role}.findings"),
               "-o", str(folder / "in" / f"{role}.v"), *map(str, sources)]
    if run(command, folder / f"{role}.log") != 0:
        sys.exit(f"release_equivalence: the {role} reference of {top} failed, see {folder}/{role}.log")


def compare(label, top, old_sources, new_sources, boxes):
    folder = out / label
    (folder / "in").mkdir(parents=True, exist_ok=True)
    reference(folder, "golden", top, old_sources, boxes)
    reference(folder, "reference", top, new_sources, boxes)

    # The checker takes word cells in the golden alone, so the candidate is mapped one cell at a time
    # onto Yosys's gate cells, with no optimization. Its x bits become 0, while the golden's stay free.
    script = (f"read_verilog -icells in/reference.v; hierarchy -top {top}; techmap; setundef -zero; "
              f"write_verilog -noexpr -noattr -simple-lhs in/candidate.v")
    if run([yosys, "-q", "-p", script], folder / "lower.log", cwd=folder) != 0:
        sys.exit(f"release_equivalence: mapping the candidate of {top} failed, see {folder}/lower.log")

    # Clocks: inputs of the golden at a flip-flop's or clock gate's clock pin
    golden = (folder / "in" / "golden.v").read_text()
    inputs = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?\\?(\w+)\s*;", golden, flags=re.M))
    clocks = sorted({name for name in re.findall(r"\.CLK\(\\?(\w+)\s*\)", golden) if name in inputs})
    if not clocks:
        sys.exit(f"release_equivalence: no clock found in the golden of {top}")

    job = Path(arguments.template).read_text()
    fields = {"TOP": top, "LIBRARIES": ", ".join(f"'{lib}'" for lib in libraries), "CLOCKS": ", ".join(clocks),
              "BUDGET": str(arguments.budget)}
    for key, value in fields.items():
        job = job.replace(f"@{key}@", value)
    (folder / "job.yaml").write_text(job)

    # The checker refuses a path through a link, so it runs in the real folder.
    start = time.monotonic()
    try:
        status = run([eqcheck, "--config", "job.yaml"], folder / "eqcheck.log", cwd=folder, timeout=arguments.budget + 300)
    except subprocess.TimeoutExpired:
        status = "time-out"
    seconds = time.monotonic() - start
    result = {"unit": label, "exit": status, "seconds": round(seconds, 1), "clocks": clocks}
    report = folder / "report.json"
    if report.is_file():
        data = json.loads(report.read_text())
        registers = data.get("registers") or {}
        counted = data.get("counted") or {}
        result.update({
            "verdict": data.get("verdict"),
            "claim": data.get("claim"),
            "paired": registers.get("paired"),
            "unpaired": registers.get("unpaired"),
            "enables": (data.get("opened") or [[], []])[1],
            "outputs": counted.get("outputs_compared"),
            "box_pins": counted.get("box_pins_compared"),
        })
    else:
        result["verdict"] = "no report"
    return result


results = []
for unit in units:
    folder = out / unit
    (folder / "src").mkdir(parents=True, exist_ok=True)
    wrappers = {}
    for role, release in (("golden", Path(arguments.old)), ("candidate", Path(arguments.new))):
        command = [sys.executable, str(CHECKS / "unit_wrapper.py"), str(release / f"{unit}.sv"), "--module", unit,
                   "--name", f"{unit}_unit", "-o", str(folder / "src" / f"{role}.sv")]
        if role == "candidate" and unit in gates:
            clock, gated_clock, enable = gates[unit]
            command += ["--clock", clock, "--gated-clock", gated_clock, "--enable", enable]
        subprocess.run(command, check=True)
        wrappers[role] = folder / "src" / f"{role}.sv"
    results.append(compare(unit, f"{unit}_unit", old + [wrappers["golden"]], new + [wrappers["candidate"]], []))

# Top, with the modules of unchanged files as black boxes
boxes = [option for name in identical if Path(name).stem not in arguments.inline
         for option in ("--blackbox", Path(name).stem)]
results.append(compare(arguments.top, arguments.top, old, new, boxes))

# Summary
def shown(value):
    return "-" if value is None else str(value)


lines = [f"{arguments.old} (golden) against {arguments.new} (candidate), RTL against RTL", ""]
lines.append("equal by identity: " + (", ".join(identical) if identical else "none"))
lines.append("")
lines.append(f"{'unit':<14} {'result':<10} {'exit':>9} {'registers':>9} {'outputs':>8} {'box pins':>8} {'points':>7} "
             f"{'unpaired':>9} {'seconds':>8}  gates read as enables")
failed = 0
for result in results:
    passed = result["exit"] == 0 and result.get("verdict") == "EQUIVALENT"
    failed += not passed
    word = "proved" if passed else ("failed" if result["exit"] == 1 else "undecided")
    counts = [result.get("paired"), result.get("outputs"), result.get("box_pins")]
    points = sum(counts) if passed and None not in counts else None
    unpaired = "/".join(str(count) for count in result.get("unpaired") or []) or "-"
    enables = ", ".join(result.get("enables") or []) or "-"
    lines.append(f"{result['unit']:<14} {word:<10} {str(result['exit']):>9} {shown(counts[0]):>9} {shown(counts[1]):>8} "
                 f"{shown(counts[2]):>8} {shown(points):>7} {unpaired:>9} {result['seconds']:>8}  {enables}")
lines.append("")
lines.append("Points are the paired registers' next states, the outputs and the box pins. Unpaired counts golden/candidate")
lines.append("registers without a partner, such as the latch of a clock gate read as an enable. No property of the")
lines.append("design is assumed, because the strict mode compares next states from every state.")
lines.append("boxes of the top: " + (", ".join(boxes[1::2]) or "none"))
for result in results:
    if result.get("claim"):
        lines.append(f"{result['unit']}: {result['claim']}")
    if result["exit"] != 0:
        lines.append(f"{result['unit']}: see {out / result['unit'] / 'eqcheck.log'}")
lines.append("")
lines.append(f"release equivalence: {'PASS' if not failed else 'FAIL'}, {len(results) - failed} of {len(results)} proved")
(out / "summary.txt").write_text("\n".join(lines) + "\n")
(out / "summary.json").write_text(json.dumps({"identical": identical, "results": results}, indent=1) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
