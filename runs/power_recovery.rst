Power recovery: the shared reset handshakes at global route
===========================================================

The change planned in the specification (Power, Idle power after signoff-8) was judged on a trial
database before any detailed route. The trial, power-9, has the RTL of 5f7a717. It ran synthesis,
floorplan and placement at 8 threads and the clock tree and global route at 6 threads (``make
power-estimate NUM_THREADS=6``). An earlier trial on the RTL before the last register-block gate
flag (the gate then opened for a handshake clear one edge late, through registered wakes) reached
the clock tree stage and is compared below.

Synthesis gave 57,177 cells and 15,429 flops, 330 fewer than signoff-8, and the floorplan 56.16%.
Placement ended at -0.012 ns on ``core_clk`` (within 5% of the period), and global route left no
overflow, with ``core_clk`` at -0.034 ns at the slow corner on the estimate, against -0.007 ns on
signoff-8. Signoff-9, the run that followed from a clean checkout at 11 threads, gave the same
placement, clock tree and global route figures to the last digit.

Power estimate
--------------

``make power-estimate`` simulates the netlist of ``4_grt.odb`` with the bench's idle and workload
runs and estimates the parasitics from the global-route guides. To see how far the estimate is from
extraction, the same command ran on signoff-8's own ``4_grt.odb`` as well:

.. list-table::
   :header-rows: 1

   * - Database
     - Idle (mW)
     - Full load (mW)
     - Ratio
   * - signoff-8, final, extracted (``make power-ratio``)
     - 10.481
     - 53.335
     - 19.7%
   * - signoff-8, global route, estimate
     - 10.687
     - 54.465
     - 19.6%
   * - power-9, global route, estimate
     - 8.911
     - 53.131
     - 16.8%

.. code-block:: none

   power_ratio: build/own_checks/4_grt.v, typical corner, global_routing estimate parasitics
   run                 window ns annotated sequential  combinat.    clock    macro std cells  mW
   idle          28132-58132        100.0%      3.914      0.023    4.974    0.003     8.911
   workload      28241-87021        100.0%     28.610      5.156   19.367    3.222    53.131
   power_ratio: idle is 16.8% of full-load standard-cell power, limit 17%

The estimate read signoff-8 within 0.1 point of its extracted figure, so the change is expected at
about 16.9% on a routed database, under the 17% at which detailed routing may start. Idle fell by
1.78 mW against the estimate of signoff-8, within the plan's range of 1.40 to 2.26 mW.

.. list-table::
   :header-rows: 1

   * - Domain, idle, mW (estimate)
     - signoff-8
     - power-9
   * - ``core_clk`` trunk and free flops
     - 4.835
     - 4.088
   * - ``utmi_clk``
     - 2.199
     - 2.005
   * - ``link_rx_clk``
     - 1.278
     - 1.199
   * - ``link_tx_clk``
     - 1.073
     - 1.100
   * - ``hclk``
     - 1.283
     - 0.500

The ``core_clk`` trunk is still over the 3.4 mW of the old budget, because its trunk, branches and
pointer synchronizers stay. The other domains are well under theirs, so the budget was set again
from these figures (specification, Budget after the change). ``make power-ratio`` on this trial
failed on the old budget alone.

Clock trees
-----------

At the clock tree stage, on placement parasitics, the trees compare with signoff-8's as follows.

.. list-table::
   :header-rows: 1

   * - Slow corner
     - signoff-8
     - power-9
   * - ``core_clk``
     - 2.427 to 2.693 ns, skew 0.267
     - 2.182 to 2.696 ns, skew 0.514
   * - ``utmi_clk``
     - 2.163 to 2.828 ns, skew 0.665
     - 2.031 to 2.708 ns, skew 0.677
   * - all sinks (``test_clk`` in ``shift``)
     - 2.139 to 2.828 ns, skew 0.689
     - 2.031 to 2.708 ns, skew 0.677
   * - regional gates
     - 0.791 to 0.886 ns
     - 0.783 to 0.879 ns
   * - root pads, subtree pads
     - 223, 30
     - 285, 38

On signoff-8 the tree target was raised to 2.512 ns by the ``utmi_clk_proxy2`` group, whose tree had
11 levels. Here that group has 8 levels and the target stays at 2.35 ns, so the shallow groups sit
lower while gated subtrees that are late by their depth stay where they are. The ``core_clk`` skew
rose for that reason and because of ``core_clk`` sinks in the register block that run on a region's
clock far from its gate (the event counters and the shared half's ``cleared_q`` flags). On
signoff-8 the tree stage read 0.689 ns over all sinks and the routed database 0.556 ns, so the
routed run must show whether ``core_clk`` stays within 0.6 ns.

The earlier trial, on its own placement, gave ``core_clk`` 0.587 ns and all sinks 0.836 ns at this
stage. A tree built on power-9's placement with the target at 2.5 ns in place of 2.35 ns (by hand,
not in the flow) gave ``core_clk`` 2.326 to 2.684 ns (skew 0.358) and all sinks 2.165 to 2.841 ns
(0.677), with 316 root pads, close to signoff-8's tree stage.

Not done: no detailed route on power-9; the clock report on the global-route databases ran on
placement parasitics, which put signoff-8's ``core_clk`` at 3.108 ns, far from its routed 2.649 ns,
so it is not used here.
