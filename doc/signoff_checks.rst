Own sign-off checks
===================

The signoff command judges timing, layout, decks and function. Four targets of the
requirements are not among its checks, so we measure them with short scripts of our own, and one
more reads the hand-off views back as the chip would. ``make own-checks`` runs them all and
prints one table, and ``make signoff`` runs them after the flow and the signoff command. Each
check has a bad input under ``tests/cases/``, and ``make own-checks-bad`` passes only when every
check rejects its own.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Input
     - Passes when
   * - ``scan-flush``
     - ``scripts/scan_flush.py``
     - ``build/flow/final.v``, else the netlist of ``2_place.odb``
     - every chain flushes at its traced length and every flop is on a chain
   * - ``xcheck``
     - ``scripts/xcheck.sh``
     - the RTL of the design description
     - no control output is X or Z after reset
   * - ``power-ratio``
     - ``scripts/power_ratio.py``, ``scripts/power_domains.py``
     - ``final.v``, ``final.odb`` and SPEF
     - idle standard-cell power is at most 18% of full load, and every clock domain is within its
       idle and full-load budget
   * - ``count-topmetal2``
     - ``scripts/count_topmetal2.py``
     - ``build/flow/final.gds``
     - the block draws no TopMetal2 shape
   * - ``check-handoff``
     - ``scripts/check_handoff.py``
     - the views in ``build/handoff/`` and ``1_floorplan.odb``
     - the views agree with each other, with an STA of the netlist and with the port budgets
       (:doc:`integration`, Integrator's check)
   * - ``gate-dual``
     - ``scripts/gate_dual.sh``
     - the RTL of the proxy, the receiver and the register block
     - with its clock gate working, each unit drives the same outputs in every cycle as with the gate
       held open

Scan flush
----------

The script traces each chain in the netlist from ``scan_in[N]`` through the scan data pins
(``SCD``), buffers and inverters to the ``scan_out`` port that it reaches. The stitching
script prints the chain lengths only in its log, so the netlist is the record. A chain that
forks, reaches a flop twice or ends on another chain's port fails here already.

The netlist then runs in Verilator in shift mode, with ``test_mode`` and ``scan_en`` high,
resets inactive and one 25 MHz test clock on all five clock ports. The cells are the typical
Liberty read by Yosys, plus the two clock gate models in ``scripts/scan_flush.v`` that
``read_liberty`` leaves out. The SRAMs use the kit's models. Each ``scan_in`` gets its own
31-bit LFSR stream for the longest chain plus 200 cycles. The check searches for the delay at
which ``scan_out[N]`` repeats the stream of ``scan_in[N]`` and requires it to equal the
traced length. Because the streams differ, a swap between two chains of equal length fails
as well. We chose Verilator over Icarus with the kit's cell models, because those models
lose bits behind a clock tree in a zero-delay simulation.

Limits: the check runs with zero delays, so hold in shift mode is left to the signoff
command. Lockup latches are not traced, since the chains stay within one clock domain.

Four-state reset check
----------------------

``scripts/xcheck.sv`` drives the RTL in Icarus with the kit's SRAM models and the kit's
``sg13g2_slgcp_1`` model. All five clocks run at their functional periods, every reset is
asserted from time zero, and the resets are released between 150 ns and 231 ns. The
``hreset_n`` release follows a rising ``hclk`` edge. Inputs stay at idle (links down, no
tokens, no AHB-Lite transfer, functional mode). From the last release, the outputs below are
sampled every nanosecond for 400 ``core_clk`` cycles, and any X or Z fails the check.

.. list-table::
   :header-rows: 1

   * - Checked in every sample
     - Checked while its valid is high
   * - ``pcs_tx_data``, ``pcs_tx_ctrl``, ``thru_in_ready``, ``thru_out_valid``,
       ``thru_out_last``, ``utmiN_tx_valid``, ``utmiN_op_mode``, ``utmiN_xcvr_select``,
       ``utmiN_term_select``, ``utmiN_suspend_m``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``ahb_irq``, ``scan_out``
     - ``thru_out_data``, ``utmiN_tx_data``

``ahb_hrdata`` is not checked, since no read takes place. The PCS has no valid, so
``pcs_tx_data`` must carry known idle words.

Limits: one idle reset sequence only. The resets in traffic and each reset alone are the
testbench's runs.

Idle against full-load power
----------------------------

The testbench runs on the final netlist in Verilator with ``+test=idle`` and
``+test=workload``. Each run is simulated twice. The first run goes to its end, for its
verdict and for the window that it prints (``idle_from_ns`` to ``idle_to_ns`` while only
keepalive traffic may appear, and ``load_from_ns`` to ``load_to_ns`` while the ports and the
through source are busy). The second run is the same run, stopped at the end of the window,
with the activity dumped as SAIF from its start by a module bound into the testbench. It
must stop there, because Verilator's SAIF writer counts toggles up to ``$finish`` and ignores
``$dumpoff``. A run whose testbench fails is not used.

The script keeps the design's part of the SAIF, starts its time at the window and escapes
the brackets in the netlist's escaped names. Verilator builds the netlist without inlining,
so that every cell pin gets its own entry in the SAIF. Under 95% of the pins annotated fails
the check. OpenROAD then reads the database (or the netlist), the functional SDC, the SPEF
and each SAIF at the typical corner, and ``report_power`` gives the groups. Standard-cell
power is the total less the macro and pad groups.

The same OpenROAD session writes every instance's power with its pins, and
``scripts/power_domains.py`` sorts it by clock domain: the core_clk trunk, the six regions below
the regional gates, ``utmi_clk``, ``link_tx_clk``, ``link_rx_clk`` and ``hclk``. Clock domains are
traced from the clock ports through buffers, inverters and gates. Logic takes the domain of the
registers that it feeds, else of those that feed it. The units are the clock tree, the registers'
clock pins (the register's power with its other pins held still), the rest of the registers,
logic, and the SRAMs apart. Each domain's standard-cell power in both windows is compared with
``scripts/power_budget.toml``, the budget of the specification (Power). A figure over its budget,
a domain without a budget or a budget without a measured domain fails the check. The table is
kept in ``breakdown.txt`` and the free-running sinks with their share of the tree in
``sinks.txt``.

Limits: glitches are not counted, and the SRAMs' power comes from their Liberty only. The tree's
power is shared equally among the sinks below it in ``sinks.txt``, not by capacitance.

``make power-estimate`` runs the same script on the global-route database before any detailed
route. It writes the netlist of ``4_grt.odb``, simulates it as above, and in place of a SPEF has
OpenROAD estimate the parasitics from the global-route guides with the flow's per-layer values at
the typical corner (``--estimate global_routing``). It is held to 17%, a point under the target,
for what extraction and the ECO rounds may add. It judges a change before routing and is not a
sign-off figure. ``scripts/power_causes.py`` sorts the always-on instances of either run by cause
(tree levels, pads, synchronizers, reset handshakes, gate flags, register file).

TopMetal2
---------

The script counts every shape on GDS layer 134 (TopMetal2 in the kit's layer map, all
datatypes) through the whole hierarchy. Zero is required. If shapes are found, it also
reports the spacing rules TM2.b (2 um) and TM2.bR (5 um beside a line wider than 5 um over a
parallel run of more than 50 um).

Clock gates against open gates
------------------------------

The gates of the proxies, the receiver's write side and the register block open only on their
flags, so a flag that is missing loses an edge that the unit needed. The bench would notice that
only if its traffic met the case. ``scripts/gate_dual.sh`` therefore builds each unit twice in one
Verilator model, feeds both copies the same random stimulus, holds the second copy's gate open
through ``scan_en``, and compares every output in every cycle. The gate cell is the model in
``scripts/scan_flush.v``. Stimulus is driven on the falling clock edge, because Verilator lets a
gated flop see a value driven at the rising edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Stimulus
   * - ``port_proxy`` with its port slice (``scripts/gate_dual_proxy.sv``), 2,000,000 ``utmi_clk``
       cycles
     - IN, OUT, SETUP, PING and SOF tokens with good and bad CRC5, data packets with good and bad
       CRC16, ACKs, ``rx_error``, ``line_state`` changes, random ``tx_ready``, and on a free core
       clock notices of every type into the notice FIFO, pops of the ingress and slot-free FIFOs
       with long stalls, prefetch writes on port A, core resets and port resets
   * - ``receiver`` (``scripts/gate_dual_receiver.sv``), 2,000,000 ``link_rx_clk`` cycles
     - frames of random length and hop, idle runs, control garbage, ``pcs_rx_valid`` gaps, losses of
       lock, ``thru_ready`` stalls, core and ``link_rx`` resets
   * - ``reg_block`` (``scripts/gate_dual_regs.sv``), 1,000,000 ``hclk`` cycles
     - good and bad AHB-Lite transfers to every address, event pulses from the six core regions
       and the ``utmi_clk`` side, status changes, each set of the three domain resets in
       mid-traffic and with every gate shut

Each unit runs with seeds 1 and 2, and the check also prints how often the gate was shut, so that a
run in which the gate never closes is seen.

The proxy runs with its port slice (the three FIFOs, the slice's ``crossing_reset`` pair and the
prefetch wrapper with the kit's model of the two-port macro), wired as in ``istres_utr``, so the
slice's ``utmi_clk`` side runs on the proxy's gated clock. Besides the proxy's outputs, the check compares in every
cycle each push into the ingress and slot-free FIFOs, each pop from the notice FIFO,
``tunnel_in_reset`` and, on the core clock, the read side of each FIFO, the notice FIFO's
``wr_ready`` and ``proxy_in_reset``. A write side's ``wr_ready`` is compared only through the pushes,
since the gated copy updates it only on its own edges.

The two copies of the register block share one model of the six core region gates, so that
only ``u_cg_bus`` differs between them. A region's enable is registered once on ``core_clk`` from
random activity of the region and the gated copy's ``reset_wake`` bit for it, and for the tunnels
and the register region also from its ``config_wake``, and it drives a ``clock_gate`` cell. Events
pulse only in cycles whose edge the region's clock passes. Every output, ``reset_wake`` included,
is compared at each falling edge of ``hclk`` and ``core_clk``. Each set of the three resets is
asserted and released in random order, once in mid-traffic and once with the bus, the regions and
the events stopped, so that only the reset wakes and the configuration copy can open a region. The
stopped case resets twice with a configuration write between. Within 80 core cycles of the last
release, the clear and clearing flags of all four handshake halves and ``reset_wake`` of the gated
copy must be low, or the run fails. The bound allows three synchronised steps of at most nine
``hclk`` cycles each and about a quarter more. The longest handshake in seeds 1 and 2 took 35 core
cycles.

A held test enable would also open every FIFO row gate and write every row on every edge, so row
gates keep their test enable low in both copies. The slice's FIFOs take it from the harness, and in
the receiver, whose FIFO takes ``scan_en`` inside the unit, the open copy has it forced low.

Limits: the core side of the receiver and of the proxy's slice and the event sources run on free
clocks here, and the stimulus is random within each interface's rules, not the protocol of the
bench. The slot-free FIFO never fills in these runs (nor, by the slot protocol, in the design), so
a slot-free notice that waits for ``free_ready`` is not exercised. A copy without ``free_valid``
among the proxy's flags passed both seeds. The register block's region model leaves out
``force_on`` and the cycle that the top's gates stay open after their last flag. A wake missing
from the top's region gates would show only as a late reset handshake, and the configuration copy
has no bound of its own.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Case
     - What the check printed
   * - ``scan-flush-bad``
     - ``tests/cases/scan_flush_swap/swap.py`` exchanges the ``SCD`` nets of the tenth flops
       of chains 0 and 1
     - chains 0 and 1 end on each other's ``scan_out`` and do not flush, the other eight do
   * - ``xcheck-bad``
     - ``tests/cases/xcheck_lost_reset/make_case.sh`` copies the RTL and removes the reset of
       ``tx_valid`` in ``utmi_transmitter``
     - ``utmi0_tx_valid`` to ``utmi3_tx_valid`` unknown in every sample
   * - ``power-ratio-bad``
     - the same runs with a limit of 1%, then the domain check on their output with
       ``tests/cases/power_budget_tight/budget.toml`` (``link_tx_clk`` at 0.5 mW in idle, every
       other figure at 100 mW)
     - the measured ratio and FAIL, then ``link_tx_clk`` in idle as the only figure over its budget
   * - ``count-topmetal2-bad``
     - ``tests/cases/topmetal2_rectangle/make_gds.py`` writes a GDS with one 10 x 60 um
       TopMetal2 rectangle
     - one shape on 134/0 and FAIL
   * - ``check-handoff-bad``
     - ``tests/cases/handoff_bad/break_views.py`` copies the views with six faults
     - a mismatch for each fault, as listed in ``tests/cases/handoff_bad/expected.txt``
   * - ``gate-dual-bad``
     - ``tests/cases/gate_dual_lost_flag/make_case.sh`` copies the RTL and drops
       ``tunnel_in_reset`` from the proxy's gate flags
     - the proxy's outputs differ in both seeds, and the receiver and register block pass
   * - ``gate-dual-bad``
     - ``tests/cases/gate_dual_bus_clear/make_case.sh`` copies the RTL and drops ``bus_clear``
       from the flags of the register block's gate
     - the register block's outputs differ in both seeds and its handshakes run past the bound
       with a bus half's clear high and its peer still clearing, and the proxy and receiver pass
   * - ``gate-dual-bad``
     - ``tests/cases/gate_dual_count_wake/make_case.sh`` drops ``count_wake`` from the same flags
     - the register block's outputs differ in both seeds, first ``irq``, and the proxy and
       receiver pass
   * - ``gate-dual-bad``
     - ``tests/cases/gate_dual_region_reset_wake/make_case.sh`` leaves the register block's
       ``reset_wake`` undriven
     - no output differs, but in both seeds handshakes run past the bound with the core half's
       clear high and the region gates shut, and the proxy and receiver pass
