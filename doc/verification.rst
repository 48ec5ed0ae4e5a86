Verification
============

The top-level testbench (``tb/istres_utr_tb.sv``) drives istres-utr only at its ports, and it was
written from the specification. A UTMI+ PHY and host model (``tb/usb_host.sv``) runs each of the
four ports, a far-zone link partner (``tb/far_end.sv``) talks the PCS coding and runs the link
protocol of :doc:`plan` for each tunnel, a neighbour model (``tb/thru_port.sv``) serves the through
port, and an AHB-Lite master (``tb/ahb_master.sv``) reads and writes the registers. The reference
model (``model/reference.sv``) holds the CRCs, the frame format and the far zone's tunnels, and the
scoreboards are in ``tb/bench_pkg.sv``. The first mismatch prints ``BENCH FAIL`` with its reason and
ends the run, and a watchdog ends a hung run.

What the models check
---------------------

The far end checks every frame our block sends: the PCS words (idle, start, no idle inside a
tunnel frame), the CRC, every header field, the sequence numbers, that a go-back comes only after a
NAK or a full replay timeout since the last DATA frame or acknowledgment, that a replayed frame
carries the content of the original, that no frame goes out again well after its acknowledgment,
that acknowledgments never run ahead of what was sent, that credits never exceed the free slots
or the slots the host has read, that NAKs without a gap are probes at most one per timeout, and
that nothing but a RESYNC follows a core reset or relock. Each OUT frame is matched to the packet
the host had accepted, and each IN packet the host reads is matched to the frame the far end sent
for that endpoint, in order and exactly once.

The host model checks every proxy answer against the states the proxy may be in, since the far
end's acknowledgments and credits reach the proxy with some delay. It follows the pending flags,
the toggles (which move on an OUT_ACK or a flush), the three-packet queue and the proxy's mirror of
the far-end credits. Every answer must start exactly 7 ``utmi_clk`` cycles after the last byte of
the host packet, as the proxy section of :doc:`plan` states, and never later than 8. The PHY model
keeps ``rx_active`` low one cycle after the last byte and leaves at least ten cycles before a DATA
packet, within the two rules the proxy section gives for the host side.

Runs
----

Every run prints ``BENCH PASS`` as its last line when all checks held. The times are Verilator
wall times on the development machine.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Review finding
     - Status
   * - ``test=workload``
     - three 512-byte OUT and IN packets on each port, 16 through frames each way, prints
       ``FIGURE frame_cycles`` and the window ``load_from_ns`` to ``load_to_ns``, checks that the PCS
       carries frames in at least 95% of the cycles while the through source is backlogged
     - 4
     - passes, ``frame_cycles`` 134, 0.2 s
   * - ``test=idle``
     - links up and every tunnel idle for three timeouts, no frame at all on the PCS (no probe,
       nothing on ``thru_out_``), window ``idle_from_ns`` to ``idle_to_ns``
     -
     - passes, 0.2 s
   * - ``test=link``
     - a corrupted and a lost IN frame, our DATA frame lost, acknowledgments lost so our replay
       timer fires (``REPLAYS``), duplicate IN frames, 270 frames each way across the sequence wrap
       with a loss near it, relock with the lanes rotated and PCS skip cycles, ``STATUS``
     - 6
     - passes, 1.1 s
   * - ``test=credits``
     - an abandoned bulk IN endpoint then a control read on endpoint 0, a one-way stream of
       5,120 IN bytes acknowledged by CONTROL frames alone, two-way at zero credits, the endpoint-0
       slot full
     - 1, 5
     - passes, 0.7 s
   * - ``test=through``
     - a through frame and a register read with the link down and every gate closed, frames both
       ways with valid and ready gaps, a corrupted frame each way leaving with the exact corrected
       (bad) CRC, ``thru_out_ready`` low for 8 us (one frame cut with a complemented CRC and
       counted, tunnel frames behind it delivered), a short stall that cuts nothing, a frame
       offered in each of 16 cycles after the previous one, tunnels disabled with through frames
       both ways
     - 2, 3, 8, 12
     - fails, see below
   * - ``test=proxy``
     - bad CRC5, ``rx_error``, SOF, bad CRC16, PING and OUT to a pending context, the three-packet
       queue, toggle mismatch, IN data repeated until acknowledged, zero-length and 512-byte
       packets, a 516-byte packet, every context in use (``CONTEXT_OVERFLOW``)
     -
     - passes, 0.3 s
   * - ``test=resets``
     - background traffic on all ports and far-end IN data, then each reset alone for 100 ns in a
       seeded order, a through frame offered right after the core reset, an AHB write and two
       reads in the first ``hclk`` cycle after ``hreset_n`` with the reset values checked, and all
       five resets together; seeds 3 and 5
     - 6, 7, 9
     - passes with both seeds, 1.9 s
   * - ``test=reset_sweep``
     - ``utmi_rst_n`` for 100 ns started in 24 steps of 3 ns across the end of an OUT packet, and
       the next packet must reach the far end alone
     - 7
     - passes, 0.5 s
   * - ``test=protocol``
     - the protocol model's cases M1 to M9, P1 and P2 (``tests/cases/protocol_cases.txt``), one
       task each
     - 1, 5, 6
     - fails in M7, see below

Around each reset the host accepts any answer for a while and learns the toggles again, IN and OUT
data in flight may be lost, and frames cut on the PCS or the through port are allowed. Outside
those windows every check is exact.

Open results
------------

``test=through`` fails in its second step. With ``thru_out_ready`` low in one cycle of five at
random, a 100-word through frame leaves ``thru_out_`` cut after 53 words with a complemented CRC.
The interface section on the through port allows a cut only when the neighbour holds ready low
longer than the receive FIFO covers, and the receiver section puts that at about 25 core cycles.
With ready always high the rest of the run passes up to the step with the tunnels disabled.

``test=protocol`` passes M1, M4, M5, M8, M6 and M2, and then in M7 (our CONTROL after a relock lost
until the far end probes) port 3 never gets its IN data, and the watchdog ends the run at 2.3 ms.
Whether the bench or the block is at fault has not been found.

``test=resets`` with seed 1, 2 and 4 still fails in the bench's bookkeeping around resets (an IN
packet taken as out of order after a ``link_tx_rst_n``, an OUT frame after the reset that the host
model did not expect, a credit count after a ``utmi_rst_n``), so those seeds are not in the design
description.

Not covered
-----------

The bench does not sweep the core and link resets across their crossings, only ``utmi_rst_n``. It
does not check the DRR shares between the sources, the exact first-RESYNC timing after a reset, the
interrupt output, or the ``TX_FRAMES`` and ``RX_FRAMES`` counters. It measures the endpoint-context
count from ``CONTEXT_OVERFLOW`` instead of assuming it. Coverage has not been measured.
