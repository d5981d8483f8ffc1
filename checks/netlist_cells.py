"""Cell instances of a gate netlist or DEF, and the classes of Liberty cells."""

import re
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def _strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def verilog_instances(path, top=None):
    """(instance, cell) for every leaf instance under the top module, with hierarchy flattened."""
    text = _strip_comments(Path(path).read_text(errors="replace"))
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, flags=re.S):
        children = []
        for statement in body.split(";"):
            match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\s*\[[^\]]*\])?)\s*\(", statement, flags=re.S)
            if match and match[1] not in KEYWORDS:
                children.append((match[2].strip().lstrip("\\"), match[1]))
        modules[name] = children
    if not modules:
        raise ValueError(f"{path} holds no module")
    if top is None:
        used = {cell for children in modules.values() for _, cell in children}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ValueError(f"{path}: name the top module, one of {', '.join(tops)}")
        top = tops[0]
    if top not in modules:
        raise ValueError(f"{path} has no module {top}")

    found = []

    def walk(module, prefix):
        for instance, cell in modules[module]:
            if cell in modules:
                walk(cell, prefix + instance + ".")
            else:
                found.append((prefix + instance, cell))

    walk(top, "")
    return found


def def_components(path):
    """(instance, cell) for every component of a DEF."""
    text = Path(path).read_text(errors="replace")
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[1], flags=re.M)


def instances(path, top=None):
    if str(path).endswith((".def", ".def.gz")):
        return def_components(path)
    return verilog_instances(path, top)


def liberty_cells(paths):
    """{cell: {area, kind, library}} where kind is flop, latch, clock_gate, tie, buffer, inverter or logic."""
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        library = Path(path).name
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, flags=re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            inputs, outputs = [], []
            for pin, pin_body in re.findall(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=^\s*pin\s*\(|\Z)", body, flags=re.M | re.S):
                way = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if way and way[1] == "input":
                    inputs.append(pin)
                elif way and way[1] == "output":
                    outputs.append((pin, function[1].replace(" ", "") if function else ""))
            if re.search(r"^\s*ff\s*\(", body, flags=re.M):
                kind = "flop"
            elif re.search(r"^\s*latch\s*\(", body, flags=re.M):
                kind = "latch"
            elif "clock_gating_integrated_cell" in body:
                kind = "clock_gate"
            elif not inputs and outputs and all(function in ("0", "1") for _, function in outputs):
                kind = "tie"
            elif len(inputs) == 1 and len(outputs) == 1 and outputs[0][1] in (inputs[0], f"({inputs[0]})"):
                kind = "buffer"
            elif len(inputs) == 1 and len(outputs) == 1 and outputs[0][1] in (f"!{inputs[0]}", f"(!{inputs[0]})"):
                kind = "inverter"
            else:
                kind = "logic"
            cells.setdefault(match[1], {"area": float(area[1]) if area else 0.0, "kind": kind, "library": library})
    return cells


def tcl_setting(path, name):
    """The value of 'set NAME value' in a settings file, as a list of words."""
    for line in Path(path).read_text().splitlines():
        match = re.match(rf"\s*set\s+{re.escape(name)}\s+(.*)$", line)
        if match:
            return match[1].strip().strip("{}").split()
    raise KeyError(f"{path} does not set {name}")
