#!/usr/bin/env python3
"""Scan shift simulation through every chain of an istres_utr netlist."""
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict, deque

CHAINS = 10
EXTRA_CYCLES = 200

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
LIBERTY = PDK + "/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [
    PDK + "/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    PDK + "/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    PDK + "/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    PDK + "/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


def fail(message):
    print(f"scan_flush: {message}")
    print("SCAN FLUSH FAIL")
    sys.exit(1)


# Liberty: pin directions and functions, flops
BRACE = re.compile(r"[{}]")


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = BRACE.search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[start:position]
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            tail = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
            function = re.search(r'function\s*:\s*"([^"]*)"', tail.split("timing")[0])
            pins[pin.group(1)] = (direction.group(1) if direction else "",
                                  function.group(1).strip() if function else "")
        cells[match.group(1)] = {
            "pins": pins,
            "flop": re.search(r"\bff\s*\(", body) is not None,
            "latch": re.search(r"\blatch\s*\(", body) is not None,
        }
    return cells


def buffer_kind(cell):
    """Returns 0 for a buffer, 1 for an inverter, None for anything else."""
    inputs = [name for name, (direction, _) in cell["pins"].items() if direction == "input"]
    outputs = [(name, function) for name, (direction, function) in cell["pins"].items()
               if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell["flop"] or cell["latch"]:
        return None
    function = outputs[0][1].replace(" ", "")
    if function == inputs[0]:
        return 0
    if function in ("!" + inputs[0], inputs[0] + "'"):
        return 1
    return None


# Netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def read_netlist(path, top):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)

    modules = [i for i, token in enumerate(tokens) if token == "module"]
    begin = None
    for i in modules:
        if tokens[i + 1] == top:
            begin = i
    if begin is None:
        fail(f"no module {top} in {path}")

    instances = []
    aliases = []
    i = begin
    while tokens[i] != ";":
        i += 1
    i += 1
    while tokens[i] != "endmodule":
        word = tokens[i]
        if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            while tokens[i] != ";":
                i += 1
        elif word == "assign":
            left, i = read_net(tokens, i + 1)
            i += 1
            right, i = read_net(tokens, i)
            aliases.append((left, right))
            while tokens[i] != ";":
                i += 1
        else:
            cell = word.lstrip("\\")
            i += 1
            name = tokens[i].lstrip("\\")
            i += 1
            pins = {}
            while tokens[i] != ";":
                if tokens[i] == "." and tokens[i + 2] == "(":
                    pin = tokens[i + 1]
                    net, i = read_net(tokens, i + 3)
                    if net is not None:
                        pins[pin] = net
                else:
                    i += 1
            instances.append((cell, name, pins))
        i += 1
    return instances, aliases


def read_net(tokens, i):
    """Reads a scalar net at tokens[i]; a bus or constant gives None."""
    if tokens[i] in (")", "{") or "'" in tokens[i]:
        depth = 0
        while True:
            if tokens[i] in ("(", "{"):
                depth += 1
            elif tokens[i] in (")", "}"):
                if depth == 0:
                    return None, i
                depth -= 1
            elif tokens[i] == ";" and depth == 0:
                return None, i
            i += 1
    name = tokens[i].lstrip("\\")
    i += 1
    if tokens[i] == "[" and tokens[i + 2] == "]":
        name += f"[{tokens[i + 1]}]"
        i += 3
    return name, i


class Nets:
    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            if left is not None and right is not None:
                self.parent[self.find(left)] = self.find(right)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net


# Chain tracing
def trace_chains(instances, aliases, cells):
    nets = Nets(aliases)
    loads = defaultdict(list)
    outputs = {}
    for cell, name, pins in instances:
        if cell not in cells:
            continue
        for pin, net in pins.items():
            direction = cells[cell]["pins"].get(pin, ("", ""))[0]
            if direction == "input":
                loads[nets.find(net)].append((cell, name, pin))
            elif direction == "output":
                outputs[(name, pin)] = nets.find(net)

    scan_out_of = {}
    for chain in range(CHAINS):
        scan_out_of[nets.find(f"scan_out[{chain}]")] = chain

    def next_stage(net, parity):
        """Scan inputs and scan outputs reached from a net through buffers."""
        found = []
        queue = deque([(net, parity)])
        seen = {net}
        while queue:
            net, parity = queue.popleft()
            if net in scan_out_of:
                found.append(("port", scan_out_of[net], parity))
            for cell, name, pin in loads[net]:
                if pin == "SCD" and cells[cell]["flop"]:
                    found.append(("flop", name, parity))
                    continue
                kind = buffer_kind(cells[cell])
                if kind is None:
                    continue
                output = next(p for p, (d, _) in cells[cell]["pins"].items() if d == "output")
                following = outputs.get((name, output))
                if following is not None and following not in seen:
                    seen.add(following)
                    queue.append((following, parity ^ kind))
        return found

    flop_outputs = {}
    for cell, name, pins in instances:
        if cell in cells and cells[cell]["flop"]:
            flop_outputs[name] = [(nets.find(pins[pin]), 0 if pin == "Q" else 1)
                                  for pin in ("Q", "Q_N") if pin in pins]

    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        members = []
        parity = 0
        stage = next_stage(nets.find(f"scan_in[{chain}]"), 0)
        ends = None
        while True:
            if len(stage) != 1:
                where = members[-1] if members else f"scan_in[{chain}]"
                what = ", ".join(f"{kind} {name}" for kind, name, _ in stage) or "nothing"
                return None, f"chain {chain}: after {where} the scan path reaches {what}"
            kind, name, parity = stage[0]
            if kind == "port":
                ends = name
                break
            if name in on_chain:
                return None, f"chain {chain}: {name} is reached twice"
            on_chain.add(name)
            members.append(name)
            stage = []
            for net, inverted in flop_outputs[name]:
                stage += [(k, n, p ^ inverted ^ parity) for k, n, p in next_stage(net, 0)]
        chains.append({"chain": chain, "members": members, "invert": parity, "ends": ends})

    flops = [name for cell, name, _ in instances if cell in cells and cells[cell]["flop"]]
    return chains, [name for name in flops if name not in on_chain]


# Simulation
def build_models(out_dir):
    models = os.path.join(out_dir, "liberty_cells.v")
    if not os.path.exists(models) or os.path.getmtime(models) < os.path.getmtime(LIBERTY):
        subprocess.run(["yosys", "-q", "-p",
                        f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {models}"],
                       check=True, env=dict(os.environ, TMPDIR="/tmp"))
    return models


def simulate(netlist, chains, out_dir, threads):
    models = build_models(out_dir)
    obj_dir = os.path.join(out_dir, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "--top-module", "scan_flush_tb", "--Mdir", obj_dir,
               "-j", str(threads), "-O1",
               models, os.path.join(ROOT, "scripts/scan_flush.v"), *SRAM_MODELS,
               netlist, os.path.join(ROOT, "scripts/scan_flush.sv")]
    with open(os.path.join(out_dir, "verilator.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"Verilator build failed, see {out_dir}/verilator.log")

    cycles = max(len(chain["members"]) for chain in chains) + EXTRA_CYCLES
    run = [os.path.join(obj_dir, "Vscan_flush_tb"), f"+cycles={cycles}"]
    try:
        result = subprocess.run(run, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail("simulation timed out after 1800 s")
    open(os.path.join(out_dir, "simulation.log"), "w").write(result.stdout + result.stderr)

    streams = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] in ("scan_in", "scan_out"):
            streams[(fields[0], int(fields[1]))] = fields[2]
    if len(streams) != 2 * CHAINS:
        fail(f"simulation gave {len(streams)} of {2 * CHAINS} streams, see {out_dir}/simulation.log")
    return streams


def flushed_length(sent, seen, invert, limit):
    """The shift delay at which scan_out repeats scan_in, or None."""
    for delay in range(1, limit):
        compared = len(seen) - delay
        if compared < EXTRA_CYCLES // 2:
            break
        if all((sent[n - delay] == "1") ^ invert == (seen[n] == "1") for n in range(delay, len(seen))):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="istres_utr")
    parser.add_argument("--out", default="build/own_checks/scan_flush")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    if not os.path.exists(arguments.netlist):
        fail(f"no netlist {arguments.netlist}")
    cells = read_liberty(LIBERTY)
    instances, aliases = read_netlist(arguments.netlist, arguments.top)
    chains, unchained = trace_chains(instances, aliases, cells)
    if chains is None:
        fail(unchained)

    flop_count = sum(len(chain["members"]) for chain in chains) + len(unchained)
    print(f"scan_flush: {arguments.netlist}: {flop_count} flops, "
          f"{flop_count - len(unchained)} on {CHAINS} chains")

    streams = simulate(arguments.netlist, chains, arguments.out, arguments.threads)

    # Results by chain
    failures = []
    print(f"{'chain':>5} {'traced':>7} {'flushed':>8} {'inverted':>8}  result")
    for chain in chains:
        index = chain["chain"]
        length = len(chain["members"])
        sent = streams[("scan_in", index)]
        seen = streams[("scan_out", index)]
        flushed = flushed_length(sent, seen, chain["invert"], len(seen))
        ok = flushed == length and chain["ends"] == index
        result = "ok" if ok else "FAIL"
        if chain["ends"] != index:
            result += f" (ends on scan_out[{chain['ends']}])"
        print(f"{index:>5} {length:>7} {flushed if flushed else '-':>8} {chain['invert']:>8}  {result}")
        if not ok:
            failures.append(index)

    if unchained:
        print(f"scan_flush: {len(unchained)} flops on no chain, first {', '.join(unchained[:5])}")
        failures.append("unchained")
    if failures:
        print("SCAN FLUSH FAIL")
        return 1
    print("SCAN FLUSH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
