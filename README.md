# istres-utr

istres-utr is the USB 2.0 tunnel router of a zonal SerDes bridge. It carries four high-speed USB
ports (UTMI+, 60 MHz) across the bridge's 32-bit, 100 MHz serial link to a far zone, with
per-tunnel sequence numbers, go-back-N replay, credits and prefetched IN data, and it forwards
frames for other zones between the link and a through port. It is one flat block on IHP SG13G2:
57,565 cells after synthesis, eight SRAM macros, a 115 MHz core clock on a planned trunk with six
regional clock gates, five asynchronous clocks, and two modes (`func` and scan `shift`).

![placed layout](runs/pictures/place6.png)

The picture is the placed design of the RTL after the changes that followed the first full pass
(run place-8 in [runs](runs/runs.rst), synth-6 at f9f5e4e): the four tunnel slices with their
two-port prefetch macros on top and single-port retransmit macros below, the trunk channel between
the slice columns, the link unit in the east and the proxies along the south edge.

**Status: not signed off.** The RTL was frozen at 63b2133 and the outline with it (die 2489.76 x
1659.84 um, 4,132,603 um2). The first full pass, signoff-5 (802addc), ran `make signoff` to a GDS
and a full sign-off run in both modes at every corner, with its detailed routing capped at 13
rounds: SIGNOFF FAIL on the 257 router violations that the cap left in the ingress FIFOs of tunnels
3 and 1 (routing, drc, lvs, antenna), with routed setup (-2.261 ns), hold (-0.103 ns), electrical
and clock pin slew open, idle power at 36.2% of full load and the clock trees over their insertion
and skew targets. Since then the RTL has changed after freeze, each change for a figure of that run
or a design review finding ([runs/rtl_changes.rst](runs/rtl_changes.rst)): clock gates in the
proxies, the receiver and the register block that close in idle, row gates on the FIFO storage,
registered one-hot read selects in the ingress FIFOs, shared crossing-reset halves per port slice,
the through port's source-stop timeout and the through source served after every tunnel frame.
Every bench run passes on it (twelve runs), and the clock gate probes and the gate-dual check pass.
Synthesis gives 57,565 cells (synth-7, d4224a2), the floorplan 56.81%, and placement meets every
clock (core_clk +0.058 ns, place-9). On the netlist before the last area step (synth-6, f9f5e4e)
the global route met setup and hold at both corners with no overflow (grt-4), and detailed routing
without a cap reached 0 router violations in its fifth round and 0 antenna nets (route-4). The flow
has a new ECO stage after routing, whose func and shift rounds on route-4 met hold at both corners
and left one setup endpoint at -0.092 ns, placement groups for the tunnels, and a new clock tree
builder that puts every sink of the five clocks between 2.204 and 2.585 ns at the slow corner at
its tree stage on signoff-5's netlist ([runs/clock_trees.rst](runs/clock_trees.rst)); route-4 still
used the old builder. No sign-off run has been made on the new RTL yet. Open items are listed below
and in [signoff/pending](signoff/pending), and the runs in [runs/runs.rst](runs/runs.rst).

## Targets and results

| Target | Goal | Result | Run, commit |
| --- | --- | --- | --- |
| Throughput (`frame_cycles` of a 512-byte frame) | at most 134 | 134 | bench `test=workload`, 2156796 |
| Scan shift through every chain, final netlist | every flop on a chain, flushed | 15,761 flops on 10 chains, all flushed | signoff-5, 802addc |
| Bench | every run passes | 12 of 12 at 23489f8, `thru_in_ready` low at most 159 cycles in `test=through` against 165; since the next commit `test=reset_sweep` fails in its last step, `link_tx_rst_n` over the start of a frame (verification plan, Resets) | `signoff run --only lock,design,bench,mutants`, 23489f8 |
| Proxy answer latency | at most 8 `utmi_clk` cycles (7 specified) | 7 on every port, 3,993 answers over the twelve runs | `signoff run --only lock,design,bench,mutants`, 23489f8 |
| Mutants | 26 of 30 general, 14 of 20 control | 27 and 17 | `signoff run --only lock,design,bench,mutants`, 23489f8 |
| Code coverage | 90% of lines and branches | 99.33% and 98.98% | `signoff run --only lock,design,bench,coverage`, 23489f8 |
| Cells | about 61,600 as corrected after the first full pass (ceiling 64,000) | 57,565 at `EP_CONTEXTS` = 8 | synth-7, d4224a2 |
| Utilization at floorplan | 56% within one point | 56.81% (`check-floorplan`) | synth-7, d4224a2 |
| core_clk setup at placement (slow corner) | within 5% of the period | +0.058 ns, every clock met | place-9, the CI trial of 082e3aa (synth-7) |
| Overflow at global route | 0 | 0 | grt-4 (synth-6 netlist) |
| Setup at global route (slow corner) | slack at least 0 | no miss on any clock after the second repair round (WNS 0.000 ns) | grt-4 (synth-6 netlist) |
| Hold at global route | slack at least 0 | no miss at the slow and fast corners on any clock (WNS 0.000 ns) | grt-4 (synth-6 netlist) |
| Insertion delay, every clock | at most 2.7 ns | routed, slow corner: core_clk 3.462, utmi_clk 3.159, hclk 2.849, link_rx_clk 2.824 ns (not met); link_tx_clk 2.576 ns | signoff-5, 802addc |
| Skew, every clock | at most 0.6 ns | routed: core_clk 1.656 ns slow and 0.856 ns fast, utmi_clk 1.005 ns slow (not met); the others met | signoff-5, 802addc |
| Regional gate arrivals | within 150 ps | 132 ps slow, 106 ps fast (routed) | signoff-5, 802addc |
| core_clk flops behind a regional gate | at least 85% | 91.4% (6,002 of 6,565, routed) | signoff-5, 802addc |
| Setup at the slow corner, routed | slack at least 0 | -2.261 ns on core_clk, 105 endpoints (sign-off, not met) | signoff-5, 802addc |
| Hold, routed, every corner and mode | slack at least 0 | -0.103 ns (shift, slow), -0.081 ns (fast), 3 to 29 endpoints a corner (sign-off, not met) | signoff-5, 802addc |
| Routing | no overflow, no router violation, no antenna | 0, 257, 35 nets with the route capped at 13 rounds (not met); 0, 0, 0 without a cap | signoff-5, 802addc; signoff-2, 0200bf7 |
| Clock gates closed in idle, opened by each wake source | every gate | 12 gates and the FIFO rows, 46 wake steps (`make clock-gates`) | CI trial of d4224a2 |
| TopMetal2 shapes in the GDS | none | none | signoff-5, 802addc |
| Idle standard-cell power | at most 18% of full load | 36.2% on signoff-5's final netlist with parasitics (not met; clock power 17.7 of 26.5 mW idle); the budget estimates 17.4% for the gated RTL, not yet measured | signoff-5, 802addc; power-1 |
| Static IR drop | at most 3% per rail | 0.18% VDD, 0.15% VSS from the TopMetal2 feed points (407 VDD and 380 VSS points) | signoff-5, 802addc |
| Sign-off in both modes at both corners | SIGNOFF PASS | SIGNOFF FAIL: 21 passed; failed routing, drc, lvs, antenna (the capped route), crossings (a stale pending row, since removed) and record (no recorded figures yet, since recorded); open slack, clocks, electrical | signoff-5, 802addc |

What is open, with its figure, is in [signoff/pending](signoff/pending): the routed timing,
electrical and clock misses, the capped route's router, drc, LVS and antenna misses, the clock
report and the power ratio. The routed figures are signoff-5's, on the frozen RTL.
The causes and next steps are in [runs/signoff.rst](runs/signoff.rst),
[runs/rtl_changes.rst](runs/rtl_changes.rst) and [runs/closure.rst](runs/closure.rst).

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
not fail CI. A trial on a fresh clone with an empty home folder took about 80 minutes on the
development machine while other runs shared it, most of it placement. `make signoff` rebuilds everything
to GDS and runs every check of the sign-off command in both modes, then the project's own checks.
It takes hours. `make handoff` writes the integrator's views to `build/handoff/` (about 5 minutes from
the final database), `make check-handoff` reads them back as the chip would, and `make model`
runs the protocol models (outside CI). Stages are redone only when the content of their inputs
changes. Thread counts are pinned by `NUM_THREADS` (8 by default).

## Tools

- `signoff`, the machine's sign-off command (version 1.6d). Only `SIGNOFF PASS` from it counts as
  signed off, and the project does not repeat its checks.
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP SG13G2
  kit in `$PDK_ROOT`, `$FLOW_HOME` (only its GDS streaming script is called at run time), `jq`.
- `rumur` from Debian for `make model`.
