First mutation run
==================

The first full mutation run (``signoff run --only mutants``, default draw, 532 s on four threads)
caught 18 of 30 general mutants and 12 of 20 in control logic, against bars of 26 and 14. The item is
open in ``signoff/pending``.

Before it could run at all, the bench failed on the RTL as Yosys reads it. Yosys writes the lane
update ``gather_q[lane_q*8 +: 8] <= hold_old_q`` of ``rtl/ingress_packer.sv`` as a part-select with
a negative base, which Verilator simulates as a write to lane 0 only, so bytes 1 and 2 of every
ingress word were lost. The update is now a loop over the lanes with constant part-selects, which
reads the same in both tools.

Survivors, each of which needs a bench check that sees it:

.. list-table::
   :header-rows: 1

   * - Draw
     - Place
     - Mutant
   * - general
     - ``port_proxy.sv:296``
     - ``credit_ep0_q`` sum, bit 2
   * - general
     - ``tunnel_receive.sv:224``
     - ``slot_full[free_slot]``
   * - general
     - ``istres_utr.sv:315``
     - ``~utmi_core_rst_n``
   * - general
     - ``packet_mux.sv:94``
     - ``!at_thru``
   * - general
     - ``tunnel_ingress.sv:76``
     - ``in_packet`` stuck at 1
   * - general
     - ``endpoint_contexts.sv:51``
     - ``direction_q[7]``
   * - general
     - ``reg_block.sv:271``
     - ``counter_next[5]``
   * - general
     - ``tunnel.sv:384``
     - ``u_proxy_reset_sync.sync_stage2`` into ``busy``
   * - general
     - ``transmit_fifo.sv:51``
     - ``wr_binary_next[0]`` into ``wr_free``
   * - general
     - ``framer.sv:60``
     - ``frame_sent`` stuck at 1
   * - general
     - ``event_crossing.sv:28``
     - ``src_binary_next[1]``
   * - general
     - ``reset_sync.sv:14``
     - ``u_reset_utmi_hclk.reset_n``
   * - control
     - ``pcs_aligner.sv:156``
     - ``!is_idle``
   * - control
     - ``pcs_aligner.sv:97``
     - ``last_lane_valid``
   * - control
     - ``utmi_receiver.sv:128``
     - the ``PID_SETUP`` arm never taken
   * - control
     - ``tunnel_link_state.sv:245``
     - ``!credit_notice_ep0``
   * - control
     - ``port_proxy.sv:443``
     - ``answer_toggle_q`` condition inverted
   * - control
     - ``tunnel_transmit.sv:443``
     - ``retx_enable`` never reset
   * - control
     - ``ingress_packer.sv:129``
     - ``open_q`` clear
   * - control
     - ``reg_block.sv:86``
     - the ``hsize`` and ``haddr`` terms of ``bad_access``

This run used the bench with its first two runs (``test=workload`` and ``test=idle``). Several
survivors sit in cases that later runs aim at (register errors, SETUP, counters, resets), so the
next run starts from the full bench. The same run also showed that the bench's AHB master drives the
address phase on the clock edge at which the slave samples it. Under Verilator's timing mode the
slave then sees a mix of old and new values, and the first write of ``REPLAY_TIMEOUT`` is lost. The
bench goes on with the value it reads back, so no run fails from it, but the master must drive after
the edge.
