#!/usr/bin/env python3
"""Idle and full-load power of istres_utr by clock domain and unit, against the budget."""
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBRARIES = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
LIBERTY = [f"{LIBRARIES}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
           *(f"{LIBRARIES}/sg13g2_sram/lib/RM_IHPSG13_{ports}P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
             for ports in (1, 2))]
RUNS = ("idle", "workload")
COLUMNS = {"idle": "idle", "workload": "full"}
STANDARD_UNITS = ("tree", "clock_pins", "sequential", "combinational")
REGIONAL_GATE = re.compile(r"^u_clock_control\.u_cg_(\w+)\.")
UNATTRIBUTED = "unattributed"
VERDICT = "POWER DOMAINS FAIL"


def fail(message):
    print(f"power_domains: {message}")
    print(VERDICT)
    sys.exit(1)


# Cell kinds from the Liberty files
def read_liberty(paths=LIBERTY):
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"no {path}")
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match.group(1), {"register": False, "gate": False,
                                                         "clock_pins": set(), "functions": {}})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
            elif re.match(r"\s*(ff|latch)\s*\(", line):
                cell["register"] = True
            elif "clock_gating_integrated_cell" in line:
                cell["gate"] = True
            elif pin and re.match(r'\s*clock\s*:\s*"?true', line):
                cell["clock_pins"].add(pin)
            elif pin:
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match:
                    cell["functions"][pin] = match.group(1).replace(" ", "")
    for name, cell in cells.items():
        # The latch inside a clock gate makes it no register.
        if cell["gate"]:
            cell["register"] = False
        functions = list(cell["functions"].values())
        cell["buffer"] = (len(functions) == 1 and not cell["register"] and not cell["gate"]
                          and re.fullmatch(r"\(?!?\w+\)?", functions[0]) is not None)
        cell["macro"] = not name.startswith("sg13g2_")
    return cells


# Instance power and connectivity from OpenROAD
def dump(run, saif, arguments, cells, threads):
    out_dir = os.path.join(arguments.out, run)
    os.makedirs(out_dir, exist_ok=True)
    registers = " ".join(f"{name} {sorted(cell['clock_pins'])[0]}" for name, cell in sorted(cells.items())
                         if cell["register"] and cell["clock_pins"] and not cell["macro"])
    environment = dict(os.environ, POWER_ODB=arguments.odb or "", POWER_NETLIST=arguments.netlist,
                       POWER_SPEF=arguments.spef or "", POWER_SAIF=saif,
                       POWER_DUMP=os.path.join(out_dir, "instances.dump"), POWER_REGISTER_CELLS=registers)
    log_path = os.path.join(out_dir, "power.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-threads", str(threads), "-exit",
                                 os.path.join(ROOT, "scripts/power_domains.tcl")],
                                cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0:
        fail(f"{run}: OpenROAD failed, see {log_path}")


def clean(name):
    return name.replace("\\", "")


def read_dump(path):
    ports = {}
    instances = {}
    clock_pin_power = {}
    if not os.path.exists(path):
        fail(f"no {path}")
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "port" and len(fields) == 4:
            ports[clean(fields[3])] = (fields[1], fields[2])
        elif fields[0] == "inst" and len(fields) >= 6:
            if "-" in fields[3:6]:
                fail(f"{path}: no power for {fields[1]}")
            pins = []
            for field in fields[6:]:
                match = re.fullmatch(r"(.+):([IOB])=(.+)", field)
                if match is None:
                    fail(f"{path}: unparsed pin {field} of {fields[1]}")
                pins.append((match.group(1), match.group(2), clean(match.group(3))))
            instances[clean(fields[1])] = {"master": fields[2], "pins": pins,
                                           "power": sum(float(value) for value in fields[3:6]) * 1000.0}
        elif fields[0] == "clockpin" and len(fields) == 5:
            clock_pin_power[clean(fields[1])] = sum(float(value) for value in fields[2:5]) * 1000.0
        else:
            fail(f"{path}: unparsed line {line.strip()[:80]}")
    if not instances:
        fail(f"{path}: no instances")
    return ports, instances, clock_pin_power


# Domains of every instance
# A domain is a clock, and for core_clk the regional gate above the instance
# (trunk when there is none). Shares of one instance add up to one.
class Design:
    def __init__(self, dump_path, cells, clock_ports):
        self.ports, self.instances, self.clock_pin_power = read_dump(dump_path)
        self.cells = cells
        for name, instance in self.instances.items():
            if instance["master"] not in cells:
                fail(f"{instance['master']} of {name} is in no Liberty file")
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, instance in self.instances.items():
            for pin, direction, net in instance["pins"]:
                if direction == "O":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.trace_clocks(clock_ports)
        self.attribute()

    def cell(self, name):
        return self.cells[self.instances[name]["master"]]

    def outputs(self, name):
        return [net for pin, direction, net in self.instances[name]["pins"] if direction == "O"]

    # Clock trees from the clock ports, through buffers, inverters and gates
    def trace_clocks(self, clock_ports):
        self.tree = {}
        self.register_domain = {}
        self.macro_clocks = defaultdict(dict)
        self.behind_gate = set()
        self.clock_into_logic = []
        net_clock = {}
        queue = []
        for net, (port, direction) in self.ports.items():
            if port in clock_ports and direction == "INPUT":
                net_clock[net] = (port, "trunk" if port == "core_clk" else None, None)
                queue.append(net)
        while queue:
            net = queue.pop()
            clock, region, gate = net_clock[net]
            label = f"{clock}/{region}" if region else clock
            for name, pin in self.loads.get(net, []):
                cell = self.cell(name)
                if cell["gate"] and pin in cell["clock_pins"]:
                    regional = REGIONAL_GATE.match(name + ".")
                    next_clock = (clock, regional.group(1), None) if regional else (clock, region, name)
                elif cell["buffer"]:
                    next_clock = (clock, region, gate)
                elif pin in cell["clock_pins"]:
                    if cell["macro"]:
                        self.macro_clocks[name][pin.split("_")[0]] = label
                    else:
                        self.register_domain[name] = label
                        if gate:
                            self.behind_gate.add(name)
                    continue
                else:
                    if self.outputs(name):
                        self.clock_into_logic.append(f"{name}/{pin}")
                    continue
                self.tree[name] = label
                if gate:
                    self.behind_gate.add(name)
                for out in self.outputs(name):
                    if out in net_clock and net_clock[out][:2] != next_clock[:2]:
                        fail(f"net {out} carries both {net_clock[out][0]} and {next_clock[0]}")
                    if out not in net_clock:
                        net_clock[out] = next_clock
                        queue.append(out)

    # Macro pins belong to the port of their prefix (A_ADDR to A_CLK).
    def macro_pin_domain(self, name, pin):
        clocks = self.macro_clocks.get(name, {})
        return clocks.get(pin.split("_")[0]) or (sorted(clocks.values())[0] if clocks else None)

    # Domains that a logic cell reaches through logic, forward (capture) or backward (launch)
    def endpoints(self, name, forward):
        found = set()
        for pin, direction, net in self.instances[name]["pins"]:
            if forward and direction == "O":
                neighbours = self.loads.get(net, [])
            elif not forward and direction != "O":
                neighbours = [self.drivers[net]] if net in self.drivers else []
            else:
                continue
            for other, other_pin in neighbours:
                if other in self.logic:
                    found.add(("logic", other))
                elif other in self.register_domain:
                    if not (forward and other_pin in self.cell(other)["clock_pins"]):
                        found.add(("domain", self.register_domain[other]))
                elif other in self.tree:
                    if forward:
                        found.add(("domain", self.tree[other]))
                elif self.cell(other)["macro"]:
                    domain = self.macro_pin_domain(other, other_pin)
                    if domain:
                        found.add(("domain", domain))
        return found

    def cone(self, forward):
        result = {}
        for start in self.logic:
            if start in result:
                continue
            result[start] = set()
            stack = [(start, iter(self.endpoints(start, forward)))]
            while stack:
                name, pending = stack[-1]
                advanced = False
                for kind, value in pending:
                    if kind == "domain":
                        result[name].add(value)
                    elif value not in result:
                        result[value] = set()
                        stack.append((value, iter(self.endpoints(value, forward))))
                        advanced = True
                        break
                    else:
                        result[name] |= result[value]
                if not advanced:
                    stack.pop()
                    if stack:
                        result[stack[-1][0]] |= result[name]
        return result

    # Logic goes to the domains that it feeds, else to those that feed it. Cells
    # without outputs (antenna diodes) follow the driver of their net.
    def attribute(self):
        self.logic = {name for name in self.instances if name not in self.tree
                      and name not in self.register_domain and not self.cell(name)["macro"]}
        capture = self.cone(True)
        launch = self.cone(False)
        self.shares = {}
        for name in self.instances:
            if name in self.tree:
                domains = {self.tree[name]}
            elif name in self.register_domain:
                domains = {self.register_domain[name]}
            elif self.cell(name)["macro"]:
                domains = set(self.macro_clocks.get(name, {}).values())
            else:
                domains = capture[name] or launch[name]
            if domains:
                self.shares[name] = {domain: 1.0 / len(domains) for domain in domains}
        for name in self.instances:
            if name in self.shares:
                continue
            for pin, direction, net in self.instances[name]["pins"]:
                if net in self.drivers and self.drivers[net][0] in self.shares:
                    self.shares[name] = dict(self.shares[self.drivers[net][0]])

    def unit(self, name):
        if self.cell(name)["macro"]:
            return "sram"
        if name in self.tree:
            return "tree"
        if name in self.register_domain or self.cell(name)["register"]:
            return "sequential"
        return "combinational"

    # Free-running sinks
    # Each buffer's power is shared equally among the sinks below it (register and
    # macro clock pins, clock gates). A group is an instance name without indices.
    def free_sinks(self):
        carried = defaultdict(float)
        for name in self.tree:
            if name in self.behind_gate or self.cell(name)["gate"]:
                continue
            sinks = []
            stack = [name]
            while stack:
                current = stack.pop()
                for net in self.outputs(current):
                    for other, other_pin in self.loads.get(net, []):
                        if other in self.tree and not self.cell(other)["gate"]:
                            stack.append(other)
                        elif other_pin in self.cell(other)["clock_pins"]:
                            sinks.append(other)
            for sink in sinks:
                carried[sink] += self.instances[name]["power"] / len(sinks)
        groups = defaultdict(lambda: defaultdict(float))
        for name, tree_power in carried.items():
            group = re.sub(r"\d+", "N", re.sub(r"\[\d+\]", "", name))
            if self.cell(name)["gate"]:
                group = group.rsplit(".", 1)[0] + " (gates)"
            shares = self.shares.get(name) or {UNATTRIBUTED: 1.0}
            entry = groups[f"{max(shares, key=shares.get)} {group}"]
            entry["count"] += 1
            entry["tree"] += tree_power
            if not self.cell(name)["macro"]:
                entry["own"] += self.instances[name]["power"]
        return {key: dict(value) for key, value in groups.items()}


# Breakdown of one run
def breakdown(dump_path, cells, clock_ports):
    design = Design(dump_path, cells, clock_ports)
    table = defaultdict(lambda: defaultdict(float))
    behind_gate = defaultdict(float)
    split = 0.0
    for name, instance in design.instances.items():
        unit = design.unit(name)
        parts = {unit: instance["power"]}
        if unit == "sequential" and name in design.clock_pin_power:
            clock_pins = design.clock_pin_power[name]
            parts = {"clock_pins": clock_pins, "sequential": instance["power"] - clock_pins}
        elif unit == "sequential":
            fail(f"{dump_path}: no clock pin power for {name}")
        domains = design.shares.get(name) or {UNATTRIBUTED: 1.0}
        if len(domains) > 1 and unit != "sram":
            split += instance["power"]
        for domain, share in domains.items():
            for part, value in parts.items():
                table[domain][part] += share * value
                if name in design.behind_gate and part in ("tree", "clock_pins"):
                    behind_gate[domain] += share * value
    return {"table": {domain: dict(units) for domain, units in table.items()},
            "behind_gate": dict(behind_gate), "split": split,
            "total": sum(instance["power"] for instance in design.instances.values()),
            "clock_into_logic": design.clock_into_logic, "sinks": design.free_sinks()}


def domain_order(domains):
    def key(domain):
        clock, _, region = domain.partition("/")
        return (domain == UNATTRIBUTED, clock != "core_clk", clock, region != "trunk", region)
    return sorted(domains, key=key)


def standard(units):
    return sum(units.get(unit, 0.0) for unit in STANDARD_UNITS)


def print_table(results, out=sys.stdout):
    domains = domain_order(set().union(*(results[run]["table"] for run in RUNS)))
    names = ("tree", "clock pins", "sequential", "combinat.", "std cells")
    header = "".join(f" {name:>10}" for name in names)
    print(f"{'':<16} |{'idle':^{len(header)}}|{'full load':^{len(header)}}| {'SRAM idle/full':>15}", file=out)
    print(f"{'domain':<16} |{header}|{header}|  mW", file=out)
    sums = {run: defaultdict(float) for run in RUNS}
    for domain in domains + ["total"]:
        row = f"{domain:<16} |"
        for run in RUNS:
            units = sums[run] if domain == "total" else results[run]["table"].get(domain, {})
            values = [units.get(unit, 0.0) for unit in STANDARD_UNITS]
            row += "".join(f" {value:>10.3f}" for value in values + [sum(values)]) + "|"
        for run in RUNS:
            units = sums[run] if domain == "total" else results[run]["table"].get(domain, {})
            row += f" {units.get('sram', 0.0):>7.3f}"
            if domain != "total":
                for unit, value in units.items():
                    sums[run][unit] += value
        print(row, file=out)
    for run in RUNS:
        result = results[run]
        listed = sum(sums[run].values())
        unattributed = sum(result["table"].get(UNATTRIBUTED, {}).values())
        print(f"{run}: instances add up to {listed:.3f} of {result['total']:.3f} mW, "
              f"{result['split']:.3f} mW of standard cells split evenly between domains, "
              f"{unattributed:.3f} mW unattributed", file=out)


def write_sinks(results, path):
    with open(path, "w") as out:
        print("Free-running sinks: count, mW of the tree above them and of the sinks themselves", file=out)
        print(f"{'domain and group':<78} {'count':>6} {'idle tree':>10} {'own':>8} {'full tree':>10} {'own':>8}",
              file=out)
        idle = results["idle"]["sinks"]
        full = results["workload"]["sinks"]
        for key in sorted(set(idle) | set(full)):
            first = idle.get(key, {})
            second = full.get(key, {})
            print(f"{key:<78} {int(first.get('count', second.get('count', 0))):>6} "
                  f"{first.get('tree', 0.0):>10.3f} {first.get('own', 0.0):>8.3f} "
                  f"{second.get('tree', 0.0):>10.3f} {second.get('own', 0.0):>8.3f}", file=out)


def analyse(out_dir, clock_ports, cells=None):
    cells = cells or read_liberty()
    results = {run: breakdown(os.path.join(out_dir, run, "instances.dump"), cells, clock_ports) for run in RUNS}
    json.dump(results, open(os.path.join(out_dir, "breakdown.json"), "w"), indent=1, sort_keys=True)
    write_sinks(results, os.path.join(out_dir, "sinks.txt"))
    with open(os.path.join(out_dir, "breakdown.txt"), "w") as out:
        print_table(results, out)
    return results


# Budget
def check_budget(results, budget_path):
    if not os.path.exists(budget_path):
        fail(f"no {budget_path}")
    budget = tomllib.load(open(budget_path, "rb"))
    failures = []
    for run, column in COLUMNS.items():
        if column not in budget:
            fail(f"{budget_path}: no [{column}] table")
        limits = budget[column]
        measured = {domain: standard(units) for domain, units in results[run]["table"].items()}
        for domain in domain_order(set(limits) | set(measured)):
            value = measured.get(domain, 0.0)
            if domain not in limits:
                failures.append(f"{column} {domain}: {value:.3f} mW and no budget")
            elif domain not in measured and domain != UNATTRIBUTED:
                failures.append(f"{column} {domain}: no power measured")
            elif value > limits[domain]:
                failures.append(f"{column} {domain}: {value:.3f} mW over its budget of {limits[domain]:g} mW")
            else:
                print(f"power_domains: {column} {domain}: {value:.3f} mW within {limits[domain]:g} mW")
    for failure in failures:
        print(f"power_domains: {failure}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="")
    parser.add_argument("--odb", default="")
    parser.add_argument("--spef", default="")
    parser.add_argument("--saif", nargs=2, metavar=("IDLE", "WORKLOAD"),
                        help="activity of both windows; without it the dumps already in --out are read")
    parser.add_argument("--budget", default="")
    parser.add_argument("--out", default="build/own_checks/power_domains")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    cells = read_liberty()
    clock_ports = [clock["port"] for clock in json.load(open(os.path.join(ROOT, "design.json")))["clocks"]]
    if arguments.saif:
        for path in (arguments.netlist, arguments.odb, arguments.spef, *arguments.saif):
            if path and not os.path.exists(path):
                fail(f"no {path}")
        os.makedirs(arguments.out, exist_ok=True)
        with ThreadPoolExecutor(2) as pool:
            list(pool.map(lambda pair: dump(*pair, arguments, cells, arguments.threads), zip(RUNS, arguments.saif)))

    results = analyse(arguments.out, clock_ports, cells)
    print_table(results)
    for run in RUNS:
        if results[run]["clock_into_logic"]:
            print(f"power_domains: {run}: clock nets into logic at {', '.join(results[run]['clock_into_logic'][:5])}")

    if arguments.budget:
        if check_budget(results, arguments.budget):
            print(VERDICT)
            return 1
        print("POWER DOMAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
