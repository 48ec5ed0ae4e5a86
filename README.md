# istres-utr

istres-utr is the USB 2.0 tunnel router of a zonal SerDes bridge. It carries four high-speed USB
ports (UTMI+, 60 MHz) across the bridge's 32-bit, 100 MHz serial link to a far zone, with
per-tunnel sequence numbers, go-back-N replay, credits and prefetched IN data, and it forwards
frames for other zones between the link and a through port. It is one flat block on IHP SG13G2:
63,632 cells after synthesis on main (57,607 in release 1.0), eight SRAM macros, a 115 MHz core
clock on a planned trunk with six regional clock gates, five asynchronous clocks, and two modes
(`func` and scan `shift`).

![routed layout](runs/pictures/signoff11.png)

The picture is the routed layout of signoff-11, main's latest full run (TopMetal1 hidden): the four
tunnel slices with their two-port prefetch macros on top and single-port retransmit macros below,
the trunk channel between the slice columns, the link unit in the east and the proxies along the
south edge.

**Status: release 1.0 is signed off by the sign-off command with one own target missed. Main is
not signed off: its latest full run, signoff-11, misses one sign-off item and one own target.**
The run of record of release 1.0 is signoff-8 ([runs/signoff8.rst](runs/signoff8.rst)): `make
signoff NUM_THREADS=11 RECORD=1` from a clean checkout of 9c07782 with an empty build folder,
uninterrupted, 4 hours 10 minutes. The sign-off command passed all 28 of its checks in both modes
at every corner, and `signoff run --release` on the same build passed with the release bars. Every
own check passed except the idle power ratio, 19.7% of full load against 18%.

Main carries three changes since then. The power recovery shares one reset handshake pair between
all crossings of one pair of clocks and puts more of the register block behind its gate
([runs/rtl_changes.rst](runs/rtl_changes.rst)); signoff-10 measured 16.6% idle power with it. The
mends at the ports make each proxy act as a USB 2.0 high-speed device through attach, bus reset,
suspend and resume, keep its toggles after ClearFeature(ENDPOINT_HALT), SetConfiguration and
SetInterface and across restarts, drop stale control answers, free slots that the host will not
read, answer every SETUP, carry the far zone's hop count, and pace and share the link and the
through port as the specification says (same record, Mends at the ports). The `shift`
constraints time every path between two clock ports against 0.2 ns of skew between them, which
the integration notes give the chip.

Signoff-11 ([runs/signoff11.rst](runs/signoff11.rst)) laid out that RTL and timed it. The
sign-off command passed 27 of its 28 checks in both modes at every corner and failed one item of
slack: output hold in `shift` at the fast corner, four UTMI outputs by up to 4.9 ps, which the
flow's ECO rounds had not seen because they timed both corners in one session. Every own check
passed except the floorplan's utilization and the power ratio, whose gate-level idle run timed out;
run afterwards, it gave 17.2% of full load with the idle `utmi_clk` domain over its budget.
The ECO shift rounds now judge one corner a session, which sign-off does; the layout with that
change has not been run to sign-off yet, so release 1.1 is not made. The outline is frozen at
2489.76 x 1659.84 um, and the mends' 6,500 cells put utilization at floorplan at 58.76% against
56% within one point, listed in [signoff/pending](signoff/pending). The runs are in
[runs/runs.rst](runs/runs.rst).

## Targets and results

Figures are from signoff-11 (layout stages at the content of 965f6dc, sign-off at 31a4abd),
main's latest full run, except where a row names another run. Release 1.0's figures are those
of signoff-8 ([runs/signoff8.rst](runs/signoff8.rst)).

| Target | Goal | Result | Run, commit |
| --- | --- | --- | --- |
| Throughput (`frame_cycles` of a 512-byte frame) | at most 134 | 134 | signoff-11, 31a4abd |
| Bench | every run passes | 19 of 19 items; `thru_in_ready` low at most 158 cycles in `test=through`, `thru_out_ready` low at most 12 | signoff-11, 31a4abd |
| Proxy answer latency | at most 8 `utmi_clk` cycles | 7 on every port, shortest and longest, in every bench run (the bench's note lines) | signoff-11, 31a4abd |
| Mutants | 26 of 30 general, 14 of 20 control | 26 and 17 | signoff-11, 31a4abd |
| Code coverage | 90% of lines and branches | 98.97% and 98.61% | signoff-11, 31a4abd |
| Cells | about 61,600 as corrected after the first full pass (ceiling 64,000) | 63,632 at `EP_CONTEXTS` = 8 after synthesis (sign-off counts 63,624) | signoff-11, 965f6dc |
| Die area | at most 4,132,604 um2 | 4,132,603 um2 (2489.76 x 1659.84 um) | signoff-11, 965f6dc |
| Utilization at floorplan | 56% within one point | 58.76% (not met, listed) | signoff-11, 965f6dc |
| core_clk setup at placement (slow corner) | within 5% of the period | -0.001 ns, every other clock met | signoff-11, 965f6dc |
| Overflow at global route | 0 | 0 | signoff-11, 965f6dc |
| Insertion delay, every clock | at most 2.7 ns | routed, slow corner: core_clk 2.541, hclk 2.417, link_rx_clk 2.365, link_tx_clk 2.319, utmi_clk 2.454 ns (`make clock-report`) | signoff-11, 31a4abd |
| Skew, every clock | at most 0.6 ns | routed, slow: core_clk 0.467, utmi_clk 0.398, the others at most 0.254 ns; all five test clocks in `shift` together 0.485 ns | signoff-11, 31a4abd |
| Regional gate arrivals | within 150 ps | 0.839 to 0.893 ns slow (54 ps), 33 ps fast | signoff-11, 31a4abd |
| core_clk flops behind a regional gate | at least 85% | 95.0% (6,390 of 6,724) | signoff-11, 31a4abd |
| core_clk trunk | Metal4 and Metal5 at double width and spacing | 29 trunk nets of `core_clk` and `utmi_clk` on the double-width rule; 98.2 to 98.8% of the wire from the pin to each regional gate on Metal4 and Metal5, no wire on the default rule (`make trunk-record` of a later commit on signoff-11's database) | signoff-11, 965f6dc |
| Setup and hold, routed, both modes, every corner | slack at least 0 | setup +0.016 ns, hold +0.059 ns, except output hold in `shift` at the fast corner: -0.005 ns on four UTMI outputs (not met) | signoff-11, 31a4abd |
| Electrical | no slew, capacitance or fanout miss | met (19 of 19 items); largest capacitance 56.7 fF against 64 at a prefetch macro output | signoff-11, 31a4abd |
| Clock pin slew | at most 150 ps at typical | 51.8 ps at most | signoff-11, 31a4abd |
| Routing | no router violation, no open, no antenna | 0 router violations, 0 opens of 86,285 nets, 0 antenna nets | signoff-11, 31a4abd |
| DRC and LVS | clean | clean (drc, 862 rules; lvs, 223,965 instances) | signoff-11, 31a4abd |
| Clock gates closed in idle, opened by each wake source | every gate | passed (`make clock-gates`, `make gate-dual`) | signoff-11, 31a4abd |
| Scan shift through every chain, final netlist | every flop on a chain, flushed | passed, 16,224 flops on 10 chains (`make scan-flush`) | signoff-11, 31a4abd |
| Capture between clock ports in `shift` | timed against the chip's skew between the five clock ports | 0.2 ns, given to the chip in the integration notes; met except the four outputs above | signoff-11, 31a4abd |
| TopMetal2 shapes in the GDS | none | none (`make count-topmetal2`) | signoff-11, 31a4abd |
| Hand-off views read back | pins, directions, sides, SDC objects and port timing agree | the views agree; model arcs within 5.2 ps of the routed netlist, worst budget slack +0.649 ns setup and +0.206 ns hold (`make check-handoff`) | signoff-11, 31a4abd |
| Idle standard-cell power | at most 18% of full load | release 1.0: 19.7% (not met). signoff-10 (c6d8f8a, before the port mends): 16.6%. signoff-11: 17.2% (idle 9.111 of 53.064 mW), measured after the run with a longer time-out, with the idle `utmi_clk` domain 2.587 mW over its budget of 2.3 mW | signoff-8, 9c07782; signoff-10, c6d8f8a; signoff-11, 31a4abd |
| Static IR drop | at most 3% per rail | 0.091% VDD, 0.052% VSS (sign-off ir) | signoff-11, 31a4abd |
| Sign-off in both modes at every corner | SIGNOFF PASS | SIGNOFF FAIL on the slack item above, 27 of 28 checks passed. Release 1.0: SIGNOFF PASS, 28 checks, and 29 with `--release` | signoff-11, 31a4abd; signoff-8, 9c07782 |

What is open, with its figure, is in [signoff/pending](signoff/pending). The shift output hold
of signoff-11 is not listed there, because main's flow has changed for it and its next layout
has not reached sign-off; the causes and the change are in [runs/signoff11.rst](runs/signoff11.rst).

## Release

Release 1.0 is built from commit 9c07782, the checkout of the run of record signoff-8. `signoff run
signoff/istres_utr.toml --release` on that run's build gave SIGNOFF PASS (29 checks passed), and
`make handoff` in the same checkout wrote the views that `make check-handoff` read back in
agreement: GDS, LEF abstract, Liberty at the slow, typical and fast corners, the Verilog netlist,
SPEF at each corner, SDC for `func` and `shift`, and the UTMI pin order. Its figures are those of
signoff-8 ([runs/signoff8.rst](runs/signoff8.rst)). The release is signed off by the sign-off
command, but not at every target of the specification: idle standard-cell power is 19.7% of full
load against 18%. `runs/signoff.csv` holds signoff-8's figures (written by `--record`). The
integration notes are in [doc/integration.rst](doc/integration.rst); they describe main, and say
where release 1.0's views differ.

Release 1.1 is not made yet. It is to carry the power recovery and the mends at the ports once a
run of record from one commit passes sign-off and every own check; signoff-11 did not (shift output
hold, power ratio not measured, utilization).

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
CI. A trial on a fresh clone of 41c844a with `CI=true` and an empty home folder printed `9 passed,
0 failed, 1 listed misses` (the floorplan's utilization) in 65 minutes at low priority, beside
routing and sign-off runs on the same machine; the commits after it change the ECO stages, the
power ratio's time-out and the records, which no CI step runs or reads. The testbench's twelve
runs take about 100 s in all, over the 40 s aimed at, because the link-state steps of `test=idle`
need about 6 ms of simulated time.

`make signoff` rebuilds everything to GDS and runs every check of the sign-off command in both
modes beside the project's own checks (`NUM_THREADS=11` fills 15 cores; `RECORD=1` writes
`runs/signoff.csv`). It took 4 hours 10 minutes on signoff-8. `make power-estimate` gives the idle
power ratio on the global-route database with estimated parasitics, to judge a change before
detailed routing. `make clock-report` and `make trunk-record` give the clock trees and the trunk as
built, `make handoff` writes the integrator's views to `build/handoff/` (about 5 minutes from the
final database), `make check-handoff` reads them back as the chip would, and `make model` runs the
protocol models (outside CI). The layout stages are redone only when the content of their inputs
changes; synthesis follows the dates of its sources, so a fresh checkout synthesizes again (the
netlist comes out the same, and the stages after it are kept).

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
