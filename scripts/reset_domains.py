#!/usr/bin/env python3
"""Reset-domain check: no flop is cleared asynchronously by the reset of another clock domain."""
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

DOMAINS = {
    "core_clk": "core_rst_n",
    "utmi_clk": "utmi_rst_n",
    "link_tx_clk": "link_tx_rst_n",
    "link_rx_clk": "link_rx_rst_n",
    "hclk": "hreset_n",
}

ASYNC_PINS = {
    "$adff": ["ARST"], "$adffe": ["ARST"], "$aldff": ["ALOAD", "AD"], "$aldffe": ["ALOAD", "AD"],
    "$dffsr": ["SET", "CLR"], "$dffsre": ["SET", "CLR"],
}
PLAIN_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch", "$adlatch", "$dlatchsr"}
MEMORIES = {"$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}
CLOCK_GATE_CELLS = {"sg13g2_slgcp_1": "CLK"}

KIT_STUBS = [
    ("sg13g2_slgcp_1", "libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
    ("RM_IHPSG13_1P_512x32_c2_bm_bist", "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"),
    ("RM_IHPSG13_2P_512x32_c2_bm_bist", "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"),
]


def kit_stub(name, path):
    # Port declarations only: the kit models carry timing checks that Yosys does not read.
    text = open(path).read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(name), text, re.M)
    if not start:
        raise SystemExit("no module %s in %s" % (name, path))
    header_end = text.index(";", start.end())
    header = text[start.start():header_end + 1]
    declarations = []
    for line in text[header_end + 1:].splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        if re.match(r"(input|output|inout)\b", line):
            declarations.append(line)
        elif declarations:
            break
    return "(* blackbox *)\n%s\n%s\nendmodule\n" % (header, "\n".join(declarations))


def elaborate(design_path, out_dir):
    design = json.load(open(design_path))
    root = os.path.dirname(os.path.abspath(design_path))
    files = [os.path.join(root, name) for name in design["files"]]
    stub_path = os.path.join(out_dir, "kit_stubs.v")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
    with open(stub_path, "w") as stub:
        for name, path in KIT_STUBS:
            stub.write(kit_stub(name, os.path.join(kit, path)))
    netlist_path = os.path.join(out_dir, "netlist.json")
    script = "read_verilog -lib %s; read_slang --top %s %s; hierarchy -top %s; proc; flatten; opt_clean; write_json %s" % (
        stub_path, design["top"], " ".join(files), design["top"], netlist_path)
    log_path = os.path.join(out_dir, "yosys.log")
    with open(log_path, "w") as log:
        status = subprocess.run(["yosys", "-p", script], stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"), timeout=900).returncode
    if status != 0:
        print(open(log_path).read()[-3000:])
        raise SystemExit("yosys failed, see %s" % log_path)
    return json.load(open(netlist_path)), design["top"]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.driver = {}
        self.port_of = {}
        for port_name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.port_of[bit] = port_name
        for cell_name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        if isinstance(bit, int):
                            self.driver[bit] = (cell_name, pin)
        self.name_of = {}
        for net_name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                label = net_name if len(net["bits"]) == 1 else "%s[%d]" % (net_name, index)
                known = self.name_of.get(bit)
                if known is None or (net_name[0] != "$" and (known[0] == "$" or len(label) < len(known))):
                    self.name_of[bit] = label

    def inputs(self, cell_name, pins=None):
        cell = self.cells[cell_name]
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "input" and (pins is None or pin in pins):
                for bit in cell["connections"][pin]:
                    if isinstance(bit, int):
                        yield bit

    def is_flop(self, cell_name):
        kind = self.cells[cell_name]["type"]
        return kind in ASYNC_PINS or kind in PLAIN_FLOPS or kind in MEMORIES

    def reset_sources(self, start_bits):
        """Raw reset ports and synchronisers behind async pins: through gates, and through
        the async pins of the flops met on the way (a reset synchroniser's input cone)."""
        ports = set()
        synchronisers = set()
        seen = set()
        stack = list(start_bits)
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.port_of:
                ports.add(self.port_of[bit])
                continue
            if bit not in self.driver:
                continue
            cell_name, _ = self.driver[bit]
            kind = self.cells[cell_name]["type"]
            if kind in ASYNC_PINS:
                synchronisers.add(self.name_of.get(bit, cell_name))
                stack.extend(self.inputs(cell_name, ASYNC_PINS[kind]))
            elif self.is_flop(cell_name) or not kind.startswith("$"):
                continue
            else:
                stack.extend(self.inputs(cell_name))
        return ports, synchronisers

    def clock_ports(self, bits):
        ports = set()
        seen = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.port_of:
                ports.add(self.port_of[bit])
                continue
            if bit not in self.driver:
                continue
            cell_name, _ = self.driver[bit]
            kind = self.cells[cell_name]["type"]
            if kind in CLOCK_GATE_CELLS:
                stack.extend(self.inputs(cell_name, [CLOCK_GATE_CELLS[kind]]))
            elif kind.startswith("$") and not self.is_flop(cell_name):
                stack.extend(self.inputs(cell_name))
        return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/own_checks/reset_domains")
    parser.add_argument("--show", type=int, default=3, help="flops printed for each failing group")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    data, top = elaborate(arguments.design, arguments.out)
    netlist = Netlist(data["modules"][top])
    reset_domain = {reset: clock for clock, reset in DOMAINS.items()}

    # every flop with an asynchronous clear, set or load
    groups = defaultdict(list)
    checked = 0
    for cell_name, cell in netlist.cells.items():
        pins = ASYNC_PINS.get(cell["type"])
        if not pins:
            continue
        q_bits = cell["connections"].get("Q", [])
        checked += len(q_bits)
        flop = netlist.name_of.get(q_bits[0], cell_name) if q_bits else cell_name
        clocks = netlist.clock_ports(netlist.inputs(cell_name, ["CLK"]))
        domains = {clock for clock in clocks if clock in DOMAINS}
        if len(domains) != 1:
            groups[("clock", ",".join(sorted(clocks)) or "none", "-", "-")].append((flop, len(q_bits)))
            continue
        clock = domains.pop()
        ports, synchronisers = netlist.reset_sources(netlist.inputs(cell_name, pins))
        foreign = sorted(port for port in ports if port in reset_domain and reset_domain[port] != clock)
        if foreign:
            via = ",".join(sorted({re.sub(r"\.sync_stage\d.*$", "", name) for name in synchronisers})) or "direct"
            groups[("reset", clock, ",".join(foreign), via)].append((flop, len(q_bits)))

    report = []
    failing = 0
    for (kind, clock, foreign, via), flops in sorted(groups.items()):
        bits = sum(width for _, width in flops)
        failing += bits
        if kind == "clock":
            report.append("FAIL %d flops without exactly one functional clock (%s)" % (bits, clock))
        else:
            report.append("FAIL %d flops on %s cleared through %s from %s" % (bits, clock, via, foreign))
        for flop, _ in sorted(flops)[:arguments.show]:
            report.append("     %s" % flop)
    if checked == 0:
        report.append("FAIL no flop with an asynchronous reset found")
        failing = 1
    if failing:
        verdict = "%d cleared from another domain, FAIL" % failing
    else:
        verdict = "each cleared only by its own domain's reset, PASS"
    report.append("reset-domains: %d flops with asynchronous reset or set, %s" % (checked, verdict))
    with open(os.path.join(arguments.out, "report.txt"), "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
