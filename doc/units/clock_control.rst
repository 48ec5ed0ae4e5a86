clock_control
~~~~~~~~~~~~~

``clock_control`` runs on the ungated ``core_clk`` and holds the six regional gates
(``u_cg_tunnel0`` to ``u_cg_tunnel3``, ``u_cg_link``, ``u_cg_regs``, each a ``clock_gate``). For
every gate it ORs the region's busy flag, its wake flags and its force-on bit, and registers the
result as ``enable``. The gate latches ``enable`` ORed with ``enable`` of the previous cycle, so it
stays open one cycle after the last flag falls. The flags themselves come from registers, so the
enable path is one OR and one flop, which fits the 7 ns left after the gate's clock lead. The gates
of the other clock domains (in the proxies, the receiver and the register block) sit in their own
units and are described there.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - ungated ``core_clk`` and the core reset
   * - ``tunnel_busy[3:0]``, ``link_busy``, ``regs_busy``
     - in
     - registered busy flags from inside each region
   * - ``tunnel_wake[3:0]``, ``link_wake``, ``regs_wake``
     - in
     - wake flags from outside each region
   * - ``force_on[5:0]``
     - in
     - ``CTRL.FORCE_ON``, bit order tunnel 0 to 3, link, registers
   * - ``link_up``
     - in
     - synchronized ``pcs_rx_locked`` from the receiver
   * - ``scan_en``
     - in
     - opens every gate through its ``SCE`` pin
   * - ``clk_tunnel[3:0]``, ``clk_link``, ``clk_regs``
     - out
     - gated clocks
   * - ``link_on_next``
     - out
     - the link gate passes the rising edge at the end of this cycle
   * - ``regs_stays_on``
     - out
     - the register gate passes the edge at the end of this cycle and the one after it

Flags and gates
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Gate
     - Busy
     - Wake
   * - ``u_cg_tunnelN``
     - tunnel N ``busy``
     - ingress FIFO ``rd_wake``, slot-free FIFO ``rd_wake``, receiver ``rx_wake[N]``, a configuration
       copy in flight, any change of ``link_up``
   * - ``u_cg_link``
     - mux, framer or receiver ``busy`` (the mux's includes an open through frame)
     - receiver ``link_wake``, any tunnel's ``tx_request``, a through word waiting for the mux
   * - ``u_cg_regs``
     - through path ``busy``
     - ``thru_in_valid``, receiver ``thru_wake``, a configuration copy in flight

A flag that is 1 in cycle n sets ``enable`` in cycle n + 1, and the gated clock then has rising
edges at the ends of cycles n + 1 and n + 2. A flag held from cycle n to cycle m gives gated edges
from the end of cycle n + 1 to the end of cycle m + 2. A unit that raises a busy flag must keep
it at 1 in every cycle in which it still has to see an edge, and an event pulse must fall while
its region is still clocked, or it would be seen again when the gate next opens.

The mux's ``busy`` is 1 while a through frame is open, also while its source sends nothing, so the
link gate stays open while the mux counts the 192 cycles after which it ends such a frame. The
through word waiting for the mux is the through path's registered ``mux_valid``.

``link_on_next`` is the gate's latched enable for the coming edge. ``regs_stays_on`` is the
register gate's ``enable``, which also guarantees the edge after the coming one, so a ready or
valid registered in the region can be offered only when the edge that completes the transfer will
come.

Reset and test
^^^^^^^^^^^^^^

During reset ``enable`` and its delayed copy are 1, so every region sees at least two edges after
the core reset is released. A unit with work after reset (a tunnel owes RESYNC and FLUSH) must
raise its busy flag by then. With ``scan_en`` at 1 every gate passes every edge.
