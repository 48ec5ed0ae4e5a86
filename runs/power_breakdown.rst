Power by clock domain on signoff-5
==================================

Signoff-5's power-ratio check measured 26.455 mW of standard-cell power in idle against 73.163 mW
at full load, or 36.2% against the 18% target. We took both figures apart by clock domain and by
unit, to see what the clock gates planned after the first full pass can remove, and to set the
per-domain budget in the specification (Power). Nothing was rebuilt. ``scripts/power_domains.py``
read signoff-5's final database, its typical SPEF and the two window SAIFs that its power-ratio
check had written, all from signoff-5's build folder:

.. code-block:: none

   python3 scripts/power_domains.py --odb build/flow/final.odb --spef build/flow/final.spef \
     --saif build/own_checks/power_ratio/idle/window.saif build/own_checks/power_ratio/workload/window.saif \
     --out build/power_domains --threads 1

Method
------

The script opens one OpenROAD session per window with the power-ratio check's own settings
(``scripts/power_ratio.tcl``: typical Liberty, functional SDC, SPEF, SAIF) and writes every
instance's internal, switching and leakage power with its pins and nets. The instances add up to
``report_power``'s total in both windows (26.536 and 76.327 mW with the macros), and the tree and
register columns below add up to its Clock and Sequential groups.

- The clock domain of a net is traced from each clock port through buffers, inverters and clock
  gates. Below ``u_clock_control.u_cg_NAME`` the domain is the core_clk region NAME, and above the
  six regional gates it is the core_clk trunk. A clock buffer or gate belongs to the domain that
  clocks it, so the regional gates count with the trunk and every inferred gate with the free tree
  of its clock. A register belongs to the domain of its clock pin.
- Logic belongs to the domains of the registers that it feeds through logic, else of those that
  feed it. A cell that feeds several domains is shared evenly among them. The read multiplexer of
  an asynchronous FIFO therefore goes to its read side, and a reset buffer tree to the domain that
  it resets. Antenna diodes follow the driver of their net, and a two-port SRAM is shared between
  its ports.
- Units: the tree is the clock buffers, inverters and gates with the switching power of the nets
  that they drive, so the capacitance of every clock pin is in it. Clock pins is the internal power
  that a register draws with every pin but its clock held still (a second pass in the same
  session). Sequential is the rest of the register's power, combinational is every other standard
  cell, and SRAM is the macros, apart from the standard cells.

The script also lists the free-running sinks of every domain (register and macro clock pins and
clock gates that no gate above them can stop) in groups of the same name without indices, each
with its own power and an equal share of every buffer above it (``sinks.txt``). The estimate in the
specification is built from these groups.

Breakdown
---------

.. code-block:: none

                    |                         idle                          |                       full load                       |  SRAM idle/full
   domain           |       tree clock pins sequential  combinat.  std cells|       tree clock pins sequential  combinat.  std cells|  mW
   core_clk/trunk   |      2.937      2.279      0.561      0.001      5.777|      2.951      2.279      0.372      0.060      5.663|   0.000   0.000
   core_clk/link    |      0.000      0.001      0.001      0.004      0.006|      4.475      5.192      1.111      3.090     13.868|   0.000   0.000
   core_clk/regs    |      0.000      0.000      0.000      0.001      0.001|      0.900      0.817      0.296      0.616      2.629|   0.000   0.000
   core_clk/tunnel0 |      0.000      0.001      0.000      0.003      0.004|      3.094      2.777      0.513      0.415      6.799|   0.010   0.593
   core_clk/tunnel1 |      0.000      0.001      0.000      0.003      0.004|      2.394      2.229      0.416      0.299      5.338|   0.010   0.503
   core_clk/tunnel2 |      0.000      0.001      0.000      0.003      0.004|      2.354      2.434      0.453      0.414      5.656|   0.010   0.537
   core_clk/tunnel3 |      0.000      0.001      0.000      0.003      0.004|      2.733      2.705      0.516      0.339      6.293|   0.010   0.581
   hclk             |      1.002      1.060      0.258      0.001      2.320|      1.002      1.060      0.239      0.001      2.301|   0.000   0.000
   link_rx_clk      |      2.566      0.525      0.129      0.001      3.221|      2.740      0.603      1.647      0.353      5.343|   0.000   0.000
   link_tx_clk      |      1.459      0.299      0.073      0.001      1.832|      1.459      0.299      0.118      1.026      2.902|   0.000   0.000
   utmi_clk         |      9.771      2.818      0.687      0.007     13.282|     10.251      3.130      2.152      0.845     16.378|   0.040   0.945
   unattributed     |      0.000      0.000      0.000      0.000      0.000|      0.000      0.000      0.000      0.000      0.000|   0.000   0.000
   total            |     17.736      6.985      1.709      0.027     26.456|     34.353     23.523      7.833      7.459     73.168|   0.081   3.159
   idle: instances add up to 26.536 of 26.536 mW, 0.001 mW of standard cells split evenly between domains, 0.000 mW unattributed
   workload: instances add up to 76.327 of 76.327 mW, 0.522 mW of standard cells split evenly between domains, 0.000 mW unattributed

What the figures say
--------------------

The regional gates work: the six core_clk regions draw 0.027 mW in idle, which is leakage.
Everything else in the idle figure runs on clocks that nothing stops. Of the 17.7 mW of tree power
in idle, 16.9 mW is in buffers above every gate:

.. list-table::
   :header-rows: 1

   * - Free-running tree
     - Buffers
     - Sinks
     - Idle power
     - Per sink
     - Per sink and MHz
   * - ``utmi_clk``
     - 1,402
     - 1,204 registers, 244 inferred gates, 4 SRAM ports
     - 9.146 mW
     - 6.3 uW
     - 0.105 uW
   * - core_clk trunk
     - 143
     - 563 ungated registers, 6 regional gates
     - 2.927 mW
     - 5.1 uW
     - 0.045 uW
   * - ``link_rx_clk``
     - 100
     - 113 registers, 33 inferred gates
     - 2.313 mW
     - 15.8 uW
     - 0.158 uW
   * - ``link_tx_clk``
     - 68
     - 85 registers
     - 1.459 mW
     - 17.2 uW
     - 0.172 uW
   * - ``hclk``
     - 116
     - 602 registers, 2 inferred gates
     - 1.000 mW
     - 1.7 uW
     - 0.033 uW

Per sink and MHz the two link trees cost five times what the ``hclk`` tree costs. Below its tenth
level the ``utmi_clk`` tree has about two loads per buffer, and ``link_tx_clk`` spends
0.63 mW in one level of 16 ``sg13g2_buf_8`` that drive 27 loads between them.

Synthesis already gates 128 words of the ingress FIFOs (4,224 registers), the 32 words of the
receive FIFO and the aligner's previous word (33 gates), 116 register banks in the proxies and two
in the register block. The ingress and receive FIFO storage has no enable logic left, so the row
gates planned for it in the RTL take the place of these gates and change neither power nor area.
The storage that still carries enable logic is on core_clk, where the flow infers no gates: the
transmit FIFO (1,056 registers, 17,244 um2 of ``o21ai`` and ``nand2``), the notice FIFOs (400
registers, 6,549 um2) and the slot-free FIFOs on ``utmi_clk`` (32 registers, 531 um2).

The reset handshakes (``crossing_reset``, about 14 registers per crossing half) are always on and
draw 6.1 mW in idle and at full load alike: 293 registers and 3.0 mW on the core_clk trunk, 218
and 1.9 mW on ``utmi_clk``, 160 and 0.6 mW on ``hclk``, 0.3 mW on each link clock.

The workload makes no AHB transfer, so ``hclk`` draws the same at full load as in idle, and a
register-block gate will close at full load too. In the workload every ``utmiN_rx_active`` and
``utmiN_tx_valid`` is high for about 48% of the window each, so the proxy gates will be open
nearly all the time at full load.

The check
---------

``scripts/power_ratio.py`` now writes the same dump from its own OpenROAD session and compares
every domain with the budget. Run on signoff-5's final netlist, database and SPEF in a build
folder of its own, it rebuilt the gate-level testbench, repeated both windows and printed the same
groups (idle 26.455 mW, workload 73.163 mW, 36.2%) and the same table as above. It failed on the
ratio and on seven domain figures:

.. code-block:: none

   power_domains: idle core_clk/trunk: 5.777 mW over its budget of 3.4 mW
   power_domains: idle hclk: 2.320 mW over its budget of 0.75 mW
   power_domains: idle link_rx_clk: 3.221 mW over its budget of 2.8 mW
   power_domains: idle utmi_clk: 13.282 mW over its budget of 2.9 mW
   power_domains: full core_clk/trunk: 5.663 mW over its budget of 3.4 mW
   power_domains: full hclk: 2.301 mW over its budget of 0.8 mW
   power_domains: full utmi_clk: 16.378 mW over its budget of 15.3 mW
   POWER RATIO FAIL

``make power-ratio-bad`` rejected the 1% limit and then the tight budget, on ``link_tx_clk`` in
idle alone (1.832 mW against 0.5 mW).

What could not be attributed
----------------------------

No instance is left without a domain. Of the standard cells, 0.001 mW in idle and 0.522 mW at full
load are shared evenly, nearly all of it ``sg13g2_buf_8`` data buffers on nets that reach two to
four tunnel regions, so only the split between core_clk regions is uncertain. Fill cells have no
power in the Liberty file. The clock-pin figure holds the other pins at a duty of 0.5, which puts
it about 1% above the register's own power where the data never moves (the transmit FIFO storage
at full load reads 3.234 mW of clock pins against 3.204 mW in all), so the sequential column of
such a register is slightly negative. The split of the tree among its sinks is equal, not weighted
by capacitance. Glitches are not counted, as in the power-ratio check, and only the typical corner
was read.
