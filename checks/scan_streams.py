#!/usr/bin/env python3
"""Scan shift streams from the chain list and the netlist, and the verdict on a shift simulation."""
import argparse
import json
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$]+(?:\s*\[\d+\])?)\s*=\s*(\\\S+|[\w$]+(?:\s*\[\d+\])?)\s*;", re.M)
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
# The layout ends each chain on an AND with test_mode, which passes pin A in test mode
PORT_GATE = re.compile(r"^scan_out_gate_\d+$")
CHAIN_PORT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


# Netlist connectivity for the scan paths
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.masters = {}
        self.pins = {}
        self.loads = {}
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = plain(name)
            pins = {pin: plain(net) for pin, net in PIN.findall(body) if net}
            self.masters[name] = master
            self.pins[name] = pins
            if BUFFER.match(master) or INVERTER.match(master) or PORT_GATE.match(name):
                inputs = [pins["A"]] if "A" in pins else []
            else:
                inputs = [pins["SI"]] if "SI" in pins else []
            for net in inputs:
                self.loads.setdefault(net, []).append(name)
        for target, source in ASSIGN.findall(text):
            self.loads.setdefault(plain(source), []).append("=" + plain(target))
        self.output_ports = set()
        for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", text, re.M):
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.output_ports.add(f"{match.group(4)}[{bit}]")
            else:
                self.output_ports.add(match.group(4))

    def scan_output(self, flop):
        """Net and inversion of the flop's output that feeds the chain."""
        pins = self.pins[flop]
        if "QN" in pins:
            return pins["QN"], 1
        if "Q" in pins:
            return pins["Q"], 0
        return None, 0

    def reach(self, net, inversion=0, depth=0):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        found = []
        if net in self.output_ports and CHAIN_PORT.match(net):
            found.append((net, inversion))
        if depth > 64:
            return found
        for load in self.loads.get(net, []):
            if load.startswith("="):
                found += self.reach(load[1:], inversion, depth + 1)
                continue
            master = self.masters[load]
            if BUFFER.match(master) or PORT_GATE.match(load):
                found += self.reach(self.pins[load].get("Y"), inversion, depth + 1)
            elif INVERTER.match(master):
                found += self.reach(self.pins[load].get("Y"), inversion ^ 1, depth + 1)
            else:
                found.append((load, inversion))
        return found


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                           "clock": words[4], "listed": int(words[5]), "flops": []})
        elif words[0] == "flop":
            chains[-1]["flops"].append(words[1])
    return chains


# Inversions of each chain: its flops' own, then the inverters traced link by link
def trace(chain, netlist):
    problems = []
    inversions = 0
    outputs = []
    for flop in chain["flops"]:
        if flop not in netlist.masters:
            problems.append(f"{flop} is not in the netlist")
            outputs.append(None)
            continue
        net, inversion = netlist.scan_output(flop)
        if net is None:
            problems.append(f"{flop} drives no net")
        outputs.append(net)
        inversions += inversion

    # A broken link is reported and counted without inverters.
    sources = [chain["scan_in"]] + outputs
    targets = chain["flops"] + [chain["scan_out"]]
    names = [chain["scan_in"]] + chain["flops"]
    for net, target, source in zip(sources, targets, names):
        if net is None:
            continue
        reached = netlist.reach(net)
        hits = [inversion for name, inversion in reached if name == target]
        others = [name for name, _ in reached if name != target]
        if len(hits) != 1 or others:
            problems.append(f"{source} reaches {', '.join(others) or 'nothing'}, not {target}")
            continue
        inversions += hits[0]
    if len(problems) > 3:
        problems = problems[:3] + [f"{len(problems) - 3} more broken links"]
    return inversions, problems


# Shift-in streams: alternating bits, a walking one, a pseudo-random run, then zeros
def stream(index, longest):
    bits = [(position + index) % 2 for position in range(longest + 16)]
    walking = [0] * 40
    walking[8 + index] = 1
    bits += walking
    state = 0xACE1 ^ (index * 0x9E37 & 0xFFFF) or 1
    for _ in range(128):
        bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(bit)
    return bits


def prepare(args):
    chains = read_chains(args.chains)
    netlist = Netlist(args.netlist)
    ports = sorted(int(CHAIN_PORT.match(port).group(2)) for port in netlist.output_ports
                   if CHAIN_PORT.match(port))
    count = len(ports)
    problems = []
    if count == 0:
        problems.append("the netlist has no scan_out port")
    indices = [chain["index"] for chain in chains]
    missing = sorted(set(range(count)) - set(indices))
    if missing:
        problems.append(f"no chain listed for scan ports {missing}")
    if len(set(indices)) != len(indices):
        problems.append("a chain index is listed twice")
    longest = max([len(chain["flops"]) for chain in chains] + [1])
    cycles = len(stream(0, longest)) + longest + 1

    stimulus = [[0] * count for _ in range(cycles + 1)]
    expected = [[0] * count for _ in range(cycles)]
    checked = [[0] * count for _ in range(cycles)]
    summary = []
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        inversions, chain_problems = trace(chain, netlist)
        if length != chain["listed"]:
            chain_problems.append(f"header gives {chain['listed']} flops, the list {length}")
        if not (chain["scan_in"] == f"scan_in[{index}]" and chain["scan_out"] == f"scan_out[{index}]"):
            chain_problems.append(f"ports {chain['scan_in']} and {chain['scan_out']} do not match index {index}")
        if index >= count:
            chain_problems.append("no such scan port in the netlist")
            summary.append({**chain, "length": length, "inversions": inversions, "bits": 0,
                            "problems": chain_problems, "flops": None})
            continue
        bits = stream(index, longest)
        for cycle, bit in enumerate(bits):
            stimulus[cycle][index] = bit
        # The observation after edge k shows the bit shifted in before edge k + 1 - length.
        for cycle in range(cycles):
            source = cycle + 1 - length
            if source >= 0:
                expected[cycle][index] = (bits[source] if source < len(bits) else 0) ^ (inversions & 1)
                checked[cycle][index] = 1
        summary.append({**chain, "length": length, "inversions": inversions,
                        "bits": sum(row[index] for row in checked), "problems": chain_problems,
                        "stream": "".join(map(str, bits)), "flops": None})

    os.makedirs(args.out, exist_ok=True)
    for name, rows in (("stimulus", stimulus), ("expected", expected), ("checked", checked)):
        with open(os.path.join(args.out, f"{name}.mem"), "w") as out:
            for row in rows:
                out.write("".join(str(bit) for bit in reversed(row)) + "\n")
    with open(os.path.join(args.out, "chains.json"), "w") as out:
        json.dump({"chains": summary, "cycles": cycles, "ports": count, "problems": problems,
                   "netlist": args.netlist, "chain_list": args.chains}, out, indent=1)
    with open(os.path.join(args.out, "cycles.txt"), "w") as out:
        out.write(f"{cycles}\n")
    print(f"{len(chains)} chains, {count} scan ports, longest {longest} flops, {cycles} shift cycles")
    for problem in problems:
        print(f"error: {problem}")
    for chain in summary:
        for problem in chain["problems"]:
            print(f"error: chain {chain['index']}: {problem}")


# Chain length measured from the observed stream
def measure(observed, bits, inversions):
    stream_text = "".join(str(bit ^ (inversions & 1)) for bit in bits)
    other_text = "".join(str(bit ^ (~inversions & 1)) for bit in bits)
    for length in range(1, len(observed) - len(bits) + 2):
        window = observed[length - 1:length - 1 + len(bits)]
        if window == stream_text:
            return length, "as traced"
        if window == other_text:
            return length, "opposite"
    return None, None


def report(args):
    data = json.load(open(os.path.join(args.out, "chains.json")))
    count = data["ports"]
    observed = {index: [] for index in range(count)}
    counters = {}
    finished = False
    for line in open(args.log, errors="replace"):
        words = line.split()
        if len(words) == 3 and words[0] == "SCAN_OUT":
            value = words[2].lower()
            for index in range(count):
                observed[index].append(value[count - 1 - index] if len(value) == count else "x")
        elif len(words) == 8 and words[0] == "SCAN_CHAIN":
            counters[int(words[1])] = {words[n]: int(words[n + 1]) for n in (2, 4, 6)}
        elif line.startswith("SCAN_SHIFT_DONE"):
            finished = True

    failures = list(data["problems"])
    if not finished:
        failures.append("the simulation did not reach its end")
    rows = []
    for chain in data["chains"]:
        index = chain["index"]
        result = counters.get(index)
        measured, polarity = (None, None)
        if index < count and chain.get("stream"):
            bits = [int(bit) for bit in chain["stream"]]
            measured, polarity = measure("".join(observed[index]), bits, chain["inversions"])
        reasons = list(chain["problems"])
        if result is None:
            reasons.append("no result from the simulation")
        else:
            if result["checked"] != chain["bits"]:
                reasons.append(f"{result['checked']} bits checked, {chain['bits']} expected")
            if result["mismatches"]:
                reasons.append(f"{result['mismatches']} wrong bits")
            if result["unknown"]:
                reasons.append(f"{result['unknown']} unknown bits")
        if measured != chain["length"]:
            reasons.append(f"measured length {measured if measured else 'none'}")
        elif polarity != "as traced":
            reasons.append("inversion differs from the trace")
        verdict = "FAIL" if reasons else "PASS"
        if reasons:
            failures.append(f"chain {index}: {'; '.join(reasons)}")
        rows.append((index, chain["clock"], chain["length"], measured or "-", chain["inversions"],
                     result["checked"] if result else 0, verdict))
    listed = {chain["index"] for chain in data["chains"]}
    for index in range(count):
        if index not in listed:
            failures.append(f"chain {index}: missing from the chain list")
            rows.append((index, "-", 0, "-", 0, 0, "FAIL"))
    rows.sort()

    lines = [f"netlist {data['netlist']}", f"chains {data['chain_list']}", "",
             f"{'chain':>5}  {'clock':<8}  {'length':>6}  {'measured':>8}  {'inversions':>10}  {'bits':>5}  result"]
    for row in rows:
        lines.append(f"{row[0]:>5}  {row[1]:<8}  {row[2]:>6}  {str(row[3]):>8}  {row[4]:>10}  {row[5]:>5}  {row[6]}")
    lines.append("")
    lines += [f"error: {failure}" for failure in failures]
    passed = sum(1 for row in rows if row[6] == "PASS")
    lines.append(f"scan shift: {passed} passed, {len(rows) - passed} failed")
    lines.append("SCAN SHIFT " + ("FAIL" if failures or not rows else "PASS"))
    text = "\n".join(lines) + "\n"
    open(os.path.join(args.out, "report.txt"), "w").write(text)
    print(text, end="")
    return 1 if failures or not rows else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--chains", required=True)
    first.add_argument("--netlist", required=True)
    first.add_argument("--out", required=True)
    second = commands.add_parser("report")
    second.add_argument("--out", required=True)
    second.add_argument("--log", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
