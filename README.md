# istres-utr

istres-utr is the USB 2.0 tunnel router of a zonal SerDes bridge. It carries four high-speed USB
ports (UTMI+, 60 MHz) across the bridge's 32-bit, 100 MHz serial link to a far zone, with
per-tunnel sequence numbers, go-back-N replay, credits and prefetched IN data, and it forwards
frames for other zones between the link and a through port. It is one flat block on IHP SG13G2:
57,565 cells after synthesis, eight SRAM macros, a 115 MHz core clock on a planned trunk with six
regional clock gates, five asynchronous clocks, and two modes (`func` and scan `shift`).

![routed layout](runs/pictures/signoff6.png)

The picture is the routed layout of signoff-6c (TopMetal1 hidden): the four tunnel slices with
their two-port prefetch macros on top and single-port retransmit macros below, the trunk channel
between the slice columns, the link unit in the east and the proxies along the south edge.

**Status: not signed off.** The RTL was frozen at 63b2133 and changed after freeze for the
findings of the first full pass (signoff-5) and of later tests, each with its reason in
[runs/rtl_changes.rst](runs/rtl_changes.rst). The outline is frozen at 2489.76 x 1659.84 um. The
first layout of the changed RTL is signoff-6 ([runs/signoff6.rst](runs/signoff6.rst)). Its
`make signoff` from a clean checkout of 9b86868 stopped in the ECO stage's shift round, where the
router broke four double-width trunk nets. The chain was continued from its databases (signoff-6b)
and the three trunk nets that a second routing pass had left open were routed again in a fresh
session (signoff-6c). On signoff-6c the sign-off command passed slack (setup and hold in both modes
at every corner), clocks, routing, antenna, DRC, LVS, parasitics and crossings, and failed
electrical on one pin. Idle power is 19.4% of full load against 18%. The own clock report met every target in `func` and missed the `test_clk` skew in
`shift` by 2 ps. No run of record exists yet, since no uninterrupted `make signoff` has reached
the end, and the ECO chain still breaks the trunk. Since signoff-6 the framer drops the rest of a
frame that a `link_tx_rst_n` cuts, for a bench step that failed on the RTL of signoff-6. Open items
are listed below and in [signoff/pending](signoff/pending), and the runs in
[runs/runs.rst](runs/runs.rst).

## Targets and results

| Target | Goal | Result | Run, commit |
| --- | --- | --- | --- |
| Throughput (`frame_cycles` of a 512-byte frame) | at most 134 | 134 | bench `test=workload`, 23489f8 |
| Bench | every run passes | 12 of 12 (19 items), `thru_in_ready` low at most 159 cycles in `test=through` against 165, `thru_out_ready` low at most 12 | `signoff run --only lock,design,bench,coverage,mutants`, 70a6a71 |
| Proxy answer latency | at most 8 `utmi_clk` cycles | 7 on every port, 3,993 answers over the twelve runs | `signoff run --only lock,design,bench,mutants`, 23489f8 |
| Mutants | 26 of 30 general, 14 of 20 control | 27 and 17 | `signoff run --only lock,design,bench,coverage,mutants`, 70a6a71 |
| Code coverage | 90% of lines and branches | 99.33% and 98.98% | `signoff run --only lock,design,bench,coverage,mutants`, 70a6a71 |
| Cells | about 61,600 as corrected after the first full pass (ceiling 64,000) | 57,565 at `EP_CONTEXTS` = 8 (signoff-6); 57,615 with the framer change (15,759 flops) | signoff-6 (synth-7 netlist), 9b86868; CI trial of 4ae5b94 |
| Die area | at most 4,132,604 um2 | 4,132,603 um2 (2489.76 x 1659.84 um) | signoff-6, 9b86868 |
| Utilization at floorplan | 56% within one point | 56.70% (floorplan stage); 56.81% (`check-floorplan`) | signoff-6, 9b86868; synth-7, d4224a2 |
| core_clk setup at placement (slow corner) | within 5% of the period | +0.058 ns, every clock met | signoff-6, 9b86868 |
| Overflow at global route | 0 | 0, setup and hold met at slow and fast | signoff-6, 9b86868 |
| Insertion delay, every clock | at most 2.7 ns | routed, slow corner: core_clk 2.606, utmi_clk 2.549, hclk 2.431, link_tx_clk 2.394, link_rx_clk 2.382 ns (`make clock-report`) | signoff-6c, c5174d9 |
| Skew, every clock | at most 0.6 ns | routed, slow: core_clk 0.498, utmi_clk 0.544 ns, the others at most 0.329 ns; `test_clk` in `shift` 0.602 ns (not met) | signoff-6c, c5174d9 |
| Regional gate arrivals | within 150 ps | 0.706 to 0.808 ns slow (101 ps), 61 ps fast | signoff-6c, c5174d9 |
| core_clk flops behind a regional gate | at least 85% | 93.1% (6,156 of 6,611) | signoff-6c, c5174d9 |
| core_clk trunk | Metal4 and Metal5 at double width and spacing | 15 trunk nets on the double-width rule, 97.7 to 99.0% of each branch's wire on Metal4 and Metal5 (`make trunk-record`) | signoff-6c, c5174d9 |
| Setup and hold, routed, both modes, every corner | slack at least 0 | met: worst setup +0.321 ns, worst hold +0.030 ns (sign-off slack, 42 of 42 items) | signoff-6c, c5174d9 |
| Electrical | no slew, capacitance or fanout miss | one capacitance miss: `u_prefetch_buf2.u_macro/B_DOUT[2]` 66.83 fF against 64 fF at the slow corner (not met) | signoff-6c, c5174d9 |
| Clock pin slew | at most 150 ps at typical | met (sign-off clocks, 22 of 22 items) | signoff-6c, c5174d9 |
| Routing | no router violation, no open, no antenna | met on signoff-6c; signoff-6b had three trunk nets open after the ECO's second routing pass (not met in the chain) | signoff-6c and signoff-6b, c5174d9 and de889dd |
| DRC and LVS | clean | clean on signoff-6c (3 of 3 drc items, 11 of 11 lvs items); signoff-6b failed both on the open trunk nets | signoff-6c, c5174d9 |
| Clock gates closed in idle, opened by each wake source | every gate | 12 gates and the FIFO rows, 46 wake steps (`make clock-gates`) | CI trial of d4224a2 |
| Scan shift through every chain, final netlist | every flop on a chain, flushed | 15,757 flops on 10 chains, all flushed (`make scan-flush`) | signoff-6b, de889dd |
| TopMetal2 shapes in the GDS | none | none (`make count-topmetal2`) | signoff-6c, c5174d9 |
| Idle standard-cell power | at most 18% of full load | 19.4% (idle 10.315 mW, full load 53.079 mW of standard cells, typical corner, flow's SPEF, bench idle run and sustained workload; SRAM 0.003 and 3.222 mW apart) (not met); over the per-domain budget: `core_clk` trunk 4.605 mW idle against 3.4, `hclk` 1.280 against 0.75 | signoff-6c, c5174d9 |
| Static IR drop | at most 3% per rail | passed (sign-off ir) from the TopMetal2 feed points (407 VDD and 380 VSS points) | signoff-6b, de889dd |
| Sign-off in both modes at both corners | SIGNOFF PASS | not reached: no uninterrupted run; signoff-6b failed routing, lvs, parasitics (the open trunk nets), electrical and crossings (since listed); signoff-6c, the checks run on it, failed electrical only | signoff-6b, signoff-6c |

What is open, with its figure, is in [signoff/pending](signoff/pending). The causes and next steps
are in [runs/signoff6.rst](runs/signoff6.rst).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `istres_utr.sv` is the top |
| `tb/`, `model/reference.sv` | self-checking top-level testbench and its far-zone reference model |
| `model/*.m` | Murphi models of the link protocol and the tunnel pipeline |
| `constraints/` | SDC for `func` and `shift`, UTMI pin order |
| `flow/` | Yosys synthesis and the OpenROAD flow, one Tcl file per stage, driven by make |
| `scripts/` | the project's own checks (floorplan, clock report, scan flush, four-state reset, reset domains, power ratio and power by clock domain, TopMetal2, clock gate probes, hand-off views) and the IR feed points |
| `signoff/` | sign-off configuration, locked limits, pending list, own-check targets |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, protocol models, verification |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs that each own check must reject, protocol model cases |

## Building and testing

The test command is

    make ci

It runs the sign-off command on the design description, the testbench, code coverage and the
mutants, the clock gate probes and the gate-dual check with their bad cases, then synthesis,
floorplan and placement, the early sign-off on the placed database, and the floorplan check with
its bad case. It prints one line `N passed, N failed, N listed misses`. A step that fails under a
row of its own name in `signoff/pending` is a listed miss, printed with the row's reason, and does
not fail CI. A trial on a fresh clone of 4ae5b94 with `CI=true` and an empty home folder printed `10 passed,
0 failed, 0 listed misses` in 90 minutes while other runs shared the machine, most of it placement
(core_clk +0.005 ns, `check-floorplan` 56.81%). `make signoff` rebuilds everything
to GDS and runs every check of the sign-off command in both modes, then the project's own checks.
It takes hours. `make clock-report` and `make trunk-record` give the clock trees and the trunk as built, and `make handoff` writes the integrator's views to `build/handoff/` (about 5 minutes from
the final database), `make check-handoff` reads them back as the chip would, and `make model`
runs the protocol models (outside CI). Stages are redone only when the content of their inputs
changes. Thread counts are pinned by `NUM_THREADS` (8 by default).

## Tools

- `signoff`, the machine's sign-off command (version 1.6d). Only `SIGNOFF PASS` from it counts as
  signed off, and the project does not repeat its checks.
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP SG13G2
  kit in `$PDK_ROOT`, `$FLOW_HOME` (only its GDS streaming script is called at run time), `jq`.
- `rumur` from Debian for `make model`.
