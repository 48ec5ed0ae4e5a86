Integration notes
=================

istres-utr is handed over as one hard block. This page lists what the chip needs to place, power,
clock and time it. Ports and registers are in :doc:`interface`.

Hand-off views
--------------

``make handoff`` writes every view from the final database (``final.odb`` and the files written
with it) into ``build/handoff/``, or ``$(FLOW_DIR)/../handoff`` for another build folder. On the
signoff-5 database it took about 5 minutes with two threads.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
     - Corner
   * - layout
     - ``istres_utr.gds``
     - KLayout, streaming ``final.def`` with the kit's cell and SRAM layouts
     - none
   * - abstract
     - ``istres_utr.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, without its TopMetal1 obstruction
     - none
   * - timing model
     - ``istres_utr_slow_1p08V_125C.lib``, ``istres_utr_typ_1p20V_25C.lib``,
       ``istres_utr_fast_1p32V_m40C.lib``
     - ``write_timing_model``, one OpenROAD session for each corner with that corner's SPEF
     - the file's
   * - netlist
     - ``istres_utr.v``
     - ``write_verilog``, with scan and clock tree, without fill
     - none
   * - parasitics
     - ``istres_utr_slow_1p08V_125C.spef``, ``istres_utr_typ_1p20V_25C.spef``,
       ``istres_utr_fast_1p32V_m40C.spef``
     - one OpenRCX extraction with the kit's rules, capacitance scaled by 1.12 for slow and 0.88
       for fast as sign-off does
     - the file's
   * - constraints
     - ``istres_utr_func.sdc``, ``istres_utr_shift.sdc``
     - ``write_sdc`` after reading ``constraints/func.sdc`` or ``constraints/shift.sdc`` with the
       mode's case analysis, every reference pin resolved
     - none
   * - UTMI pin order
     - ``utmi_pin_order.txt``
     - a copy of ``constraints/utmi_pin_order.txt``
     - none

The abstract obstructs Metal1 to Metal5 over the whole outline and has its supply pins on
TopMetal1. The tool also obstructs TopMetal1, over the pins, so that obstruction is taken out.

Each timing model is written from the functional constraints in a session with only its own corner
loaded. With several corners loaded, the fast model gets the slow corner's clock-to-output, which
hides hold misses at the chip. The model has setup and hold arcs for every input, one
clock-to-output table for every output over the load beyond the pin, and the shortest and longest
clock insertion on each clock pin. It carries no port delay and no derate. Three things are done
around ``write_timing_model``, because its output was wrong without them:

- The constraints are read without ``set_driving_cell`` and ``set_load``. The driver on the clock
  ports counted into every arc, and the board's 20 fF was added to every load index.
- Each output gets its own net's wire capacitance as a load, and the SPEF is read again before
  the model is written. The tool leaves that wire out, which made the clock-to-output up to
  0.15 ns early at the slow corner of signoff-5.
- ``VDD`` and ``VSS``, which the tool lists as signal inputs, become power and ground pins.

The library comment gives the mean clock arrival at the registers of each clock, from which the
port budgets count (see Timing below). At the slow corner of signoff-5 it was 2.466 ns for
``core_clk``, 2.187 ns for ``link_tx_clk``, 2.535 ns for ``link_rx_clk``, 2.492 ns for
``utmi_clk`` and 2.565 ns for ``hclk``.

Note these limits of the timing models:

- A clock-to-output arc has one delay, the latest. The earliest routed clock-to-output of signoff-5
  was up to 44 ps earlier at the fast corner (71 ps at the slow one), so hold on the block's outputs
  must keep that margin at the chip.
- The raw resets and ``pcs_rx_locked`` have plain setup arcs to every clock that samples them. Their
  maximum delay is not in the model, so the chip must time them as asynchronous inputs.
- The arcs carry no derate, while sign-off derates the block's own paths by 5% early and late. The
  chip must keep that margin on the port paths, which was 0.41 ns at the slow corner on
  ``thru_in_data[20]`` of signoff-5 (see below).
- Ports that the design ties or leaves unread, and ``test_mode`` and ``scan_en``, which are held at
  0 in ``func``, have no arcs.

Integrator's check
~~~~~~~~~~~~~~~~~~

``make check-handoff`` reads the views back as the chip would and fails on any mismatch. It is one
of the own checks that ``make signoff`` runs, and ``make check-handoff-bad`` runs it on a broken
copy of the views. The script is ``scripts/check_handoff.py``. It runs OpenSTA in a session for each
corner on the netlist, that corner's SPEF and the kit's Liberty, and another with the timing model
in a chip netlist.

.. list-table::
   :header-rows: 1

   * - Compared
     - Against
     - Passes when
   * - pin names and directions in the LEF, the GDS labels, each Liberty model and the netlist
     - the ports of the floorplan database
     - every view has the same 379 signal pins with the same directions
   * - edge and layer of each pin in the LEF and the GDS, and the UTMI order
     - the floorplan database and ``utmi_pin_order.txt``
     - same edge and layer, LEF and GDS shapes equal, each UTMI group west to east
   * - supply pins
     - LEF, GDS and Liberty with each other
     - ``VDD`` and ``VSS`` on the same TopMetal1 shapes, power and ground pins in every model
   * - obstructions and TopMetal2
     - LEF and GDS
     - Metal1 to Metal5 obstructed over the outline, nothing else, no TopMetal2 shape
   * - every port, pin, cell, net and clock named in both SDC files
     - the netlist
     - all found
   * - every setup, hold, clock-to-output and clock tree arc of each model
     - an STA of the netlist at that corner under the model's conditions
     - within 5 ps (clock-to-output 10 ps), no arc or path on one side only
   * - mean clock arrival in each library comment
     - the same STA
     - within 10 ps
   * - each model in a chip netlist, with the limits' port budgets, driver, load and clock
       uncertainty counted from the mean clock arrival
     - the budgets in ``signoff/istres_utr.limits.toml``
     - setup and hold slack of every port at least 0, output hold also with the earliest routed
       clock-to-output
   * - clock-to-output of the three models
     - each other
     - slowest at the slow corner and fastest at the fast one

The model is written without derates, so the budget check is derate-free. Sign-off times the same
ports with 5% derates on the block's own netlist. The asynchronous inputs are left out of the
budgets.

On the signoff-5 database the check passed in about 5 minutes with two threads:

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest arc difference
     - Worst setup slack to a budget
     - Worst hold slack to a budget
   * - slow
     - 6.5 ps
     - 0.005 ns (``thru_in_data[20]``)
     - 0.385 ns (``pcs_tx_data[21]``)
   * - typical
     - 4.9 ps
     - 1.795 ns (``thru_in_data[20]``)
     - 0.220 ns (``pcs_tx_data[21]``)
   * - fast
     - 2.9 ps
     - 2.805 ns (``thru_in_data[20]``)
     - 0.109 ns (``utmi3_tx_data[3]``, earliest clock-to-output)

On signoff-12's views (``make handoff`` in main's latest full run, 484b98f, which the sign-off
command passed) the check read every pin (379 signal pins in the netlist, LEF, GDS and floorplan),
every object of both SDC files (none missing) and every budget, and found the views in agreement.

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest arc difference, model against routed netlist
     - Worst setup slack to a budget
     - Worst hold slack to a budget
   * - slow
     - 5.2 ps
     - 0.649 ns (``thru_in_data[27]``)
     - 0.586 ns (``hreset_n``); 0.757 ns with the earliest clock-to-output (``ahb_hrdata[16]``)
   * - typical
     - 3.6 ps
     - 2.207 ns (``thru_in_data[27]``)
     - 0.336 ns (``hreset_n``); 0.430 ns with the earliest clock-to-output (``ahb_hrdata[16]``)
   * - fast
     - 2.6 ps
     - 3.058 ns (``thru_in_data[0]``)
     - 0.205 ns (``hreset_n``); 0.258 ns with the earliest clock-to-output (``ahb_hrdata[16]``)

On these views the models' clock-to-output is up to 90.8 ps later than the routed
netlist's earliest at the slow corner (``utmi2_tx_valid``) and 58.0 ps at the fast corner
(``utmi0_tx_valid``), and 26 budgeted ports have no timed path in the models. On signoff-8's views
the check found the views in agreement as well; these are the views of release 1.0.

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest arc difference, model against routed netlist
     - Worst setup slack to a budget
     - Worst hold slack to a budget
   * - slow
     - 4.6 ps
     - 0.619 ns (``thru_in_data[3]``)
     - 0.431 ns (``pcs_tx_data[29]``, earliest clock-to-output)
   * - typical
     - 3.0 ps
     - 2.186 ns (``thru_in_data[3]``)
     - 0.245 ns (``pcs_tx_data[29]``, earliest clock-to-output)
   * - fast
     - 2.3 ps
     - 3.055 ns (``thru_in_data[3]``)
     - 0.141 ns (``pcs_tx_data[29]``, earliest clock-to-output)

The models' clock-to-output is the latest; the routed netlist's earliest is up to 105.9 ps sooner
at the slow corner and 64.9 ps at the fast corner (both ``scan_out[5]``), which a
hold check at the chip against the model does not see. 46 budgeted ports have no timed path in the
models, and the five asynchronous inputs (``core_rst_n``, ``link_rx_rst_n``, ``link_tx_rst_n``,
``pcs_rx_locked``, ``utmi_rst_n``) are left out of the budgets. On signoff-6c's views the model of
``scan_out[0]`` read 10 to 19 ps later than the routed netlist (its driver had a load index of its
own, a ``sg13g2_buf_2``); since signoff-7 its output driver is a ``sg13g2_buf_1`` like those of the other scan
outputs.

On signoff-6c, ``thru_in_data[20]`` met its 3.9 ns input budget by only 5 ps at the slow corner without derates.
With the hand-off constraints as they are (5% derates, board driver), an STA of that hand-off
netlist at the slow corner gave it -0.408 ns, and ``thru_in_data[15]`` -0.392 ns.

The broken copy drops ``ahb_irq`` from the LEF and moves ``utmi1_tx_valid`` to its north edge,
delays one setup arc of the slow model by 0.2 ns, gives the fast model the slow clock-to-output of
``pcs_tx_data[5]``, adds a TopMetal2 rectangle to the GDS and names a flop that does not exist in
the shift constraints. The check reported all six faults (``tests/cases/handoff_bad/expected.txt``)
in about 5 minutes. For the views of another build folder, give ``FLOW_DIR`` to either target; the
check then reads that folder's ``1_floorplan.odb`` as well.

Outline and pins
----------------

The die is 2489.76 x 1659.84 um. Pins sit on the edges named in :doc:`interface`, on Metal2 to
Metal5. Each UTMI port's pins form one group on the south edge, in the PHY order of
``constraints/utmi_pin_order.txt``, west to east, port 0 westmost. The chip routes nothing over the
block on Metal1 to Metal5.

The GDS carries no metal fill. The standard-cell rows are filled with the kit's plain fill cells,
but no fill shapes are drawn on the metal and TopMetal layers, and the sign-off DRC did not check
density. Metal fill and the density rules are therefore left to the chip, which fills the block's
area together with the rest of the die and checks density over the whole chip.

Power
-----

The chip should budget 56.3 mW for the block under sustained load: 53.1 mW of standard cells and
3.2 mW of SRAM at the typical corner (1.20 V, 25 C), from the bench's sustained workload window with
the extracted parasitics of the final layout (signoff-12, ``make power-ratio``). Idle, with every
tunnel idle and the links up, is 9.1 mW of standard cells. The fast corner was last measured on
release 1.0's layout (signoff-8), where the same activity drew 68.4 mW against 56.6 mW at typical;
signoff-12 has no fast-corner figure, and signoff-8's, scaled by the typical figures (about 68 mW), sizes
the supply. The sign-off power check of signoff-12 read 55.30 mW over the workload's load window;
signoff-8's read 38.05 mW because it then averaged the whole workload run
(:doc:`../runs/power_causes`). The budget by clock domain is in :doc:`plan`
(Power).

The supply pins are the TopMetal1 straps, which run over the whole block at a 65.6 um pitch. The
chip joins them from TopMetal2 with vias along each strap. The block draws no TopMetal2, so the
chip's TopMetal2 straps may pass anywhere over it, and they must keep the kit's wide-metal spacing
(5 um where a line wider than 5 um runs beside another for more than 50 um). The static IR drop limit
of 3% per rail is shared between the chip and the block, so the chip's own grid should stay within
its part of it. The block's drop is computed with the chip feeding each rail where horizontal
TopMetal2 straps cross the TopMetal1 straps, one VDD and one VSS strap in every 150 um of height (VDD
at 75 um, VSS at 150 um and then every 150 um). A chip grid with fewer crossings over the block
must be analysed again with its own feed points.

Clocks and resets
-----------------

The five functional clocks are asynchronous to one another, so the chip needs no phase relation
between them and no balancing between their sources.

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Source
     - Edge
   * - ``core_clk``
     - 8.695 ns (115 MHz)
     - chip PLL
     - north
   * - ``utmi_clk``
     - 16.666 ns (60 MHz)
     - USB PHY PLL, shared by the four ports
     - south
   * - ``link_tx_clk``
     - 10 ns
     - SerDes transmit PLL
     - east
   * - ``link_rx_clk``
     - 10 ns, within 300 ppm of ``link_tx_clk``
     - SerDes recovered clock
     - east
   * - ``hclk``
     - 20 ns
     - fabric clock
     - north

Every clock port is a single load inside the block (the first trunk or tree buffer). The
insertion delay from each port to the registers is in the timing models and in the trunk record
(:doc:`../runs/run_of_record`).

There is one active-low reset for each clock. Each must stay low for at least 100 ns, which is
five ``hclk`` cycles, so that every other domain's level synchronizer sees it. ``hreset_n`` must be
released synchronously to ``hclk``, since it clears the ``hclk`` flops directly. The other four
are synchronized inside the block and may be asserted and released at any time and in any order.
No order between the resets is needed at power-up. It is enough that all five are low together
for 100 ns with every clock running, and that each clock runs within its period before its reset
is released. A clock that is stopped while another domain is reset is allowed. The crossings to
it stay blocked until it runs again, and then finish their reset handshake. Frames that arrive
while ``core_clk`` is stopped are lost, and the far zone's replay recovers them.

A ``utmi_rst_n`` loses the IN data in the prefetch slots of all four ports and the OUT packets
that have not yet reached a tunnel's frame table. The endpoint contexts of all four ports start
again, toggles included. OUT packets already in a frame table still reach the far zone.

After the last release, each crossing carries words again within about 0.3 us, and each tunnel
then resynchronizes with the far end, which takes far longer. The register block takes an AHB
transfer in the first ``hclk`` cycle after ``hreset_n`` rises.

Test mode
---------

Scan is full: every flop is on one of ten chains, and each chain stays in one clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
   * - ``scan_in[0]`` to ``scan_in[4]``
     - ``core_clk``
   * - ``scan_in[5]``, ``scan_in[6]``
     - ``utmi_clk``
   * - ``scan_in[7]``
     - ``link_tx_clk``
   * - ``scan_in[8]``
     - ``link_rx_clk``
   * - ``scan_in[9]``
     - ``hclk``

For test, the chip drives its 25 MHz test clock (40 ns) into all five clock ports and holds
``test_mode`` at 1, which keeps the four synchronized resets inactive. ``hreset_n`` is not blocked by
``test_mode``, so the chip holds it at 1 in shift and capture. ``scan_en`` at 1 shifts the chains
and opens every clock gate. With ``scan_en`` at 0 one capture cycle runs in the ``func`` paths.
The ``shift`` constraints of the hand-off time the chains and the capture cycle at the test clock,
with one clock for each port (``test_clk_core``, ``test_clk_link_tx``, ``test_clk_link_rx``,
``test_clk_utmi`` and ``test_clk_hclk``). The chip must bring its test clock to the five clock
ports within 0.2 ns of one another. Every path from one port's tree to another's, such as
``core_clk`` registers into the ``hclk`` synchronizers, is timed against that skew in either
direction, given as a source latency of 0 to 0.2 ns on each test clock. Because the tester's clock
reaches every sink of the five trees, the trees are built to one insertion window, and their skew
across the domains is reported as ``test_clk`` with the other clocks. In functional use,
``test_mode`` and ``scan_en`` must be tied to 0 and ``scan_in`` may be left at any level. After a
scan test every register, the reset handshakes' flags included, holds scan data, so the chip applies
all five resets as at power-up before it returns to ``func``.

Through port
------------

The neighbouring link block on ``thru_in_`` and ``thru_out_`` must keep to the limits of
:doc:`interface` (Through port), repeated here because they bind the chip:

* Our ``thru_in_ready`` can stay low for up to 159 core cycles (1.38 us) in a row, the time of one
  tunnel frame and its wait for room in the transmit FIFO, however many tunnels send, with
  ``DRR_QUANTUM`` at its reset value of 134 or more. A smaller quantum makes the wait longer.
* Inside a frame on ``thru_out_``, the neighbour's backlog must stay below 22 words, counted from
  any cycle of the frame as the words that the link delivers at 0.87 per core cycle less the words
  it takes. A single stall of 25 core cycles takes 21.7 of them. Beyond that our receiver cuts the
  frame with a bad CRC.

A neighbour built like this block does not meet the second rule while its own tunnels are busy, so
a chain of such blocks cuts through frames under sustained load, and the tunnels' end-to-end replay
recovers them. A neighbour whose ``thru_in_valid`` stays low for 192 core cycles inside a frame has
that frame ended by us, and loses the words that follow up to its next ``thru_in_last``.

USB ports and software
----------------------

Each UTMI+ port acts as a high-speed device towards its host. A link state machine in each proxy
plays the device's part in attach, bus reset, the high-speed handshake, suspend and resume
(:doc:`plan`, port_proxy, Link states), and it drives the PHY controls from its own registers:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Use
   * - ``utmiN_op_mode[1:0]``
     - out
     - 10 (chirp) during our chirp K and the host's chirps, 00 otherwise
   * - ``utmiN_xcvr_select[1:0]``
     - out
     - 00 (high speed) from our chirp K on and in high speed, 01 (full speed) at attach and from
       the revert after 3 ms of idle bus until a resume has ended or a bus reset is seen
   * - ``utmiN_term_select``
     - out
     - 0 in high speed, 1 (full-speed terminations with the D+ pull-up) otherwise
   * - ``utmiN_suspend_m``
     - out
     - 0 while the port is suspended
   * - ``utmiN_tx_valid``, ``utmiN_tx_data[7:0]``
     - out
     - held at 1 and 0x00 for 1.1 ms to send our chirp K, besides the packets
   * - ``utmiN_line_state[1:0]``
     - in
     - bus reset, the host's chirps, idle, suspend and resume, sampled by a single register on
       ``utmi_clk``
   * - ``utmiN_rx_active``
     - in
     - bus activity in high speed, besides the packets

After ``utmi_rst_n`` every port is attached at full speed with its pull-up on, and it works at
high speed once the host has reset the bus and answered our chirp. A port that was at high speed
is back in that attach state after every ``utmi_rst_n``, until the host resets its bus again. A
full-speed host does not answer the chirp and leaves the port in the attach state, because the
block works at high speed only. The block has no VBUS input, so keeping the pull-up off while
VBUS is absent is left to the chip and its PHYs.

Suspend, resume and a reset from suspend are seen only in ``line_state``, by the link state
machines on ``utmi_clk``. The PHY must therefore keep ``utmi_clk`` running, with ``line_state``
synchronous to it, while the ``suspend_m`` of any port is low. A PHY that stops its clock output
in suspend must not be the source of ``utmi_clk``. The block has no remote wakeup.

A bus reset restarts the port's tunnel, whose RESYNCs then ask the far zone to reset the devices
behind it. The port's ``TUNNEL_UP`` bit is 0 until the far zone has answered, and
``TUNNEL_CHANGE`` is set at its fall and at its rise. No register shows a port's link state, so
firmware sees nothing else of a bus reset, and nothing of attach, suspend or resume.

Firmware sets two fields for the ports:

.. list-table::
   :header-rows: 1

   * - Field
     - Reset
     - Setting
   * - ``FAR_HOP``, ``CTRL[19:16]``
     - 0
     - zones between this block and the far zone, 0 when the far zone is at the other end of our
       own link. A far zone further away also needs a ``REPLAY_TIMEOUT`` above the longer round
       trip.
   * - ``SLOT_AGE``, ``0x034`` bits [7:0]
     - 255 (about 278 ms)
     - ticks of 65,536 ``utmi_clk`` cycles (1.09 ms) after which unread data in one of the
       prefetch slots 1 to 3 may be freed, 0 for never. It is written only while ``ENABLE`` is 0.

``ENABLE`` is 1 after reset, and each rise of it resynchronizes every tunnel, which loses the
packets then pending. Both fields are therefore best set at bring-up: ``CTRL`` with ``ENABLE`` 0
and ``FAR_HOP``, then ``SLOT_AGE``, then ``CTRL`` with ``ENABLE`` 1. After a core reset the first
RESYNC is requested about 35.6 us after the release (``REPLAY_TIMEOUT`` at its reset value), and
every frame sent before ``FAR_HOP`` is written carries hop 0, which the zone at the other end of
our link takes as its own.

A general slot is stale between ``SLOT_AGE`` and ``SLOT_AGE`` + 1 ticks after it was filled or
last read. Its data is freed, and lost, when an IN token for another endpoint (not endpoint 0) then
finds no data of its own. An endpoint that the host polls more slowly than ``SLOT_AGE`` ticks
therefore loses its prefetched data whenever another endpoint asks for a slot in between, so the
field should exceed the longest polling interval on the port. The reset value covers a hub polled
every 256 ms. At 0, unread data keeps its slot until the host reads it or the tunnel restarts, and
the other endpoints may wait on it without end. Slot 0, for endpoint 0, is stale after 2 ticks
(2.18 to 3.28 ms) whatever the field holds.

The far zone must keep to these rules of :doc:`interface` (Frame format) and :doc:`plan` (Credits,
Toggles):

* Its own distance is set to the same value as ``FAR_HOP``.
* On a RESYNC with the bus reset flag (H0[19]) set, it returns every device behind the tunnel to
  address 0 with its toggles at DATA0, and then restarts as for any RESYNC.
* It puts its acknowledgment count at the time it built each DATA frame into H3[7:0], and a replay
  keeps it. We drop an answer whose H3 is not beyond the latest SETUP to its endpoint as stale.
* It takes our granted credit counts from the H1 of our RESYNC or RESYNC_ACK and assumes no
  starting value, because after a restart ours start at the slots that are then free.

The ports have these known limits:

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - SetInterface when the descriptors read on a port give more OUT endpoint and configuration
       pairs than the pool of records holds (2 x ``EP_CONTEXTS``, 16 with ``EP_CONTEXTS`` 8)
     - When the device is in a configuration whose record an OUT endpoint dropped, SetInterface
       makes the endpoint lost: its tokens get NAK with ``context_overflow`` until
       SetConfiguration, ClearFeature(ENDPOINT_HALT) or a bus reset. Reading that configuration's
       descriptor while the device is in it gives the endpoint its record back.
   * - SetInterface after a ``utmi_rst_n`` that the device's configuration outlived
     - The contexts start again without records, so until the host reads the configuration
       descriptors again SetInterface marks every OUT context of the device unsynchronized, and a
       repeated OUT packet that follows it is taken as new.
   * - OUT endpoints in a parsed configuration descriptor
     - take a context each, used or not, so a later token to another endpoint can find every
       context in use and get NAK with ``context_overflow`` where it would have found one free
   * - ClearFeature(ENDPOINT_HALT), SetConfiguration or SetInterface sent to a control endpoint
       other than 0
     - not decoded, and no toggle moves
   * - several of these requests queued at once
     - all take effect at the acknowledgment of the first of them, so a request can act before its
       own SETUP is acknowledged
   * - stale answers
     - checked only within 128 sequence numbers of the SETUP, since H3 is 8 bits wide. After a
       ``utmi_rst_n`` the control endpoints that take SETUPs can also replace the entries of
       SETUPs from before it, oldest first, once none of the ``EP_CONTEXTS`` / 2 entries is free.
       An answer built before a SETUP whose entry has retired or been replaced reaches the host
       as data of the new transfer.
   * - a FLUSH (a RESYNC from the far zone or an ``ENABLE`` rise) after the bus reset mark is
       written and before the tunnel reads it
     - ends the proxy's pending restart early. The proxy then takes packets before the tunnel
       has restarted for the bus reset, and that restart drops them.

Timing
------

Port budgets count from the mean clock arrival at the block's registers, which each timing model
gives in its library comment. Inputs are timed with a ``sg13g2_buf_4`` driver and outputs with 20 fF.

Open items
----------

The released hand-off views are those of release 1.0 (signoff-8). Main's latest full run,
signoff-12 (:doc:`../runs/signoff12`), passed the sign-off command in both modes at every corner
and with the release bars, and its views passed the hand-off check, but it is not released: its
RTL lost a control write's status answer, passed stale answers beyond four devices and on control
endpoints other than 0, and doubled a repeated OUT after SetInterface. Main's RTL mends these
(:doc:`../runs/rtl_changes`) and its layout is not finished (:doc:`../runs/signoff17` lays it out
to detailed routing, and no ECO func round has yet left setup met once routed), so no view of it
exists. Main's RTL comes to 76,558 cells and 64.24% utilization at floorplan. Two own
targets are missed on signoff-12:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - idle power of the ``utmi_clk`` domain, signoff-12
     - 2.586 mW against its budget of 2.3 mW, from the four link state machines and their timers on
       the free proxy clock; the block's ratio is met, 17.2% of full load against 18% (idle 9.110
       of 53.063 mW of standard cells)
   * - utilization at floorplan, signoff-12
     - 58.76% against 56% within one point in the frozen outline, since the mends at the ports
   * - idle power, release 1.0
     - 19.7% of full load against 18% (idle 10.481 mW, full load 53.335 mW of standard cells at the
       typical corner, SRAMs 0.003 and 3.222 mW apart)

The views of release 1.0 carry neither the port behaviour of USB ports and software above (their
UTMI+ controls are constant, and they have no ``SLOT_AGE`` or ``FAR_HOP``) nor the test clock skew
of Test mode (their ``shift`` constraints have one ``test_clk`` on all five ports). Their pins are
the same, and so are the ``func`` budgets, but the idle figure is 1.0's.
