# istres-utr

istres-utr is the USB 2.0 tunnel router of a zonal SerDes bridge. It carries four high-speed USB
ports (UTMI+, 60 MHz) across the bridge's 32-bit, 100 MHz serial link to a far zone, with
per-tunnel sequence numbers, go-back-N replay, credits and prefetched IN data, and it forwards
frames for other zones between the link and a through port. It is one flat block on IHP SG13G2:
76,558 cells after synthesis on main (63,632 on signoff-12, 57,607 in release 1.0), eight SRAM macros, a 115 MHz core
clock on a planned trunk with six regional clock gates, five asynchronous clocks, and two modes
(`func` and scan `shift`).

![routed layout](runs/pictures/signoff12.png)

The picture is the routed layout of signoff-12, main's latest full run (TopMetal1 hidden): the four
tunnel slices with their two-port prefetch macros on top and single-port retransmit macros below,
the trunk channel between the slice columns, the link unit in the east and the proxies along the
south edge.

**Status: release 1.0 is the latest release. Main's latest full run, signoff-12 at 484b98f, is
signed off by the sign-off command with two own targets missed, utilization at floorplan and the
idle power budget of the `utmi_clk` domain. Its RTL has defects at the ports that lose, double or
corrupt data. Main's RTL mends them and passes the project's bench. Its layout, which release 1.1 is
to come from, has not been finished or signed off: signoff-17 lays out main's RTL to detailed
routing. On signoff-16's routed database, two ECO func rounds of main's flow closed setup and
hold with 20 slew misses left; on signoff-17's the first round was running when this was written.**

Main's RTL over signoff-12 keeps a control write's status answer when the host repeats its last
data packet, checks stale answers of every control endpoint with an entry per endpoint in the
tunnel's SETUP table, and gives SetInterface the OUT endpoints of the named interface in the
device's configuration from a pool of descriptor records, one for each OUT endpoint and
configuration read (2 x `EP_CONTEXTS` a port), whatever the interface numbers, the number of
configurations, the order of the reads and the configuration selected. An OUT endpoint whose
record the full pool dropped is not guessed: SetInterface makes it answer NAK until the next
SetConfiguration, ClearFeature(ENDPOINT_HALT) or bus reset
([runs/rtl_changes.rst](runs/rtl_changes.rst), Mends after signoff-12, SETUP table key and
interface records, and Descriptor records per configuration). A NAK now starts a replay only when
frames are unacknowledged at its ack, so a probe that meets the grant of a new DATA frame no longer
sends that frame twice uncounted by `REPLAYS` (NAK probe at a new DATA grant). Synthesis of main
gives 76,558 cells.

Signoff-15 ([runs/signoff15.rst](runs/signoff15.rst)) lays out main's RTL at the content of
5580c08 with `NUM_THREADS=8`, with the south band and link unit sized for the record pool and the
placer's target density at 0.75, after the bands of signoff-14 made global placement diverge on
this RTL. Placement met every clock (`core_clk` +0.022 ns),
the clock trees left `core_clk` at -0.277 ns after their hold repair, global route ended with 0
overflow, `core_clk` at -0.007 ns and no clock net off the double-width rule, and the detailed
router reached 0 violations in its fourth optimization round; it was stopped in its antenna rounds.

Signoff-17 ([runs/signoff17.rst](runs/signoff17.rst)) lays out 6246dcb, main's RTL with the NAK
mend, from an empty build folder with `NUM_THREADS=8` and the flow of 7882725 up to detailed
routing. Placement left `core_clk` at -0.001 ns, the clock trees 2.146 to 2.589 ns with 0.443 ns
of skew at the slow corner, and global route met every clock with 0 overflow. The router ended with
0 violations and 0 antenna nets. On the flow's extraction of the routed database, 29 `core_clk`
endpoints miss setup, by up to 0.380 ns, in tunnel 2's receive side, behind `sg13g2_buf_1` fanout
buffers of the placement stage at up to 1.17 ns of slew. Its first ECO func round was running when
this README was written and has no result here.

Signoff-16 ([runs/signoff16.rst](runs/signoff16.rst)) rebuilt 7882725 and routed it with 0 router
violations and 1 antenna net. On the flow's extraction of the routed database, 21 `core_clk`
endpoints in the tunnels' ingress miss setup, by up to 0.307 ns. Its ECO func round, which timed the
nets that its repairs change on placement estimates, left -0.469 ns on 29 endpoints once routed
and extracted, so `make signoff` stopped there (-0.467 ns in a clean-checkout run of 7882725). Placement estimates
read the long reset nets of the tunnels' corners at about half their routed load, so the electrical
repair sized its buffers there too small. The round now times those nets on their incremental
global routes. Run on signoff-16's routed database, it left -0.202 ns on 3 endpoints of tunnel 3's
ingress, with hold met, and a second func round on its result left setup and hold met at both
corners (worst `core_clk` endpoint +0.048 ns) with 20 pins over the 1.00 ns slew limit, two of
them the constant `utmi3_xcvr_select[1]` output and its feed buffer. The chain runs a second func
round only after the shift and clock rounds. The first round's own figures read its endpoints met. It times each resized
or new cell where it put it, and legalization, with every unchanged cell locked, then moved some by
tens of um (up to 192.8 um); how much of the difference that explains was not measured. A func round that leaves setup worse than it found it, by more
than 0.05 ns, is discarded: its database is kept beside its output as `.rejected.odb` with its
reports, and its input goes on to the next round, so that the chain reaches sign-off, which then
judges the misses. The round's own part of that path ran on signoff-16's database, and the step of
`flow/eco_round.sh` that passes the input on ran with a stand-in for OpenROAD. The whole path has not
run inside `make`. The chain after the first func round, finish and sign-off have not run on main's
RTL. The last finished layout is signoff-12 at 484b98f.

Signoff-14 ([runs/signoff14.rst](runs/signoff14.rst)) laid out the RTL before the record pool and
was stopped in global route, whose incremental route did not converge around slice 2. Signoff-13
([runs/signoff13.rst](runs/signoff13.rst)), an earlier layout of part of the mends, routed clean
and was stopped in its ECO rounds, whose electrical repair put `sg13g2_buf_1` fanout buffers on the
reset nets, timed on wire-load models. The ECO func round now keeps the extracted figures for
routed nets and leaves `sg13g2_buf_1` out.

Signoff-12 ([runs/signoff12.rst](runs/signoff12.rst)) ran the sign-off as `make signoff
NUM_THREADS=8 RECORD=1` in a checkout of 484b98f. The sign-off command passed all 28 of its checks
in both modes at every corner (SIGNOFF PASS), and `signoff run --release` on the same build passed
with the release bars and the locked limits compared. The run was not made from one clean
checkout: its stages up to detailed routing are signoff-11's and its ECO rounds ran in another
checkout, all with the inputs of 484b98f, whose stage hashes the sign-off run found unchanged, so
it redid no stage. Every own check passed except two. Utilization at floorplan is 58.76% against
56% within one point, in the outline frozen at 2489.76 x 1659.84 um, since the mends at the ports
added about 6,500 cells. The power ratio meets its 18% (17.2% of full load) but fails on the budget
of the idle `utmi_clk` domain in the specification, 2.586 mW against 2.3, from the four link state
machines on the free proxy clock. Both are listed in [signoff/pending](signoff/pending).

Main carries, over release 1.0, the power recovery, which shares one reset handshake pair
between all crossings of one pair of clocks and puts more of the register block behind its gate,
and the mends at the ports ([runs/rtl_changes.rst](runs/rtl_changes.rst)): each proxy acts as a
USB 2.0 high-speed device through attach, bus reset, suspend and resume, keeps its toggles after
ClearFeature(ENDPOINT_HALT), SetConfiguration and SetInterface and across restarts, drops stale
control answers, frees slots that the host will not read, answers every SETUP, carries the far
zone's hop count, and paces and shares the link and the through port as the specification says.
The `shift` constraints time every path between two clock ports against 0.2 ns of skew between
them, which the integration notes give the chip. Release 1.0 is commit 9c07782 with its run of
record signoff-8 ([runs/signoff8.rst](runs/signoff8.rst)), which passed all 28 checks and missed
the idle power ratio (19.7% against 18%). The runs are in [runs/runs.rst](runs/runs.rst).

## Targets and results

Figures are from signoff-12, main's latest full run (stages at the content of 484b98f, sign-off in
a checkout of it), except where a row names another run. Main's RTL has changed since; the rows
that name a later commit or signoff-17 are of main's RTL, and no other figure of it has been
measured yet. Release 1.0's figures are those of signoff-8 ([runs/signoff8.rst](runs/signoff8.rst)).

| Target | Goal | Result | Run, commit |
| --- | --- | --- | --- |
| Throughput (`frame_cycles` of a 512-byte frame) | at most 134 | 134 | signoff-12, 484b98f |
| Bench | every run passes | main: 19 of 19 items, `thru_in_ready` low at most 158 cycles in `test=through`, `thru_out_ready` low at most 12; signoff-12: the same | `signoff run --only lock,design,bench,coverage,mutants` on f8b8ee5; signoff-12, 484b98f |
| Proxy answer latency | at most 8 `utmi_clk` cycles | 7 on every port, shortest and longest, in every bench run (the bench's note lines) | f8b8ee5; signoff-12, 484b98f |
| Mutants | 26 of 30 general, 14 of 20 control | main: 26 and 18 (general survivors 3, 22, 25 and 29, control survivors 100 and 102, [runs/mutants.rst](runs/mutants.rst)); signoff-12: 26 and 17 | f8b8ee5; signoff-12, 484b98f |
| Code coverage | 90% of lines and branches | main: passed (3 of 3 items; the percentages were not read on this run), 99.05% and 98.70% at b7a5577; signoff-12: 98.97% and 98.61% | f8b8ee5 and b7a5577; signoff-12, 484b98f |
| Cells | about 61,600 as corrected after the first full pass (64,000 planned in the locked limits, 96,000 the size check's bound) | main: 76,558 at `EP_CONTEXTS` = 8 after synthesis (76,412 without buffers and ties), over the 64,000; signoff-12: 63,632 (sign-off counts 63,624) | signoff-17, 6246dcb (the RTL of main); signoff-12, 484b98f |
| Die area | at most 4,132,604 um2 | 4,132,603 um2 (2489.76 x 1659.84 um) | signoff-12, 484b98f |
| Utilization at floorplan | 56% within one point | main: 64.24%; signoff-12: 58.76% (not met, listed) | signoff-17, 6246dcb (floorplan stage); signoff-12, 484b98f |
| core_clk setup at placement (slow corner) | within 5% of the period | main: -0.001 ns; signoff-12: -0.001 ns; every other clock met | signoff-17, 6246dcb; signoff-12, 484b98f (stage of signoff-11) |
| Overflow at global route | 0 | main: 0; signoff-12: 0 | signoff-17, 6246dcb; signoff-12, 484b98f (stage of signoff-11) |
| Insertion delay, every clock | at most 2.7 ns | routed, slow corner: core_clk 2.541, hclk 2.417, link_rx_clk 2.365, link_tx_clk 2.319, utmi_clk 2.454 ns (`make clock-report`) | signoff-12, 484b98f |
| Skew, every clock | at most 0.6 ns | routed, slow: core_clk 0.467, utmi_clk 0.399, the others at most 0.254 ns; all five test clocks in `shift` together 0.486 ns | signoff-12, 484b98f |
| Regional gate arrivals | within 150 ps | 0.839 to 0.893 ns slow (54 ps), 33 ps fast | signoff-12, 484b98f |
| core_clk flops behind a regional gate | at least 85% | 95.0% (6,390 of 6,724) | signoff-12, 484b98f |
| core_clk trunk | Metal4 and Metal5 at double width and spacing | 29 trunk nets of `core_clk` and `utmi_clk` on the double-width rule; 98.2 to 98.8% of the wire from the pin to each regional gate on Metal4 and Metal5, no wire on the default rule (`make trunk-record` after the run) | signoff-12, 484b98f |
| Setup and hold, routed, both modes, every corner | slack at least 0 | main: not signed off; after detailed routing, on the flow's extraction, func setup -0.380 ns at the slow corner on 29 `core_clk` endpoints (not met), func hold met; signoff-12: setup +0.016 ns (func, slow), hold +0.040 ns (output hold in `shift`, fast), +0.059 ns on register paths | signoff-17, 6246dcb (ECO func round's figures before it); signoff-12, 484b98f |
| Electrical | no slew, capacitance or fanout miss | met (19 of 19 items); largest capacitance 56.7 fF against 64 at a prefetch macro output | signoff-12, 484b98f |
| Clock pin slew | at most 150 ps at typical | met (clocks, 34 of 34 items) | signoff-12, 484b98f |
| Routing | no router violation, no open, no antenna | 0 router violations, 0 opens of 86,292 nets, 0 antenna nets | signoff-12, 484b98f |
| DRC and LVS | clean | clean (drc, 862 rules; lvs, 223,980 instances) | signoff-12, 484b98f |
| Clock gates closed in idle, opened by each wake source | every gate | passed (`make clock-gates`, `make gate-dual`) | signoff-12, 484b98f |
| Scan shift through every chain, final netlist | every flop on a chain, flushed | passed, 16,224 flops on 10 chains (`make scan-flush`) | signoff-12, 484b98f |
| Capture between clock ports in `shift` | timed against the chip's skew between the five clock ports | 0.2 ns, given to the chip in the integration notes; met | signoff-12, 484b98f |
| TopMetal2 shapes in the GDS | none | none (`make count-topmetal2`) | signoff-12, 484b98f |
| Hand-off views read back | pins, directions, sides, SDC objects and port timing agree | the views agree; model arcs within 5.2 ps of the routed netlist, worst budget slack +0.649 ns setup and +0.205 ns hold (`make check-handoff`) | signoff-12, 484b98f |
| Idle standard-cell power | at most 18% of full load | 17.2% (idle 9.110 of 53.063 mW); the idle `utmi_clk` domain 2.586 mW over its budget of 2.3 mW (not met, listed). Release 1.0: 19.7% | signoff-12, 484b98f; signoff-8, 9c07782 |
| Static IR drop | at most 3% per rail | 0.092% VDD, 0.052% VSS (sign-off ir) | signoff-12, 484b98f |
| Sign-off in both modes at every corner | SIGNOFF PASS | SIGNOFF PASS, 28 checks; `--release` 30 passed | signoff-12, 484b98f |

What is open, with its figure, is in [signoff/pending](signoff/pending).

## Release

| Release | Commit | Run of record | Sign-off | Own targets missed |
| --- | --- | --- | --- | --- |
| 1.0 | 9c07782 | signoff-8 ([runs/signoff8.rst](runs/signoff8.rst)) | SIGNOFF PASS, 28 checks; `--release` 29 passed | idle power 19.7% of full load against 18% |

Release 1.0 is built from commit 9c07782, the checkout of its run of record signoff-8, made
uninterrupted from an empty build folder. `signoff run signoff/istres_utr.toml --release` on that
run's build passed, and `make handoff` in the same checkout wrote the views that `make
check-handoff` read back in agreement: GDS, LEF abstract, Liberty at the slow, typical and fast
corners, the Verilog netlist, SPEF at each corner, SDC for `func` and `shift`, and the UTMI pin
order. Its views have neither the port behaviour nor the test clock skew of main; the integration
notes ([doc/integration.rst](doc/integration.rst)) describe main and say where release 1.0's views
differ.

Release 1.1 is not made. Signoff-12 at 484b98f is signed off and its views passed the hand-off
check, but its RTL loses a control write's status answer, passes stale answers beyond four devices
and on control endpoints other than 0, and doubles a repeated OUT after SetInterface. Main's RTL
mends these ([runs/rtl_changes.rst](runs/rtl_changes.rst)), and release 1.1 is to come from its
layout, which is not finished (signoff-17 is routed, and no func round has yet met setup). The mends bring synthesis to 76,558 cells, over the
64,000 that the locked limits plan and within the size check's bound of 96,000.
`runs/signoff.csv` holds signoff-12's figures, written by that run.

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
CI. A trial on a fresh clone of 861e946 with `CI=true` and an empty home folder printed `9 passed,
0 failed, 1 listed misses` (the floorplan's utilization) in 59 minutes, at low priority beside a
layout run on the same machine; the commits after it change only the run records, the documents
and this README. The testbench's runs took 100 to 109 s in all in this round's checks, each beside
layout runs, over the 40 s aimed at; the link-state steps of `test=idle` need about 6 ms of
simulated time, and `test=proxy` now reads up to five configuration descriptors on each port.

`make signoff` rebuilds everything to GDS and runs every check of the sign-off command in both
modes beside the project's own checks (`NUM_THREADS=11` fills 15 cores; `RECORD=1` writes
`runs/signoff.csv`). It took 4 hours 10 minutes on signoff-8; on signoff-12 the ECO rounds and
finish took 3 hours and the sign-off with the own checks 2 hours 51 minutes, at `NUM_THREADS=8`. `make power-estimate` gives the idle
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
