Signoff-8's always-on power by cause
====================================

``scripts/power_causes.py`` reads the instance dumps that ``make power-ratio`` wrote on signoff-8,
the run of record (idle and workload windows, final netlist, the flow's typical SPEF), traces the
five clock trees from their ports as ``scripts/power_domains.py`` does, and sorts every instance that
no gate stops by cause. We ran it on signoff-8's build, rebuilt from 9c07782:

.. code-block:: none

   python3 scripts/power_causes.py --dumps build/own_checks/power_ratio

Tree cells are sorted by the names that ``flow/cts.tcl`` gives them: trunk and branch buffers
(``core_clk_entry``, ``core_clk_trunk``, ``core_clk_<gate>_1`` and ``_2``, the ``_free`` buffers,
``utmi_clk_trunk``, ``_row``, ``_proxyN`` and ``_sliceN`` stages), pads at a group's root, pads in
front of a subtree (balance), and the levels of the trees below the roots (``_l<N>`` and
``_drive``). Root pads that every group of a clock carries only bring that clock to the common
target of ``test_clk`` in ``shift`` (pads to the common window). The rest of the root pads align
the groups of one clock with one another. Registers are sorted by their instance names:
``crossing_reset`` halves and reset synchronizers, other ``cdc_sync`` stages, gate-enable flags
(``clock_control``, the ``wake`` and held flags), the AHB slave's registers and the rest of the
register block. The tree share of a register is each free tree buffer's power divided evenly among
the sinks below it. It is counted in the tree rows as well and is not added to the totals.

.. code-block:: none

   clock        cause                          count  idle own  idle tree  full own
   core_clk     leaf levels                      111     1.695      0.000     1.695
   core_clk     synchronizer flops               246     1.244      1.329     1.047
   core_clk     reset-handshake flops            187     0.941      0.883     0.948
   core_clk     trunk and branch                  14     0.386      0.000     0.386
   core_clk     pads to the common window         24     0.140      0.000     0.140
   core_clk     pads between groups               22     0.117      0.000     0.117
   core_clk     gate-enable flags                 22     0.111      0.189     0.106
   core_clk     other tree cells                   6     0.056      0.000     0.056
   core_clk     balance pads                       2     0.012      0.000     0.012
   core_clk     gate clock pins                    6     0.011      0.000     0.023
   utmi_clk     leaf levels                      107     0.766      0.000     0.766
   utmi_clk     synchronizer flops               192     0.507      0.467     0.418
   utmi_clk     reset-handshake flops            104     0.273      0.242     0.274
   utmi_clk     trunk and branch                  12     0.170      0.000     0.170
   utmi_clk     other free registers              64     0.168      0.289     0.183
   utmi_clk     pads between groups               30     0.083      0.000     0.083
   utmi_clk     register file                     20     0.052      0.051     0.052
   utmi_clk     balance pads                      17     0.045      0.000     0.045
   utmi_clk     pads to the common window         14     0.043      0.000     0.043
   utmi_clk     gate-enable flags                 12     0.032      0.055     0.032
   link_rx_clk  leaf levels                       36     0.501      0.000     0.501
   link_rx_clk  other free registers              84     0.368      0.334     0.465
   link_rx_clk  reset-handshake flops             15     0.066      0.205     0.066
   link_tx_clk  leaf levels                       30     0.520      0.000     0.520
   link_tx_clk  other free registers              77     0.337      0.286     0.398
   link_tx_clk  synchronizer flops                24     0.105      0.090     0.101
   link_tx_clk  reset-handshake flops             16     0.070      0.181     0.070
   hclk         leaf levels                       60     0.442      0.000     0.442
   hclk         reset-handshake flops            160     0.350      0.197     0.351
   hclk         synchronizer flops               158     0.346      0.192     0.334
   hclk         register file                     42     0.092      0.062     0.089
   hclk         pads to the common window         12     0.028      0.000     0.028
   hclk         AHB slave                          3     0.007      0.014     0.007
   all clocks   total                                   10.189

Rows under 0.02 mW are left out here. The listed causes add up to 10.189 of the 10.481 mW of idle
standard-cell power. The rest is below gates that open in idle (0.226 mW below the receiver gate,
which the far end's idle frames open) and the split logic of the breakdown. The register file row
of ``hclk`` holds the 36 destination copies of the event crossings (``dst_binary_q``) and the data
phase flags, and that of ``utmi_clk`` the source counters of the overflow crossings.

The leaf levels are the largest group, 3.9 mW over the five clocks. They serve the free registers
and go with them, so they are not a cause of their own: a register that moves behind a gate takes
its tree share with it. Among the registers, the reset handshakes are the one group that does no
work in idle. There are 38 ``crossing_reset`` halves (19 pairs) with 494 flops, 1.67 mW of their own and
1.40 mW of tree share. Thirteen pairs are in the register block, one per event crossing and one for
the configuration handshake, and four are in the port slices. Per half the figures are:

.. list-table::
   :header-rows: 1

   * - Halves
     - Flops each
     - Own and tree share, idle, mW each
   * - port slice, ``core_clk`` side (4)
     - 15
     - 0.124 to 0.144
   * - port slice, ``utmi_clk`` side (4)
     - 14
     - 0.061 to 0.069
   * - register block, ``core_clk`` side (9)
     - 12 or 13
     - 0.102 to 0.121
   * - register block, ``hclk`` side (13)
     - 12 or 13
     - 0.040 to 0.044
   * - register block, ``utmi_clk`` side (4)
     - 12 or 14
     - 0.059 to 0.072
   * - transmit and receive FIFOs (4)
     - 14 or 15
     - 0.111 to 0.138

The pads are 0.55 mW in all, of which 0.28 mW bring the trees to the common window. The
synchronizers (2.2 mW of their own) carry the pointers and counts that wake the gates. How the
specification uses these figures is in its Power section (Idle power after signoff-8).

Not done: the breakdown was not repeated on another run, and the tree share is an even split of
each buffer among its sinks, not a measurement.

Sign-off's power figure against the own breakdown
-------------------------------------------------

On signoff-8 the sign-off power check gave 38.05 mW for the workload and ``make power-ratio`` gave
53.335 mW of standard cells and 3.222 mW of SRAM, 56.558 mW in all. We read the check's own
report and help, and changed one input at a time in OpenROAD sessions on signoff-8's final
database, starting from the own check's settings (which gave 56.558 mW again). We did not run the
sign-off command for this.

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off power check
     - ``make power-ratio``
   * - Activity
     - Verilator on the final netlist, its own toggle count, whole ``test=workload`` run, 0 to
       104,961 ns
     - Verilator on the final netlist, SAIF, the run's load window, 28,241 to 87,021 ns
   * - Corner and parasitics
     - typical, the extracted typical SPEF
     - typical, the same SPEF (equal apart from its date line)
   * - Standard-cell Liberty
     - the flow platform's copy (revision 0.1.3)
     - the kit's copy (revision 0.1.4), which the flow uses
   * - Clocks in the power session
     - none defined, so clock nets take their real slews
     - ``func.sdc``, ideal clocks
   * - What the figure holds
     - standard cells and SRAM together (SRAM 1.324 mW)
     - standard cells, with SRAM apart

.. list-table::
   :header-rows: 1

   * - Step from the own figure to sign-off's
     - Total (mW)
     - Standard cells (mW)
     - SRAM (mW)
   * - load window to the whole run
     - -17.829
     - -15.926
     - -1.903
   * - kit Liberty to the platform's copy
     - -0.325
     - -0.325
     - 0
   * - ideal clocks to no clocks
     - -0.365
     - -0.365
     - 0
   * - left over
     - +0.011
     - +0.006
     - +0.005

The activity itself agrees: of 276,022 pins, 213,781 match within 1% and 61,423 differ by one
toggle over the whole run. Nearly all of the difference is the averaging span. The whole run
includes about 44% of bring-up and quiet link, which draws 16.0 mW on average. The other two
steps differ by under 0.7 mW together. In the load window the fast corner gives 68.35 mW and the
slow corner 46.73 mW with the same activity.

The sign-off configuration now names the workload's load window for the power check
(``[power]`` ``from_ns`` and ``to_ns`` from the run's ``load_from_ns`` and ``load_to_ns``
figures), so that its figure and the own breakdown describe the same sustained load. The static
IR drop check takes the same, higher power.
