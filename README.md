# istres-utr

istres-utr is the USB 2.0 tunnel router of a zonal SerDes bridge. It carries four high-speed USB
ports (UTMI+, 60 MHz) across the bridge's 32-bit, 100 MHz serial link to a far zone, with
per-tunnel sequence numbers, go-back-N replay, credits and prefetched IN data, and it forwards
frames for other zones between the link and a through port. It is one flat block on IHP SG13G2:
57,607 cells after synthesis in release 1.0, eight SRAM macros, a 115 MHz core clock on a planned trunk with six
regional clock gates, five asynchronous clocks, and two modes (`func` and scan `shift`).

![routed layout](runs/pictures/signoff8.png)

The picture is the routed layout of signoff-8, the run of record (TopMetal1 hidden): the four
tunnel slices with their two-port prefetch macros on top and single-port retransmit macros below,
the trunk channel between the slice columns, the link unit in the east and the proxies along the
south edge.

**Status: release 1.0 is signed off by the sign-off command with one own target missed; main
carries the power recovery that meets it, not yet signed off.** The run of record of release 1.0
is signoff-8 ([runs/signoff8.rst](runs/signoff8.rst)): `make signoff NUM_THREADS=11 RECORD=1` from
a clean checkout of 9c07782 with an empty build folder, uninterrupted, 4 hours 10 minutes. The
sign-off command passed all 28 of its checks in both modes at every corner, and `signoff run
--release` on the same build passed with the release bars. Every own check passed except the idle
power ratio, 19.7% of full load against 18%.

Since then main shares one reset handshake pair between all crossings of one pair of clocks and
puts more of the register block behind its gate ([runs/rtl_changes.rst](runs/rtl_changes.rst),
the specification's Power section). Signoff-9 ([runs/signoff9.rst](runs/signoff9.rst)), the full
run of 2e894be, measured idle power at 16.8% of full load but failed sign-off on setup slack and one
clock pin's slew. Signoff-10 ([runs/signoff10.rst](runs/signoff10.rst)), the full run of c6d8f8a
with the ECO rounds' repairs gated on their own extraction and a reworked clock tree builder,
passed every item of every sign-off check (setup +0.042 ns, hold +0.063 ns, clock pin slew
54.2 ps, DRC and LVS clean) and every own check but one, with idle power at 16.6% of full load.
Its verdict was nevertheless SIGNOFF FAIL, because `signoff/pending` still held the rows for
signoff-9's slack and clock misses and the command fails a row under which nothing fails; those
rows are now gone. Its own clock report missed `utmi_clk` skew, 0.682 ns against 0.6 (and
`test_clk` in `shift`, the same sinks). Main now adds a clock round on the routed database
between the ECO rounds, which on signoff-10's last ECO database brought `utmi_clk` skew to
0.499 ns and `test_clk` in `shift` to 0.554 ns with every clock target met
([runs/clock_trees.rst](runs/clock_trees.rst)); no full run has been made with it yet.
The `shift` constraints now hold `hreset_n` at 1, as the integration notes ask of the chip; no
layout has been timed with them yet.
That skew and the power ratio of release 1.0 are listed in [signoff/pending](signoff/pending). The outline is frozen at 2489.76 x
1659.84 um. The runs are in [runs/runs.rst](runs/runs.rst).

## Targets and results

Figures are from signoff-8 (9c07782), the run of record, except where a row names another run.

| Target | Goal | Result | Run, commit |
| --- | --- | --- | --- |
| Throughput (`frame_cycles` of a 512-byte frame) | at most 134 | 134 | signoff-8, 9c07782 |
| Bench | every run passes | 19 of 19 items; `thru_in_ready` low at most 159 cycles in `test=through` against 165, `thru_out_ready` low at most 12 | signoff-8, 9c07782 |
| Proxy answer latency | at most 8 `utmi_clk` cycles | 7 on every port, shortest and longest, in every bench run (the bench's note lines) | signoff-8, 9c07782 |
| Mutants | 26 of 30 general, 14 of 20 control | 27 and 17 | signoff-8, 9c07782 |
| Code coverage | 90% of lines and branches | 99.33% and 98.98% | signoff-8, 9c07782 |
| Cells | about 61,600 as corrected after the first full pass (ceiling 64,000) | 57,607 at `EP_CONTEXTS` = 8 (sign-off's count) | signoff-8, 9c07782 |
| Die area | at most 4,132,604 um2 | 4,132,603 um2 (2489.76 x 1659.84 um) | signoff-8, 9c07782 |
| Utilization at floorplan | 56% within one point | 56.70% | signoff-8, 9c07782 |
| core_clk setup at placement (slow corner) | within 5% of the period | +0.005 ns, every clock met | signoff-8, 9c07782 |
| Overflow at global route | 0 | 0 | signoff-8, 9c07782 |
| Insertion delay, every clock | at most 2.7 ns | routed, slow corner: core_clk 2.649, hclk 2.670, link_rx_clk 2.517, link_tx_clk 2.578, utmi_clk 2.611 ns (`make clock-report`) | signoff-8, 9c07782 |
| Skew, every clock | at most 0.6 ns | routed, slow: core_clk 0.402, utmi_clk 0.497, the others at most 0.344 ns; `test_clk` in `shift` 0.556 ns | signoff-8, 9c07782 |
| Regional gate arrivals | within 150 ps | 0.689 to 0.786 ns slow (97 ps), 58 ps fast | signoff-8, 9c07782 |
| core_clk flops behind a regional gate | at least 85% | 93.1% (6,158 of 6,613) | signoff-8, 9c07782 |
| core_clk trunk | Metal4 and Metal5 at double width and spacing | 15 trunk nets on the double-width rule, all whole; 98.6 to 98.8% of the wire to the tunnel and register gates on Metal4 and Metal5, 81.4% to the link gate (572 um of its first branch net on Metal3) (`make trunk-record`) | signoff-8, 9c07782 |
| Setup and hold, routed, both modes, every corner | slack at least 0 | met: worst setup +0.215 ns, worst hold +0.061 ns (sign-off slack, 42 of 42 items) | signoff-8, 9c07782 |
| Electrical | no slew, capacitance or fanout miss | met (sign-off electrical, 19 of 19 items); largest capacitance 54.9 fF against 64 at a prefetch macro output | signoff-8, 9c07782 |
| Clock pin slew | at most 150 ps at typical | 114.3 ps at most (sign-off clocks, 22 of 22 items) | signoff-8, 9c07782 |
| Routing | no router violation, no open, no antenna | 0 router violations, 0 opens of 78,200 nets, 0 antenna nets (sign-off routing and antenna) | signoff-8, 9c07782 |
| DRC and LVS | clean | clean (sign-off drc, 862 rules; lvs, 220,082 instances) | signoff-8, 9c07782 |
| Clock gates closed in idle, opened by each wake source | every gate | passed (`make clock-gates`) | signoff-8, 9c07782 |
| Scan shift through every chain, final netlist | every flop on a chain, flushed | passed, 15,759 flops on 10 chains (`make scan-flush`) | signoff-8, 9c07782 |
| TopMetal2 shapes in the GDS | none | none (`make count-topmetal2`) | signoff-8, 9c07782 |
| Hand-off views read back | pins, directions, sides, SDC objects and port timing agree | the views agree; model arcs within 4.6 ps of the routed netlist, worst budget slack +0.619 ns setup and +0.141 ns hold (`make check-handoff`) | signoff-8, 9c07782 |
| Idle standard-cell power | at most 18% of full load | release 1.0: 19.7% (idle 10.481 mW, full load 53.335 mW of standard cells, typical corner, flow's SPEF, bench idle run and sustained workload; SRAM 0.003 and 3.222 mW apart) (not met). Main: 16.6% on signoff-10 (idle 8.558 of 51.690 mW), a run that is not a run of record (stale pending rows, `utmi_clk` skew 0.682 ns) | signoff-8, 9c07782; signoff-10, c6d8f8a |
| Static IR drop | at most 3% per rail | 0.053% VDD, 0.055% VSS (sign-off ir) from the TopMetal2 feed points (407 VDD and 380 VSS points) | signoff-8, 9c07782 |
| Sign-off in both modes at every corner | SIGNOFF PASS | SIGNOFF PASS, 28 checks; with `--release`, SIGNOFF PASS, 29 checks | signoff-8, 9c07782 |

What is open, with its figure, is in [signoff/pending](signoff/pending). The causes and next steps
are in [runs/signoff8.rst](runs/signoff8.rst).

## Release

Release 1.0 is built from commit 9c07782, the checkout of the run of record signoff-8. `signoff run
signoff/istres_utr.toml --release` on that run's build gave SIGNOFF PASS (29 checks passed), and
`make handoff` in the same checkout wrote the views that `make check-handoff` read back in
agreement: GDS, LEF abstract, Liberty at the slow, typical and fast corners, the Verilog netlist,
SPEF at each corner, SDC for `func` and `shift`, and the UTMI pin order. Its figures are the table
above. The release is signed off by the sign-off command, but not at every target of the
specification: idle standard-cell power is 19.7% of full load against 18%, missed on three
attempts, and stays listed in [signoff/pending](signoff/pending). `runs/signoff.csv` holds
signoff-8's figures (written by `--record`). The integration notes are in
[doc/integration.rst](doc/integration.rst).

Release 1.1 is not made yet. It is to carry the power recovery on main once a run of record from
one commit passes sign-off and every own check; signoff-9 did not (slack and clocks), nor did
signoff-10 (two stale pending rows, and the own clock report's `utmi_clk` skew).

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
its bad case. The steps run in four lanes side by side (the function checks, the clock gate probes
with gate-dual, the probes' bad case, and the flow), and each step's output is printed in order at
the end with one line `N passed, N failed, N listed misses`. A step that fails under a row of its
own name in `signoff/pending` is a listed miss, printed with the row's reason, and does not fail
CI. A trial on a fresh clone of 12ffc46 with `CI=true` and an empty home folder printed `10 passed,
0 failed, 0 listed misses` in 40 minutes at low priority, beside a clock round trial on the same
machine (daa09db took 29 minutes the same way beside a sign-off run); the commits after it change
the ECO stages and the records, which no CI step runs or reads.

`make signoff` rebuilds everything to GDS and runs every check of the sign-off command in both
modes beside the project's own checks (`NUM_THREADS=11` fills 15 cores; `RECORD=1` writes
`runs/signoff.csv`). It took 4 hours 10 minutes on signoff-8. `make power-estimate` gives the idle
power ratio on the global-route database with estimated parasitics, to judge a change before
detailed routing. `make clock-report` and `make trunk-record` give the clock trees and the trunk as
built, `make handoff` writes the integrator's views to `build/handoff/` (about 5 minutes from the
final database), `make check-handoff` reads them back as the chip would, and `make model` runs the
protocol models (outside CI). Stages are redone only when the content of their inputs changes.

Thread counts are pinned by `NUM_THREADS` (8 by default), because placement, the clock trees and
the router give other results at another count. Runs repeat exactly only on one machine: a rebuild
of 19507ad on a second machine of the same kind at the same thread count met the same figures
within the record's tolerance (SIGNOFF PASS, setup +0.219 ns, hold +0.059 ns, idle power 19.7%), but
its router and ECO rounds took other steps.

## Tools

- `signoff`, the machine's sign-off command (version 1.6d). Only `SIGNOFF PASS` from it counts as
  signed off, and the project does not repeat its checks.
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP SG13G2
  kit in `$PDK_ROOT`, `$FLOW_HOME` (only its GDS streaming script is called at run time), `jq`.
- `rumur` from Debian for `make model`.
