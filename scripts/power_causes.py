#!/usr/bin/env python3
"""Always-on power of istres_utr by cause and clock, from the instance dumps of make power-ratio."""
import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_domains  # noqa: E402

power_domains.VERDICT = "POWER CAUSES FAIL"
CLOCKS = ("core_clk", "utmi_clk", "link_rx_clk", "link_tx_clk", "hclk")

# Tree buffers by the names that flow/cts.tcl gives them
TREE_CAUSES = (
    ("gate pads", re.compile(r"^core_clk_\w+_gate_pad\d*$")),
    ("balance pads", re.compile(r"_subtree_pad\d*$")),
    ("trunk and branch", re.compile(r"^(core_clk_(entry|trunk)_\d+|core_clk_(tunnel\d|link|regs)_\d+|"
                                    r"core_clk_(tunnel\d|link|regs)_free|utmi_clk_(trunk|row\d+|proxy\d|slice\d)_\d+)$")),
    ("root pads", re.compile(r"_pad\d*$")),
    ("leaf levels", re.compile(r"_(l\d+|drive)\d*$")),
)

# Registers on a free clock, by the unit that holds them
SINK_CAUSES = (
    ("reset-handshake flops", re.compile(r"(^u_reset_\w+\.|_reset\.|u_(src|dst|wr|rd)_reset\.)")),
    ("synchronizer flops", re.compile(r"(_sync\.|sync_stage)")),
    ("gate-enable flags", re.compile(r"(^u_clock_control\.|wake|gate_held_q|line_change_q)")),
    ("AHB slave", re.compile(r"^u_reg_block\.(hrdata|haddr|hwrite|hsel|htrans|address|write_q|read_q|"
                             r"bus_|ahb_|data_phase|hready)")),
    ("register file", re.compile(r"^u_reg_block\.")),
)


def clock_of(domain):
    return domain.split("/")[0]


def sink_cause(name):
    for cause, pattern in SINK_CAUSES:
        if pattern.search(name):
            return cause
    return "other free registers"


def tree_cause(name):
    for cause, pattern in TREE_CAUSES:
        if pattern.search(name):
            return cause
    return "other tree cells"


# Root pads at a root below the trunks are shared by every clock in shift,
# but within core_clk and utmi_clk the groups also align with one another.
# The pads that every group of a clock carries only bring that clock to the
# common target, and the rest align the clock's own groups.
def split_root_pads(design):
    counts = defaultdict(lambda: defaultdict(int))
    for name in design.tree:
        match = re.match(r"^(\w+?)_pad\d*$", name)
        if match and tree_cause(name) == "root pads":
            counts[clock_of(design.tree[name])][match.group(1)] += 1
    window = {}
    for clock, groups in counts.items():
        window[clock] = min(groups.values()) if groups else 0
    return counts, window


def classify(design):
    counts, window = split_root_pads(design)
    seen = defaultdict(int)
    causes = {}
    for name in sorted(design.tree, key=lambda item: [int(part) if part.isdigit() else part
                                                      for part in re.split(r"(\d+)", item)]):
        if name in design.behind_gate:
            continue
        cause = tree_cause(name)
        if design.cell(name)["gate"]:
            cause = "gate clock pins"
        elif cause == "root pads":
            group = re.match(r"^(\w+?)_pad\d*$", name).group(1)
            seen[group] += 1
            clock = clock_of(design.tree[name])
            cause = "pads to the common window" if seen[group] <= window[clock] else "pads between groups"
        causes[name] = ("tree", cause)
    for name in design.register_domain:
        if name in design.behind_gate:
            continue
        causes[name] = ("sink", sink_cause(name))
    return causes, window


def table(design, causes):
    result = defaultdict(lambda: defaultdict(lambda: {"count": 0, "own": 0.0, "tree": 0.0}))
    always_on = {name for name in causes}
    for name, (kind, cause) in causes.items():
        for domain, share in (design.shares.get(name) or {power_domains.UNATTRIBUTED: 1.0}).items():
            if domain.startswith("core_clk/") and domain != "core_clk/trunk":
                continue
            entry = result[clock_of(domain)][cause]
            entry["count"] += share
            entry["own"] += share * design.instances[name]["power"]

    # Each free tree cell's power shared among the free sinks below it
    for name, (kind, cause) in causes.items():
        if kind != "tree" or design.cell(name)["gate"]:
            continue
        sinks = []
        stack = [name]
        while stack:
            current = stack.pop()
            for net in design.outputs(current):
                for other, pin in design.loads.get(net, []):
                    if other in design.tree and not design.cell(other)["gate"]:
                        stack.append(other)
                    elif pin in design.cell(other)["clock_pins"]:
                        sinks.append(other)
        for sink in sinks:
            if sink in always_on and causes[sink][0] == "sink":
                domain = max(design.shares.get(sink, {power_domains.UNATTRIBUTED: 1.0}).items(),
                             key=lambda item: item[1])[0]
                result[clock_of(domain)][causes[sink][1]]["tree"] += design.instances[name]["power"] / len(sinks)
    return result


def domain_total(design, clock):
    total = 0.0
    for name, instance in design.instances.items():
        for domain, share in design.shares.get(name, {}).items():
            if clock_of(domain) == clock and (domain == "core_clk/trunk" or not domain.startswith("core_clk/")):
                if not design.cell(name)["macro"]:
                    total += share * instance["power"]
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dumps", required=True, help="folder with idle/ and workload/instances.dump")
    parser.add_argument("--json", default="")
    arguments = parser.parse_args()

    cells = power_domains.read_liberty()
    clock_ports = [clock["port"] for clock in
                   json.load(open(os.path.join(power_domains.ROOT, "design.json")))["clocks"]]
    results = {}
    for run in power_domains.RUNS:
        design = power_domains.Design(os.path.join(arguments.dumps, run, "instances.dump"), cells, clock_ports)
        causes, window = classify(design)
        results[run] = {"table": table(design, causes), "window": window,
                        "totals": {clock: domain_total(design, clock) for clock in CLOCKS}}

    idle = results["idle"]
    full = results["workload"]
    print("Always-on standard cells by cause, mW at the typical corner (own power, and for registers")
    print("their share of the free tree above them, which is also counted in the tree rows)")
    print(f"{'clock':<12} {'cause':<28} {'count':>7} {'idle own':>9} {'idle tree':>10} {'full own':>9}")
    grand = defaultdict(float)
    for clock in CLOCKS:
        rows = idle["table"].get(clock, {})
        order = sorted(rows, key=lambda cause: -rows[cause]["own"])
        listed = 0.0
        for cause in order:
            entry = rows[cause]
            other = full["table"].get(clock, {}).get(cause, {"own": 0.0})
            print(f"{clock:<12} {cause:<28} {entry['count']:>7.0f} {entry['own']:>9.3f} "
                  f"{entry['tree']:>10.3f} {other['own']:>9.3f}")
            listed += entry["own"]
            grand[cause] += entry["own"]
        print(f"{clock:<12} {'always on, listed':<28} {'':>7} {listed:>9.3f}   of the clock's "
              f"{idle['totals'][clock]:.3f} mW in idle")
    print("window pads per group:", ", ".join(f"{clock} {count}" for clock, count in sorted(idle["window"].items())))
    print(f"{'all clocks':<12} {'cause':<28} {'idle own':>17}")
    for cause, value in sorted(grand.items(), key=lambda item: -item[1]):
        print(f"{'all clocks':<12} {cause:<28} {value:>17.3f}")
    print(f"{'all clocks':<12} {'total':<28} {sum(grand.values()):>17.3f}")
    if arguments.json:
        json.dump({run: {"table": {clock: dict(rows) for clock, rows in value["table"].items()},
                         "totals": value["totals"]} for run, value in results.items()},
                  open(arguments.json, "w"), indent=1, sort_keys=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
