# istres-utr

istres-utr is the USB 2.0 tunnel router of a zonal SerDes bridge. It carries four high-speed USB
ports (UTMI+, 60 MHz) across the bridge's 32-bit, 100 MHz serial link to a far zone, with
per-tunnel sequence numbers, go-back-N replay, credits and prefetched IN data, and it forwards
frames for other zones between the link and a through port. It is one flat block on IHP SG13G2:
57,607 cells after synthesis, eight SRAM macros, a 115 MHz core clock on a planned trunk with six
regional clock gates, five asynchronous clocks, and two modes (`func` and scan `shift`).

![routed layout](runs/pictures/signoff7.png)

The picture is the routed layout of signoff-7, the run of record (TopMetal1 hidden): the four
tunnel slices with their two-port prefetch macros on top and single-port retransmit macros below,
the trunk channel between the slice columns, the link unit in the east and the proxies along the
south edge.

**Status: not signed off.** The run of record is signoff-7 ([runs/signoff7.rst](runs/signoff7.rst)):
`make signoff NUM_THREADS=11 RECORD=1` from a clean checkout of 51de029 with an empty build
folder, uninterrupted, 4 hours 27 minutes from synthesis to the last own check. The sign-off command gave
SIGNOFF FAIL: 22 checks passed (slack in both modes at every corner, clocks, bench, gate-level
simulation, equivalence, coverage, mutants, IR drop, power and the rest), and routing, LVS,
parasitics and DRC failed on three double-width trunk nets that the ECO rounds' incremental routes
left open, electrical on one prefetch macro output (64.08 fF against 64), and crossings on a stale
item of the configuration. Continued by hand on its databases, the crossing item and the macro
output are mended (signoff-7c and -7d), and the three trunk nets pass routing, LVS and extraction
once routed again from their guides in a fresh session (signoff-7c); a later incremental round
broke them again (signoff-7d). Every ECO round now routes the trunk nets from their guides; on
signoff-7d's round that gave routing, parasitics, electrical and slack PASS and LVS (signoff-7e,
by hand, one round only). Of the own checks, idle power (19.6% of full load against 18%) and the
`test_clk` skew in `shift` (0.665 ns against 0.6) are missed; the others passed, the hand-off
check among them. The RTL changed after freeze as
listed in [runs/rtl_changes.rst](runs/rtl_changes.rst); the outline is frozen at 2489.76 x 1659.84
um. Open items are listed below and in [signoff/pending](signoff/pending), and the runs in
[runs/runs.rst](runs/runs.rst).

## Targets and results

Figures are from signoff-7 (51de029) unless the row names another run.

| Target | Goal | Result | Run, commit |
| --- | --- | --- | --- |
| Throughput (`frame_cycles` of a 512-byte frame) | at most 134 | 134 | signoff-7 bench, 51de029 |
| Bench | every run passes | 19 of 19 items; `thru_in_ready` low at most 159 cycles in `test=through` against 165, `thru_out_ready` low at most 12 | signoff-7, 51de029 |
| Proxy answer latency | at most 8 `utmi_clk` cycles | 7 on every port, 4,186 answers over the twelve runs | `signoff run --only lock,design,bench`, 209cbb8 |
| Mutants | 26 of 30 general, 14 of 20 control | 27 and 17 | signoff-7, 51de029 |
| Code coverage | 90% of lines and branches | 99.33% and 98.98% | signoff-7, 51de029 |
| Cells | about 61,600 as corrected after the first full pass (ceiling 64,000) | 57,607 at `EP_CONTEXTS` = 8 (sign-off's count) | signoff-7, 51de029 |
| Die area | at most 4,132,604 um2 | 4,132,603 um2 (2489.76 x 1659.84 um) | signoff-7, 51de029 |
| Utilization at floorplan | 56% within one point | 56.70% | signoff-7, 51de029 |
| core_clk setup at placement (slow corner) | within 5% of the period | +0.005 ns, every clock met | signoff-7, 51de029 |
| Overflow at global route | 0 | 0 | signoff-7, 51de029 |
| Insertion delay, every clock | at most 2.7 ns | routed, slow corner: core_clk 2.624, hclk 2.670, link_rx_clk 2.517, link_tx_clk 2.571, utmi_clk 2.483 ns (`make clock-report`, on the database with three trunk nets open) | signoff-7, 51de029 |
| Skew, every clock | at most 0.6 ns | routed, slow: core_clk 0.402, utmi_clk 0.478, the others at most 0.344 ns; `test_clk` in `shift` 0.665 ns (not met) | signoff-7, 51de029 |
| Regional gate arrivals | within 150 ps | 0.638 to 0.760 ns slow (122 ps), 85 ps fast | signoff-7, 51de029 |
| core_clk flops behind a regional gate | at least 85% | 93.1% (6,158 of 6,613) | signoff-7, 51de029 |
| core_clk trunk | Metal4 and Metal5 at double width and spacing | 15 trunk nets on the double-width rule; 98.6 to 98.7% of the wire to the tunnel and register gates on Metal4 and Metal5, 78.5% to the link gate (620 um of its first branch net on Metal3) (`make trunk-record`) | signoff-7, 51de029 |
| Setup and hold, routed, both modes, every corner | slack at least 0 | met: worst setup +0.115 ns, worst hold +0.050 ns (sign-off slack, 42 of 42 items) | signoff-7, 51de029 |
| Electrical | no slew, capacitance or fanout miss | one capacitance miss: `u_prefetch_buf1.u_macro/B_DOUT[29]` 64.08 fF against 64 fF (not met); met on signoff-7d after the macro output buffers | signoff-7, 51de029; signoff-7d, 84432b5 |
| Clock pin slew | at most 150 ps at typical | met (sign-off clocks, 22 of 22 items) | signoff-7, 51de029 |
| Routing | no router violation, no open, no antenna | three trunk nets open (not met); met on signoff-7c with them routed again | signoff-7, 51de029; signoff-7c, 84432b5 |
| DRC and LVS | clean | not met: LVS finds the three open nets, DRC 5 minimum-area markers at their stubs; LVS clean on signoff-7c (DRC not run there) | signoff-7, 51de029; signoff-7c |
| Clock gates closed in idle, opened by each wake source | every gate | passed (`make clock-gates`) | signoff-7, 51de029 |
| Scan shift through every chain, final netlist | every flop on a chain, flushed | passed (`make scan-flush`) | signoff-7, 51de029 |
| TopMetal2 shapes in the GDS | none | none (`make count-topmetal2`) | signoff-7, 51de029 |
| Hand-off views read back | pins, directions, sides, SDC objects and port timing agree | the views agree; model arcs within 4.6 ps of the routed netlist, worst budget slack +0.590 ns setup and +0.141 ns hold (`make check-handoff`, on the database with three trunk nets open) | signoff-7, 51de029 |
| Idle standard-cell power | at most 18% of full load | 19.6% (idle 10.454 mW, full load 53.309 mW of standard cells, typical corner, flow's SPEF, bench idle run and sustained workload; SRAM 0.003 and 3.222 mW apart) (not met); over the per-domain budget: `core_clk` trunk 4.704 mW idle against 3.4, `hclk` 1.268 against 0.75 | signoff-7, 51de029 |
| Static IR drop | at most 3% per rail | 0.053% VDD, 0.055% VSS (sign-off ir) from the TopMetal2 feed points (407 VDD and 380 VSS points) | signoff-7, 51de029 |
| Sign-off in both modes at every corner | SIGNOFF PASS | not reached: SIGNOFF FAIL (routing, lvs, parasitics, drc, electrical, crossings) | signoff-7, 51de029 |

What is open, with its figure, is in [signoff/pending](signoff/pending). The causes and next steps
are in [runs/signoff7.rst](runs/signoff7.rst).

## Release

Release 1.0 is not made: the block is not signed off. The run of record (signoff-7, 51de029)
failed routing, LVS, parasitics, DRC, electrical and crossings, and missed idle power and the
`test_clk` skew in `shift`; `signoff run --release` was not run, since its bars need a passing
run. `runs/signoff.csv` holds signoff-7's figures (written by `--record`).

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
not fail CI. A trial on a fresh clone of 51de029 with `CI=true` and an empty home folder printed `10 passed,
0 failed, 0 listed misses` in 80 minutes at low priority beside the run of record. `make signoff` rebuilds everything
to GDS and runs every check of the sign-off command in both modes beside the project's own checks
(`NUM_THREADS=11` fills 15 cores; `RECORD=1` writes `runs/signoff.csv`). It takes about 4 hours. `make clock-report` and `make trunk-record` give the clock trees and the trunk as built, and `make handoff` writes the integrator's views to `build/handoff/` (about 5 minutes from
the final database), `make check-handoff` reads them back as the chip would, and `make model`
runs the protocol models (outside CI). Stages are redone only when the content of their inputs
changes. Thread counts are pinned by `NUM_THREADS` (8 by default).

## Tools

- `signoff`, the machine's sign-off command (version 1.6d). Only `SIGNOFF PASS` from it counts as
  signed off, and the project does not repeat its checks.
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP SG13G2
  kit in `$PDK_ROOT`, `$FLOW_HOME` (only its GDS streaming script is called at run time), `jq`.
- `rumur` from Debian for `make model`.
