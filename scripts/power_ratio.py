#!/usr/bin/env python3
"""Idle against full-load standard-cell power of istres_utr, from gate-level
runs of the testbench on the final netlist."""
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_domains  # noqa: E402
import scan_flush  # noqa: E402

ROOT = scan_flush.ROOT
RUNS = power_domains.RUNS
power_domains.VERDICT = "POWER RATIO FAIL"
CELLS = power_domains.read_liberty()
WINDOWS = {"idle": ("idle_from_ns", "idle_to_ns"), "workload": ("load_from_ns", "load_to_ns")}
MIN_ANNOTATED = 95.0
PARENTHESIS = re.compile(r"(?<!\\)[()]")
BRACKET = re.compile(r"(?<!\\)([\[\]])")


def fail(message):
    print(f"power_ratio: {message}")
    print("POWER RATIO FAIL")
    sys.exit(1)


# Gate-level testbench
def build(netlist, out_dir, threads):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    bench = design["bench"]
    packages = [os.path.join(ROOT, name) for name in design["files"]
                if re.search(r"^\s*package\b", open(os.path.join(ROOT, name)).read(), re.M)]
    sources = [scan_flush.build_models(out_dir), os.path.join(ROOT, "scripts/scan_flush.v"),
               *scan_flush.SRAM_MODELS, *packages, os.path.abspath(netlist),
               *[os.path.join(ROOT, name) for name in bench["files"]],
               os.path.join(ROOT, "scripts/power_ratio.sv")]

    # The build takes about a quarter of an hour, so it is kept while its
    # sources are unchanged.
    digest = hashlib.sha256()
    for source in sources:
        digest.update(source.encode())
        digest.update(open(source, "rb").read())
    obj_dir = os.path.abspath(os.path.join(out_dir, "obj"))
    stamp = os.path.join(obj_dir, "sources.sha256")
    binary = os.path.join(obj_dir, "Vistres_utr_tb")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        return binary

    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-O1", "-fno-inline", "-j", str(threads), "--top-module", bench["top"], "--Mdir", obj_dir, *sources]
    with open(os.path.join(out_dir, "verilator.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"Verilator build failed, see {out_dir}/verilator.log")
    open(stamp, "w").write(digest.hexdigest())
    return binary


# The idle run walks every port through the link states, about 6 ms of
# simulated time, which took more than an hour on the netlist of signoff-11.
SIMULATION_TIMEOUT = 4 * 3600


def simulate(binary, run, out_dir, period_ns, window=None):
    run_dir = os.path.join(out_dir, run)
    os.makedirs(run_dir, exist_ok=True)
    command = [binary, f"+test={run}", f"+period_ns={period_ns}"]
    if window:
        command += [f"+power_from_ns={window[0]}", f"+power_to_ns={window[1]}"]
    try:
        result = subprocess.run(command, cwd=run_dir, capture_output=True, text=True, timeout=SIMULATION_TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"{run}: simulation timed out after {SIMULATION_TIMEOUT} s")
    log = result.stdout + result.stderr
    log_name = "window.log" if window else "simulation.log"
    open(os.path.join(run_dir, log_name), "w").write(log)
    if "BENCH FAIL" in log or (not window and "BENCH PASS" not in log):
        fail(f"{run}: the testbench did not pass on this netlist, see {run_dir}/{log_name}")
    if window and "POWER WINDOW" not in log:
        fail(f"{run}: the run ended before its window closed, see {run_dir}/{log_name}")
    return log


def bench_window(run, log):
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", log, re.M))
    names = WINDOWS[run]
    if not all(name in figures for name in names):
        fail(f"{run}: the run printed no FIGURE {' or '.join(names)}")
    return tuple(float(figures[name]) for name in names)


# Activity file of the window
# Verilator's SAIF holds the whole testbench, counts time before $dumpvars as
# T0 and leaves the brackets of escaped netlist names bare. OpenSTA reads one
# top instance only, so the design's subtree is kept and the rest is mended.
def window_saif(source, target, start_ns, end_ns):
    start = int(round(start_ns * 1000))
    end = int(round(end_ns * 1000))
    kept = []
    depth = 0
    path = []
    keep_depth = None
    header = True
    with open(source) as lines:
        for line in lines:
            stripped = line.strip()
            instance = re.match(r"\(INSTANCE (\S+)", stripped)
            if instance is not None:
                header = False
                path.append((depth, instance.group(1)))
                if [name for _, name in path] == ["istres_utr_tb", "dut"]:
                    keep_depth = depth
                    kept.append(" (INSTANCE istres_utr_tb\n")
            if header:
                if stripped.startswith("(TIMESCALE") and stripped != "(TIMESCALE 1ps)":
                    fail(f"{source}: {stripped}, expected 1ps")
                if stripped.startswith("(DURATION"):
                    line = f"(DURATION {end - start})\n"
                kept.append(line)
            elif keep_depth is not None:
                line = re.sub(r"\(T0 (\d+)\)", lambda match: f"(T0 {int(match.group(1)) - start})", line)
                kept.append(BRACKET.sub(r"\\\1", line))
            for parenthesis in PARENTHESIS.findall(line):
                depth += 1 if parenthesis == "(" else -1
            while path and depth <= path[-1][0]:
                path.pop()
            if keep_depth is not None and depth <= keep_depth:
                keep_depth = None
                kept.append(" )\n")
    if " (INSTANCE istres_utr_tb\n" not in kept:
        fail(f"{source}: no istres_utr_tb/dut instance")
    kept.append(")\n")
    open(target, "w").writelines(kept)


# Power at the typical corner
# The session also dumps every instance's power for the breakdown by domain.
def power(run, saif, arguments):
    log_path = os.path.join(arguments.out, run, "power.log")
    power_domains.dump(run, saif, arguments, CELLS, 2)
    text = open(log_path).read()
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{group}\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
        if match is None:
            fail(f"{run}: no {group} line in {log_path}")
        groups[group] = float(match.group(1)) * 1000.0
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if annotated is None or unannotated is None:
        fail(f"{run}: no activity annotation in {log_path}")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    groups["annotated"] = 100.0 * int(annotated.group(1)) / pins
    groups["parasitics"] = "no parasitics" not in text
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--odb", default="")
    parser.add_argument("--spef", default="")
    parser.add_argument("--estimate", choices=("global_routing", "placement"),
                        help="estimate parasitics on --odb instead of reading a SPEF")
    parser.add_argument("--out", default="build/own_checks/power_ratio")
    parser.add_argument("--limit", type=float, default=float(os.environ.get("POWER_RATIO_LIMIT", "18")))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", default=os.path.join(ROOT, "scripts/power_budget.toml"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    for path in (arguments.netlist, arguments.odb, arguments.spef):
        if path and not os.path.exists(path):
            fail(f"no {path}")
    if arguments.estimate and (arguments.spef or not arguments.odb):
        fail("--estimate needs --odb and no --spef")
    os.environ["POWER_ESTIMATE"] = arguments.estimate or ""
    period_ns = json.load(open(os.path.join(ROOT, "design.json")))["clocks"][0]["period_ns"]

    binary = build(arguments.netlist, arguments.out, arguments.threads)

    # Whole runs first, for their verdicts and windows, then the windows again
    # with the activity dumped
    with ThreadPoolExecutor(2) as pool:
        logs = dict(zip(RUNS, pool.map(lambda run: simulate(binary, run, arguments.out, period_ns), RUNS)))
    windows = {run: bench_window(run, logs[run]) for run in RUNS}
    with ThreadPoolExecutor(2) as pool:
        list(pool.map(lambda run: simulate(binary, run, arguments.out, period_ns, windows[run]), RUNS))

    saif_files = {}
    for run in RUNS:
        saif_files[run] = os.path.join(arguments.out, run, "window.saif")
        window_saif(os.path.join(arguments.out, run, "activity.saif"), saif_files[run], *windows[run])
    with ThreadPoolExecutor(2) as pool:
        results = dict(zip(RUNS, pool.map(lambda run: power(run, saif_files[run], arguments), RUNS)))

    # Standard cells are every group but the macros and pads.
    kind = f"{arguments.estimate} estimate" if arguments.estimate else "extracted"
    print(f"power_ratio: {arguments.netlist}, typical corner, "
          f"{kind + ' parasitics' if results['idle']['parasitics'] else 'without parasitics'}")
    print(f"{'run':<9} {'window ns':>19} {'annotated':>9} {'sequential':>10} {'combinat.':>10} "
          f"{'clock':>8} {'macro':>8} {'std cells':>9}  mW")
    for run in RUNS:
        start_ns, end_ns = windows[run]
        group = results[run]
        group["standard"] = group["Total"] - group["Macro"] - group["Pad"]
        print(f"{run:<9} {start_ns:>9.0f}-{end_ns:<9.0f} {group['annotated']:>8.1f}% "
              f"{group['Sequential']:>10.3f} {group['Combinational']:>10.3f} {group['Clock']:>8.3f} "
              f"{group['Macro']:>8.3f} {group['standard']:>9.3f}")

    # Pins that the SAIF misses would take OpenSTA's default activity.
    thin = [run for run in RUNS if results[run]["annotated"] < MIN_ANNOTATED]
    if thin:
        fail(f"activity covers under {MIN_ANNOTATED:g}% of the pins in {', '.join(thin)}")

    ratio = 100.0 * results["idle"]["standard"] / results["workload"]["standard"]
    print(f"FIGURE power_idle_pct {ratio:.1f}")
    print(f"power_ratio: idle is {ratio:.1f}% of full-load standard-cell power, limit {arguments.limit:g}%")

    # Each clock domain against its budget
    clock_ports = [clock["port"] for clock in json.load(open(os.path.join(ROOT, "design.json")))["clocks"]]
    domains = power_domains.analyse(arguments.out, clock_ports, CELLS)
    power_domains.print_table(domains)
    over = power_domains.check_budget(domains, arguments.budget)
    if over:
        print(f"power_ratio: {len(over)} domain figures over the budget of {arguments.budget}")

    if ratio > arguments.limit or over:
        print("POWER RATIO FAIL")
        return 1
    print("POWER RATIO PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
