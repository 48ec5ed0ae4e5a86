RTL changes after freeze
========================

The RTL was frozen at 63b2133 and signed off in part by signoff-5. The changes below were made
after that, each for a figure of a run or a finding of the design review, and together, so that
synthesis and placement run once on the new RTL. Each row names the record with the figures.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Change
     - Reason
     - Record
   * - Clock gates of the proxies (``u_proxyN.u_cg_proxy``), the receiver's write side
       (``u_receiver.u_cg_receiver``) and the register block (``u_reg_block.u_cg_bus``), closed in
       idle, test enable on ``scan_en``
     - Signoff-5's idle standard-cell power was 36.2% of full load (26.455 of 73.163 mW), 17.736 mW
       of it in the clock network, against at most 18%. Design review row 18: gates that open only
       on writes cannot reach the target.
     - :doc:`power_breakdown` (power-1, the breakdown by domain and unit and the budget),
       :doc:`clock_gates` (synth-gates)
   * - The register block's gate also opens on a completed status handshake, a count update and an
       interrupt event
     - Design review row 22: a link loss on an idle bus would leave ``ahb_irq`` low.
     - :doc:`clock_gates`; bench run ``test=idle`` (link loss with no AHB traffic)
   * - Row gates on every word of the ingress, slot-free, receive and notice FIFO storage
     - The plan's area recovery and power. The ingress and receive rows were already gated by
       synthesis in signoff-5, so they change nothing there; the slot-free and notice rows are new.
       The notice rows are made for their 6,100 um2 (floorplan 57.11% without them).
     - :doc:`fifo_storage` (synth-4), the Power section of the specification
   * - Registered one-hot read selects next to the storage, two copies in the ingress FIFOs and one in
       the transmit and receive FIFOs
     - Signoff-5's worst setup path, ``u_ingress_fifo3.rd_binary[0]`` to
       ``u_tunnel3.u_ingress.buffer_data[28]`` at -2.261 ns, through the pointer's fanout buffers
       and the 32-way read multiplexer, in the cells where the router stalled.
     - :doc:`fifo_storage`
   * - One ``crossing_reset`` pair per port slice (``u_sliceN_utmi_reset``, ``u_sliceN_core_reset``)
       for its ingress, notice and slot-free FIFOs, in place of one pair per FIFO
     - Signoff-5 placed at 57.74% against 56% within a point inside the frozen outline, and the
       always-on handshakes drew 6.1 mW at both loads (power-1).
     - :doc:`fifo_storage`, wrappers section of the specification
   * - ``packet_mux`` ends an open ``thru_in_`` frame after 192 core cycles without a word, with a
       complemented CRC, counted in ``THRU_TRUNCATED``, and drops words up to the next
       ``thru_in_last``; an open through frame keeps ``u_cg_link`` open
     - Design review row 19: a neighbour that stops in mid-frame would leave the link in mid-frame
       with ``u_cg_link`` shut.
     - :doc:`clock_gates`; bench run ``test=thru_stop``
   * - Synthesis infers enable gates below the gates of the RTL
     - The first synthesis of the gated RTL gave 67,472 cells, over the ceiling of 64,000.
     - :doc:`clock_gates`

The area came back in steps, each read at floorplan with ``check-floorplan`` (at most 57%):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - Utilization
   * - synth-5 (a18433e)
     - row gates, five select copies cut to two in the ingress and one in the transmit and receive
       FIFOs, notice row gates on
     - 57,936
     - 56.95% (floorplan log; 57.11% without the notice row gates)
   * - synth-6 (f9f5e4e)
     - through source after every tunnel frame, proxy gate over its slice
     - 57,829
     - 57.02%
   * - (5440751, reverted)
     - transmit and receive FIFOs back on the pointer's multiplexer
     - 58,981
     - 57.23%
   * - synth-7 (d4224a2)
     - one ingress select register
     - 57,565
     - 56.81%

Synth-7 is the RTL of record: 57,565 cells, 15,757 flops and 1,145,938 um2 of standard cells,
against the corrected plan of about 61,600 cells and the ceiling of 64,000.

Cut frame after link_tx_rst_n
-----------------------------

The last step of ``test=reset_sweep`` starts ``link_tx_rst_n`` in 24 steps of 8 ns from the offer
of a 64-word through frame. From 48 ns on, the run stopped at 2a7b78f with:

.. code-block:: text

   [984009000] reset_sweep: link_tx_rst_n 48 ns after the offer
   [984293000] BENCH FAIL: frame word a9fedfda on pcs_tx with no start word

The transmit FIFO dropped only the words that came while its reset handshake blocked the write
side. While blocked, ``free_words`` is 0, so the mux held the through frame, and once the handshake
was over it sent the rest, which the framer wrote without a start flag. The PCS side then sent
those words with no start word ahead of them. The framer section of the specification asks for
the whole rest of the frame to be dropped.

We now keep two flags in the framer on the link region's clock. ``frame_open`` is set by a word
from the mux and cleared by the frame's last FIFO word (a through frame's last word, a tunnel
frame's CRC word or the cut word). ``discarding`` is set when the FIFO is blocked (its new output
``wr_blocked``) while a frame is open or a word is offered, and it suppresses every write up to
and including that last word. The mux, ``free_words``, ``framer_ready``, ``busy`` and
``frame_sent`` are unchanged, so the through port and the ``u_cg_link`` flags behave as before.
Neither flag can change while no frame is open, and while one is open the mux keeps the link
region running, so the gate needs no new flag.

.. list-table::
   :header-rows: 1

   * - Check
     - 2a7b78f
     - After the change
   * - ``--only lock,design,bench`` (``build/s_bench``)
     - bench fails on ``test=reset_sweep``
     - 19 of 19 runs pass, 173 s
   * - ``make clock-gates NUM_THREADS=3``
     - not run here
     - CLOCK GATES PASS, 46 steps, 47 quiet windows, 18 min 11 s
   * - ``make gate-dual``
     - not run here
     - GATE-DUAL PASS, 0 cycles differ on every seed, 2 min 1 s
   * - ``--only lock,design,bench,coverage,mutants`` (``build/s_mut``)
     - coverage and mutants stop, since the bench fails
     - mutants 27 of 30 general and 17 of 20 control, coverage 99.33% of lines and 98.98% of
       branches, 14 min 20 s

When the change was made, no bench step cut a tunnel frame this way. Since 7252c91 a step of
``test=reset_sweep`` does, and it fails with the drop removed (Resets in :doc:`../doc/verification`).
``TX_FRAMES`` still counts a frame that was dropped.

Power recovery after signoff-8
------------------------------

Signoff-8, the run of record of release 1.0, missed one target: idle standard-cell power was 19.7%
of full load against at most 18% (:doc:`signoff8`). Its breakdown by cause
(:doc:`power_causes`) showed that the reset handshakes do no work in idle and still hold 494 free
flops, and the specification's Power section (Idle power after signoff-8) plans the changes below
from it. The design review of that plan added rows 23 to 27 of :doc:`../doc/design_review`.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Covered by
   * - ``crossing_reset`` keeps one ``cleared_q`` and one ``wake`` per local clock (parameter
       ``LOCALS``), and ``holding`` waits for all of them
     - One half can then serve crossings whose pointers run on several gated clocks.
     - Bench, ``make gate-dual``
   * - One handshake pair for the four port slices (``u_slice_utmi_reset``,
       ``u_slice_core_reset``) in place of four
     - 81 free flops, about 0.51 mW at both loads
     - Bench (``test=reset_sweep``), ``make gate-dual``
   * - In the register block one pair between ``hclk`` and ``core_clk`` and one between ``hclk``
       and ``utmi_clk`` in place of 13 pairs; ``event_crossing`` and ``handshake_sync`` take
       ``clear`` and ``block`` from them; the ``core_clk`` half wakes the six regions
       (``reset_wake``)
     - 256 free flops, about 1.39 mW
     - Bench, ``make gate-dual`` (regions gated, a case without ``reset_wake``)
   * - The event copies (``dst_binary_q``) and stages three and four of the event synchronizers on
       ``clk_bus``; ``u_cg_bus`` opens on a stage difference and while either ``hclk`` half
       clears
     - 108 free flops, about 0.36 mW
     - Bench (``test=idle``, counters), ``make gate-dual`` (cases without each flag)
   * - The transmit FIFO's ``core_clk`` half wakes the link region (``wr_reset_wake`` through
       ``framer``)
     - Design review row 23
     - Bench (``test=reset_sweep``)

Mends at the ports
------------------

The changes below mend faults found at the block's ports, in the USB toggles, the prefetch slots
and SETUP, attach and bus reset, the hop count, the mux's pacing and fairness and the through
stalls. The specification describes them in the plan's Credits, Resynchronization and Toggles,
the interface's Frame format, and the sections of the proxy, tunnel, packet mux, receiver and
registers. The design review of the plan for them added rows 28 to 33 of
:doc:`../doc/design_review`. Each new bench step named in the table failed on the RTL of 1fb4aa2
(the same RTL as at 695e46a) and passes with these changes, and :doc:`../doc/verification` gives
the failure lines (Link-side steps and Proxy-side steps). The link-state step stopped at the attach on the old RTL, so its bus reset,
suspend and resume have run only on the new RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Covered by
   * - New ``usb_link_state`` (``u_link_state`` in each proxy, on the free ``utmi_clk``) for attach
       at full speed, bus reset, chirp, the host chirp handshake, revert, suspend and resume. It
       drives ``op_mode``, ``xcvr_select``, ``term_select`` and ``suspend_m`` from its registers,
       tokens are answered only while ``packets_on`` is high, and the transmitter holds
       ``tx_valid`` with 0x00 while ``chirp`` is high. ``utmi_receiver`` passes its registered
       ``rx_active`` on, and the file is added to the design's file list
     - The ports could not attach to a host, and a bus reset was not seen (USB 2.0 7.1.5.2,
       7.1.7.5). The PHY controls were constant.
     - Bench run ``test=idle``, step ``idle_link_states`` (attach on every port, bus reset with the
       handshake, suspend and resume on port 0, reset from high speed on port 1)
   * - On the ``bus_reset`` pulse the proxy clears every context and the collected requests,
       leaves its queued packets without a context, owes a ``KIND_BUS_RESET`` mark
       (``ingress_packer``) and holds a pending restart, in which no OUT or SETUP is accepted and
       IN and PING get NAK. The FLUSH that ends it empties every slot. ``tunnel_ingress`` takes the
       mark even with the frame table full and restarts one cycle later, and ``tunnel_transmit``
       sets H0[19] in each RESYNC while ``bus_reset_pending`` is set
     - A bus reset reached neither the proxy's contexts nor the far devices (USB 2.0 9.1.1.3).
       Design review rows 30 and 31.
     - Bench run ``test=idle``, ``link_reset_port`` on all four ports and from high speed on
       port 1
   * - ``ingress_packer`` decodes ClearFeature(ENDPOINT_HALT), SetConfiguration and SetInterface in
       a SETUP to endpoint 0. ``endpoint_contexts`` collects the device's contexts when the SETUP
       is queued and applies the request at that SETUP's OUT_ACK (queue kind ``ENTRY_REQUEST``),
       and OUT packets queued behind it lose their flip. SetInterface marks the contexts
       unsynchronized, so an OUT takes either toggle and IN data goes out with the far device's
       toggle, which the tunnel passes in bit 10 of SLOT_FILL. The trailer carries the received
       toggle
     - Toggles were not reset by ClearFeature(ENDPOINT_HALT), SetConfiguration or SetInterface
       (USB 2.0 9.4.5, 9.1.1.5).
     - Bench run ``test=proxy``, steps ``proxy_clear_halt`` (port 0), ``proxy_set_configuration``
       (port 1) and ``proxy_set_interface`` (port 2)
   * - A good accepted SETUP to (a, e) allocates the missing IN context (a, e) at toggle 1, and
       pulses ``context_overflow`` when none is free
     - The first control transfer on an endpoint other than 0 went out as DATA0 (USB 2.0 8.5.3).
     - Bench run ``test=proxy``, step ``proxy_control_endpoint3`` (port 1)
   * - A doubt bit per slot in ``slot_table``, set when the transmitter loads the second CRC16
       byte of a packet that is not spoiled (``sent``). A FLUSH or ``tunnel_in_reset`` empties only
       the slots not in doubt, and a clean host ACK frees the slot that was sent, also after a
       restart
     - A host ACK received damaged, then a restart, lost the next IN data as a repeat (USB 2.0
       8.6.4). Design review row 28.
     - Bench run ``test=proxy``, step ``proxy_damaged_ack_restart`` (port 3)
   * - The tunnel's record of full slots (``slot_full`` in ``tunnel_receive``) outlives a restart
       and starts with every slot full at reset. Granted counts start at its free slots, and the
       peer's counts come from its RESYNC or RESYNC_ACK (0 until then). The proxy owes a slot-free
       notice for every slot it empties, at a FLUSH too, for every empty slot after
       ``tunnel_in_reset`` and for all four after ``rst_n`` (``free_owed_q``). At a proxy reset
       the tunnel marks every slot full, with ``credit_out`` for the free ones, and takes no frame
       still arriving
     - A slot kept in doubt keeps its credit, and granted counts fixed at 3 and 1 after a restart
       would grant a credit for a slot that is still full. Design review row 28.
     - Bench run ``test=proxy``, step ``proxy_damaged_ack_restart``. The proxy reset is also met by
       the older ``utmi_rst_n`` step of ``test=idle`` (``idle_utmi_reset``), which passed before
   * - ``tunnel_transmit`` keeps four entries of device address and sequence number of the latest
       SETUP to endpoint 0, cleared by a restart, the oldest retired once ``next_seq`` is 128 past
       it. ``tunnel_receive`` compares the H3[7:0] of each endpoint-0 IN frame with its address's
       entry (``built_stale``), and also drops the frame when a SETUP to that address is committed
       before it takes effect (``setup_renewed``). A stale frame is accepted on the link, fills no
       slot and grants its endpoint-0 credit again
     - A stale answer was taken as the data stage of the next control read (USB 2.0 8.5.3).
       Design review row 29.
     - Bench run ``test=proxy``, steps ``proxy_stale_answer`` (port 2) and
       ``proxy_stale_answer_lost`` (port 3, both cases)
   * - A good OUT, PING or SETUP token to (a, 0) frees slot 0 when it holds data for a, and an IN
       token that finds no filled slot for its endpoint frees the stale slots of its class.
       ``slot_table`` keeps an age per slot, restarted by a fill or a read. A 16-bit tick counter
       on the free clock ages the slots every 65,536 cycles while one is full, and its last count
       opens the proxy gate. Slot 0 is stale after ``SLOT0_AGE_TICKS`` (2), slots 1 to 3 after
       ``SLOT_AGE``
     - Slots that the host would not read were never freed, and transfers to other devices and
       endpoints waited on them (USB 2.0 8.5.3.3). Design review row 32.
     - Bench run ``test=proxy``, step ``proxy_status_frees_slot`` (port 0). Bench run
       ``test=idle``, step ``idle_slot_ageing`` (ports 2 and 3)
   * - The outstanding queue has ``OUT_QUEUE_ENTRIES`` (4) entries. OUT and PING need fewer than 3
       queued and a credit, a SETUP fewer than 4 and no credit. The credit counters are 4-bit
       signed. ``tunnel_link_state`` reads the endpoint-0 differences of the told and queued counts
       against the peer's as signed, for the CREDIT notices and the starved class
     - A SETUP without credit got no answer, and host controllers gave the transfer up (USB 2.0
       8.4.6.4). Design review row 33.
     - Bench run ``test=credits``, steps ``credits_endpoint0`` and ``credits_slow_control`` (every
       port)
   * - ``CTRL[19:16]`` ``FAR_HOP`` (reset 0), copied to the core with the other configuration
       fields (35 bits), and sent by every tunnel in H0[27:24] of each frame
     - Tunnel frames always carried hop 0, so a far zone several hops away never came up.
     - Bench run ``test=link``, step ``link_far_hop`` (``FAR_HOP`` 2, then 0)
   * - ``SLOT_AGE`` at ``0x034`` (RW, reset 0xFF), which reaches the proxies through a two-stage
       synchronizer per bit on ``utmi_clk`` (``u_slot_age_sync``). Accesses from ``0x038`` up get
       ERROR
     - Design review row 32. The age of slots 1 to 3 is set by software, and the reset value
       covers a hub polled at 256 ms. The field is written only while ``ENABLE`` is 0, so it
       crosses bit by bit.
     - Bench run ``test=idle``, step ``idle_slot_ageing``, with ``SLOT_AGE`` written to 1 while
       ``ENABLE`` is 0. The register error step of ``test=proxy`` now takes ``0x038`` as the first
       address outside the map
   * - ``packet_mux`` starts a tunnel frame at 18 free words of the transmit FIFO (``FRAME_ROOM``,
       was 24)
     - Idle words between backlogged tunnel frames. ``free_words`` trails the reads by four to five
       words, and 18 leaves one entry against overflow and two levels against an idle link
       (packet_mux, Tunnel frames).
     - Bench run ``test=workload``, step ``workload_back_to_back`` (13 frames exactly 135 link
       cycles apart)
   * - ``packet_mux`` does not choose in the cycle after a tunnel frame's last word
       (``after_tunnel``), so the turn and the deficit stay with that tunnel until its next
       request can be seen
     - Deficit round robin lost a tunnel's deficit after each frame, because ``request_q`` still
       showed the request that the grant had taken down.
     - Bench run ``test=workload``, step ``workload_deficit_visit``
   * - The receiver gives a waiting through word up at a receive FIFO level of 24 (``STALL_LIMIT``,
       was 22)
     - A stall within the limit at the start of a through frame cut it. At 24 the FIFO still holds
       at most 30 of its 32 entries (receiver, Stall margin).
     - Bench run ``test=through``, step ``through_start_stalls``
   * - ``thru_valid`` is set in the cycle after the queue takes a word, no longer after four cycles
       of ``thru_wake`` (``wake_history`` removed)
     - The same stall. The through path takes a word only once its register gate has opened, so
       the wait was not needed, and without it fewer words back up at a frame's start.
     - Bench run ``test=through``, step ``through_start_stalls``
   * - ``tunnel_transmit`` keeps no frame length in its table and derives it from the byte count
     - The byte count already gives the length, so the four 8-bit length registers of each tunnel
       are saved.
     - No new step. The far end checks the length of every DATA frame against its byte count in
       every run

Mends after signoff-12
----------------------

Three more faults at the ports came from the mends above, each with an input that USB 2.0 and the
specification allow. Each new step failed on the RTL of 86988f0 (the RTL of signoff-12) and passes
with these changes, and :doc:`../doc/verification` gives the failure lines. With all three on main,
the project's bench (``signoff run ... --only lock,design,bench``) passed 19 of 19 items.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Covered by
   * - ``ingress_packer`` passes bit 7 of ``bmRequestType`` on, and each OUT context keeps the
       direction of its latest SETUP (``control_write_q``). An OUT or PING to (a, 0) frees slot 0
       only outside a control write
     - A control write's status answer was lost when the host repeated its last data packet, since
       every OUT or PING to (a, 0) freed slot 0 (USB 2.0 8.5.3, 8.6.4)
     - Bench run ``test=proxy``, the control write step, on all four ports (ports 1 and 3 with a
       PING first)
   * - The tunnel's SETUP table has ``EP_CONTEXTS`` / 2 entries, rounded up, one per device
       address, each holding the endpoint and sequence number of the device's latest SETUP on any
       endpoint. Frames of both credit classes are checked against it, and a dropped general frame
       gets its credit back. A SETUP token frees every slot that holds data for its endpoint
     - Stale answers reached the host beyond four devices, and on control endpoints other than 0
       (USB 2.0 8.5.3, 9.6.6)
     - Bench run ``test=proxy``, the stale-answer step (endpoint 3 at ``EP_CONTEXTS`` 8; the case
       of more than four devices ran only in a copy built with 32)
   * - Each OUT endpoint context holds a 2-bit interface number (0 to 2, 3 for none), filled from
       the first configuration's descriptor as the proxy sends it to the host, through the
       contexts' own comparators. A SetInterface sets the recorded OUT contexts of its interface to
       DATA0, keeps those of other interfaces, and marks the rest unsynchronized
     - After a SetInterface a repeated OUT on an endpoint of another interface reached the far zone
       twice, since every endpoint of the device was marked unsynchronized (USB 2.0 9.1.1.5,
       9.4.10, 8.6.4)
     - Bench run ``test=proxy``, the repeated OUT step after SetInterface, on all four ports, with
       an 83-byte descriptor whose first packet the proxy sends twice

Synthesis of main with the three changes gave 66,332 cells (66,186 by the unit table, buffers and
ties aside), 2,700 more than signoff-12's 63,632. Each proxy grew by 429 to 541 cells and 52 flops,
each tunnel by 113 to 203 cells and 27 flops. That is over the 64,000 cells that the locked limits
plan, within the sign-off size check's bound of 1.5 times that, and it puts utilization at floorplan
at 59.72% in the frozen outline (`make check-floorplan` on the placed database). The first forms of the two larger changes, with an
``EP_CONTEXTS``-entry SETUP table and an eight-entry interface map beside the contexts, came to
75,511 cells, and were rebuilt in the forms above for area.

SETUP table key and interface records
--------------------------------------

Two of the mends above left cases that still passed a stale answer or doubled a packet, each with
an input that USB 2.0 and the specification allow. Each new step of ``test=proxy`` failed on the
RTL of db71a6f and passes with these changes (:doc:`../doc/verification` gives the failure lines).
With both on main, the project's bench passed 19 of 19 items.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Covered by
   * - The tunnel's SETUP table finds an entry by address and endpoint, for a committed SETUP and
       for an arriving IN frame, so each control endpoint in use has an entry of its own
     - A SETUP to endpoint 0 took the entry of the same device's endpoint 3, and an answer built
       before the latest SETUP on endpoint 3 reached the host as data of the new transfer
       (USB 2.0 5.5, 8.5.3, 9.6.6)
     - Bench run ``test=proxy``, the stale-answer step on endpoint 3 beside endpoint 0, on all
       four ports
   * - The descriptor parser reads every configuration descriptor, of any index, takes
       bConfigurationValue, and records the whole interface byte of each OUT endpoint under its
       configuration. Each context keeps one exact record, the interface that the other
       configurations give (or mixed), and its device's configuration from SetConfiguration.
       GetDescriptor no longer clears records
     - An OUT endpoint in interface 3 or above, or in a device whose second configuration was read
       after the first, had no record, so SetInterface marked it unsynchronized and a repeated OUT
       there reached the far zone twice (USB 2.0 9.1.1.5, 9.4.3, 9.4.10, 9.6.3, 8.6.4)
     - Bench run ``test=proxy``, the three repeated-OUT steps (four interfaces, two
       configurations in index order, two read in reverse), on all four ports

Synthesis with both changes gave 72,011 cells (71,865 by the unit table) and 17,688 flops, 5,679
cells and 1,148 flops more than at ebec221. Nearly all of it is in the proxies (33 flops more in
each of their 32 contexts, with the compares that go with them). That is 12.5% over the 64,000 cells
that the locked limits plan and within the size check's bound of 96,000, and it puts utilization at
floorplan at 62.60%.

Descriptor records per configuration
------------------------------------

The interface records of the section above kept, for each OUT context, one configuration exactly
and one interface for all the others, or a mark that they disagreed. Two inputs that USB 2.0
allows (9.4.3, 9.4.7, 9.4.10, 9.6.3, 8.6.4) left an OUT endpoint in use without a place in the
device's configuration, so SetInterface marked it unsynchronized and a repeated OUT there reached
the far zone twice: three configurations read in index order with the second selected, and two
configurations with the second's descriptor read again while the device was in it, after which
the first was selected.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Covered by
   * - The records move out of the contexts into a pool of 2 x ``EP_CONTEXTS`` entries, each with
       a context index, a configuration value and the endpoint's interface. A configuration read
       again rewrites its own record, a new one takes the lowest free entry, and SetInterface
       places a context by its record of the device's configuration
     - the two inputs above: with one exact record and one merged field, the selected
       configuration's interface was in neither
     - Bench run ``test=proxy``, the three-configuration step (device 85) and the step with a
       descriptor read again (device 84), on all four ports
   * - With the pool full, a record of the device's configuration takes the lowest record of its
       own context and any other record is dropped, and the context notes the drop. A context that
       SetInterface finds unplaced after a drop is lost: its tokens get NAK with
       ``context_overflow`` until SetConfiguration, ClearFeature(ENDPOINT_HALT), a SetInterface
       that places it in the named interface, or a bus reset
     - a bounded store cannot hold every configuration of every device, and an unplaced endpoint
       that took its next packet whatever its toggle would double a repeated one
     - Bench run ``test=proxy``, the step with the pool full (device 83), on all four ports

The first two steps fail on the RTL of f7e0af9. The lines below are from ``test=proxy`` in copies
of the bench at this commit's steps, not kept: the first with the bench as it stands, the second
with the three-configuration step left out so that the run reaches the next one. A copy of the
bench and block built with ``EP_CONTEXTS`` 32 fails the first step the same way (below). On the
changed RTL ``test=proxy`` passes, also in the copy with ``EP_CONTEXTS`` 32.

.. code-block:: text

   three configurations   [835033000] BENCH FAIL: port 1 OUT to address 85 endpoint 1 with DATA0 got NYET, allowed mask ...0110 (shortened)
   read again             [836400000] BENCH FAIL: port 1 OUT to address 84 endpoint 1 with DATA0 got NYET, allowed mask ...0110 (shortened)
   three, EP_CONTEXTS 32  [875265000] BENCH FAIL: port 3 OUT to address 85 endpoint 1 with DATA0 got NYET, allowed mask ...0110 (shortened)

The step with the pool full fails on a copy of the changed RTL, not kept, in which SetInterface
marks an unplaced context unsynchronized whether or not it dropped a record (``lost_target``
held at 0):

.. code-block:: text

   pool full, no loss     [990694000] BENCH FAIL: port 0 PING to address 83 endpoint 1 got ACK, allowed mask ...0100 (shortened)

In the copies with ``EP_CONTEXTS`` 32, ``test=reset_sweep`` fails as well, on the RTL of f7e0af9
and on the changed RTL alike, at a step that counts on eight contexts ("OUT to a ninth endpoint
after the first-cycle SETUP got ACK"); the sign-off bench builds the block with 8 only.

Synthesis with the pool gave 76,321 cells (76,175 by the unit table) and 18,200 flops, 4,310 cells
and 512 flops more than at f7e0af9, all of it in the proxies (each proxy's 16 records of 20 bits
less the 27 bits a context of the fields they replace, with their compares). Floorplan
utilization is then 64.18%. A first version with four records in each context (68 bits a
context) came to 77,665 cells and 66.1%, for which the slices no longer fit the outline, so the
records became one pool a proxy.

NAK probe at a new DATA grant
-----------------------------

A NAK outside a replay always moved the send pointer back to the acknowledged pointer, whether or
not any frame was unacknowledged. In the cycle in which the grant of a new DATA frame n takes
effect, the pointer went back to n while ``sent_high`` stepped to n + 1, so frame n was sent a
second time. ``REPLAYS`` did not count that replay, because its count read ``sent_high`` before the
step, and the probe's CONTROL answer was owed as well.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Covered by
   * - ``tunnel_transmit``: one condition (``frames_out``, frames unacknowledged at the new ack)
       gates the go-back of a timer expiry or a NAK, its ``REPLAYS`` count and, for a NAK, the
       CONTROL answer, which is owed exactly when no go-back starts
     - the tunnel page, Received frames: a NAK that finds nothing unacknowledged after the ack of
       its own frame owes a CONTROL frame instead of a replay
     - Bench run ``test=link``, the probe step at the grant of a new DATA frame, on tunnels 1 and 3

With ``rtl/tunnel_transmit.sv`` of 5d54e3d the step stops in its eleventh trial (frame 13 sent
twice, ``REPLAYS`` +0, :doc:`../doc/verification`, Link-side steps). With 6246dcb it passes. The
timer case changes nothing, since the replay timer runs only while a frame is unacknowledged and an
acknowledgment in the expiry's cycle wins. Synthesis of 6246dcb gives 76,558 cells (76,321 before).
