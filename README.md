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
placement, and a first routed layout exists. Open items are listed below and in
[signoff/pending](signoff/pending).

## Targets and results

| Target | Goal | Result | Run, commit |
| --- | --- | --- | --- |
| Throughput (`frame_cycles` of a 512-byte frame) | at most 134 | 134 | bench `test=workload`, 56bdb79 |
| Cells | near 32,000 (ceiling 64,000) | 60,352 at `EP_CONTEXTS` = 8 | synth-2, e09bbda |
| Utilization at floorplan | 56% | 56.09% (die 2489.76 x 1659.84 um) | place-3, 60b7a07 |
| core_clk setup at placement (slow corner) | within 5% of the period | +0.022 ns | place-3, 35e19fa |
| Overflow at global route estimate | 0 | 0 | place-3, 35e19fa |
| Insertion delay, every clock | at most 2.7 ns | see routed run | route-1 |
| Skew, every clock | at most 0.6 ns | see routed run | route-1 |
| Regional gate arrivals | within 150 ps | see routed run | route-1 |
| core_clk flops behind a regional gate | at least 85% | see routed run | route-1 |
| Idle standard-cell power | at most 18% of full load | 20.2%, placed netlist without clock tree or parasitics (an estimate, not met) | power-ratio on place-3 |
| Static IR drop | at most 3% per rail | not yet run | |
| Sign-off in both modes at both corners | SIGNOFF PASS | not yet reached | |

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
