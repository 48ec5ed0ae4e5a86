Verification
============

The top-level testbench (``tb/istres_utr_tb.sv``) drives istres-utr only at its ports. A UTMI+ PHY
and host model runs each of the four ports, a far-zone link partner talks the PCS coding and the
link protocol of :doc:`plan` on the east side (``tb/far_end.sv`` with the reference model
``model/reference.sv``), a through-port source and sink serve the west side, and an AHB-Lite master
reads and writes the registers. It was written from the specification, and every check stops the
run at the first mismatch with ``BENCH FAIL``. A watchdog ends a hung run.

The sign-off command builds it with Verilator and runs it once for each entry of the design
description.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Review finding
   * - ``test=workload``
     - sustained OUT and IN bulk traffic on all four ports and through traffic both ways, prints
       ``FIGURE frame_cycles`` and the activity window for power
     - 4
   * - ``test=idle``
     - links up and every tunnel idle, only idle words on the PCS, the idle power window
     -
   * - ``test=link``
     - a corrupted and a lost frame each way, gaps, NAKs, replays and a sequence wrap
     - 6
   * - ``test=credits``
     - credits and slots empty and full, an abandoned bulk IN endpoint followed by a control read on
       endpoint 0, a one-way IN stream
     - 1, 5
   * - ``test=through``
     - every gate closed then a through frame and a register read, corrupted through frames both
       ways, ``thru_out_ready`` low in mid-frame, words offered around gate closure
     - 2, 3, 8, 12
   * - ``test=proxy``
     - the answer latency of every handshake and data packet, toggles, PING, SETUP, context overflow
     -
   * - ``test=resets``
     - each reset alone in mid-traffic, an access in the first cycle after it, ``hreset_n`` last
     - 6, 7, 9
   * - ``test=reset_sweep``
     - resets at their minimum length, alone and together, stepped across a transfer between clocks
     - 7

Status
------

In the latest run every entry passes except ``test=through``, in which a 131-word through frame
leaves ``thru_out_`` cut after 53 words. Whether the receiver cuts the frame too early or the sink's
stall is longer than the receive FIFO's headroom has not been found, and the run stands as a miss in
``signoff/pending``. The bench's AHB master drives the address phase on the clock edge at which the
slave samples it, so under Verilator's timing mode the first write of ``REPLAY_TIMEOUT`` is lost.
The runs go on with the value read back, and the master must move its drives off the edge. The
mutation run with the first two entries caught 18 of 30 general and 12 of 20 control mutants
(:doc:`../runs/mutants`). Coverage has not been measured yet.
