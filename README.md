# istres-utr

istres-utr is the USB 2.0 tunnel router of a zonal SerDes bridge. It carries four high-speed USB
ports (UTMI+, 60 MHz) across the bridge's 32-bit, 100 MHz serial link to a far zone, with
per-tunnel sequence numbers, go-back-N replay, credits and prefetched IN data, and it forwards
frames for other zones between the link and a through port. It is one flat block on IHP SG13G2:
60,352 cells after synthesis, eight SRAM macros, a 115 MHz core clock on a planned trunk with six
regional clock gates, five asynchronous clocks, and two modes (`func` and scan `shift`).

![placed layout](runs/pictures/place.png)

The picture is the placed design (run place-3 in [runs](runs/runs.rst)): the four tunnel slices
with their two-port prefetch macros on top and single-port retransmit macros below, the trunk
channel between the slice columns, the link unit in the east and the proxies along the south edge.

**Status: not signed off.** The design is placed on its frozen outline with every clock met at
placement, and a first routed layout and GDS exist (run route-1), with timing and clock targets
still missed. Open items are listed below and in
[signoff/pending](signoff/pending).

## Targets and results

| Target | Goal | Result | Run, commit |
| --- | --- | --- | --- |
| Throughput (`frame_cycles` of a 512-byte frame) | at most 134 | 134 | bench `test=workload`, 56bdb79 |
| Cells | near 32,000 (ceiling 64,000) | 60,352 at `EP_CONTEXTS` = 8 | synth-2, e09bbda |
| Utilization at floorplan | 56% | 56.09% (die 2489.76 x 1659.84 um) | place-3, 60b7a07 |
| core_clk setup at placement (slow corner) | within 5% of the period | +0.022 ns | place-3, 35e19fa |
| Overflow at global route estimate | 0 | 0 | place-3, 35e19fa |
| Insertion delay, every clock | at most 2.7 ns | core_clk 3.743 ns, utmi_clk 2.879 ns (slow); others at most 1.629 ns (not met) | route-1, f883b46 |
| Skew, every clock | at most 0.6 ns | core_clk 1.181 ns, utmi_clk 1.071 ns (slow); others at most 0.596 ns (not met) | route-1, f883b46 |
| Regional gate arrivals | within 150 ps | 141 ps slow, 129 ps fast | route-1, f883b46 |
| core_clk flops behind a regional gate | at least 85% | 98.0% | route-1, f883b46 |
| Setup at the slow corner, routed | slack at least 0 | -4.834 ns on core_clk (not met) | route-1, f883b46 |
| Routing | no overflow, no router violation, no antenna | 0, 0, 0 | route-1, f883b46 |
| TopMetal2 shapes in the GDS | none | none | route-1, f883b46 |
| Idle standard-cell power | at most 18% of full load | 20.2%, placed netlist without clock tree or parasitics (an estimate, not met) | power-ratio on place-3 |
| Static IR drop | at most 3% per rail | not yet run | |
| Sign-off in both modes at both corners | SIGNOFF PASS | not reached: slack, electrical and clocks fail on route-1, decks not yet run | route-1 |

What is open, with its figure, is in [signoff/pending](signoff/pending):
the mutant bars, the through-port bench run, the routed timing, electrical and clock misses, the
clock report and the power ratio. The routed run's causes and the next steps are in
[runs/route1.rst](runs/route1.rst).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `istres_utr.sv` is the top |
| `tb/`, `model/reference.sv` | self-checking top-level testbench and its far-zone reference model |
| `model/*.m` | Murphi models of the link protocol and the tunnel pipeline |
| `constraints/` | SDC for `func` and `shift`, UTMI pin order |
| `flow/` | Yosys synthesis and the OpenROAD flow, one Tcl file per stage, driven by make |
| `scripts/` | the project's own checks (floorplan, clock report, scan flush, four-state reset, power ratio, TopMetal2) |
| `signoff/` | sign-off configuration, locked limits, pending list, own-check targets |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, protocol models, verification |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs that each own check must reject, protocol model cases |

## Building and testing

The test command is

    make ci

It runs the sign-off command on the design description, the testbench and the mutants, then
synthesis, floorplan and placement, the early sign-off on the placed database, and the floorplan
check with its bad case. It prints one line `N passed, N failed`. `make signoff` rebuilds everything
to GDS and runs every check of the sign-off command in both modes, then the project's own checks.
It takes hours. `make handoff` writes the integrator's views to `build/handoff/`, and `make model`
runs the protocol models (outside CI). Stages are redone only when the content of their inputs
changes. Thread counts are pinned by `NUM_THREADS` (8 by default).

## Tools

- `signoff`, the machine's sign-off command (version 1.6d). Only `SIGNOFF PASS` from it counts as
  signed off, and the project does not repeat its checks.
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP SG13G2
  kit in `$PDK_ROOT`, `$FLOW_HOME` (only its GDS streaming script is called at run time), `jq`.
- `rumur` from Debian for `make model`.
