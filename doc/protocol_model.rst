Link protocol models
====================

The link protocol between our tunnel and its peer in the far zone is checked
with two Murphi models, run by ``rumur`` through ``make model``
(``model/run.sh``). ``model/link.m`` holds the frames that pass between the two
ends, and ``model/tunnel_pipeline.m`` holds one tunnel's transmit and receive
pipelines cycle by cycle. Both were written from the drafted link protocol and
the architecture plan, section "Data flow and link protocol". The rules below
marked as changes are now part of the protocol, and the RTL must follow them.

Message model
-------------

Each end is a tunnel with a retransmit ring, an ack count, credit counts, two
prefetch slots and a source of payloads. Each direction of the link is an
in-order channel of two frames. A frame can be lost at any time, which also
stands for a CRC error. Either end can take a core reset or a link relock, and
a relock also empties the frames in flight towards that end. Replay timeouts
fire at any time while unacknowledged frames exist.

Every frame type is handled explicitly in every state. DATA and CONTROL
received while resynchronizing are dropped, and RESYNC_ACK received while UP is
ignored. Anything else that the protocol does not allow stops the run with an
error:

- an acknowledgment of a frame that was never sent,
- a credit count beyond the receiver's slots,
- a prefetch slot written while full,
- a payload delivered twice, out of order, or skipped without having been
  discarded by a resynchronization,
- a retransmit entry freed before the peer accepted its payload, or freed
  twice (this is the OUT toggle flipping twice).

Liveness is checked as well. Once faults stop, every transfer that the host can
take must still be able to complete, so a lost frame that no timer repairs
shows up as a failure.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - retransmit window
     - 2 frames
     - 512-word ring
   * - sequence numbers
     - modulo 4
     - modulo 256
   * - credit counts
     - modulo 4
     - modulo 256
   * - prefetch slots
     - 1 general, 1 endpoint 0
     - 3 general, 1 endpoint 0
   * - frames in flight each way
     - 2
     - link and FIFO depth

The link model is run in three scenarios.

.. list-table::
   :header-rows: 1

   * - scenario
     - traffic
     - resets
   * - 1, one-way IN
     - 5 bulk payloads from the far end, none back, so acks and credits
       travel only on CONTROL frames and the sequence numbers wrap
     - 2
   * - 2, two-way at zero credits
     - 2 bulk payloads each way with one credit, so both ends run out
     - none
   * - 3, endpoint 0
     - 2 bulk payloads and 1 endpoint 0 payload from the far end, and our host
       never reads the bulk endpoint
     - 2

Pipeline model
--------------

The pipeline model has one tunnel with a two-entry retransmit ring of two-word
frames. Each rule firing is one core cycle. The received header is registered
in one cycle and its ack and credit fields are applied in the next. In the
same cycle the mux may start a frame, the single-port ring is read (reads win
the port, so ingress waits), and the read word reaches the output through the
capture row one cycle later. The far end is a ghost that accepts in-order
frames, holds one slot and returns acks and credits no further than it has
received and freed. The model checks that every frame leaves with its own
words, that no freed entry is sent, that the credit in use stays within the far
slot, and that every frame is acknowledged in the end.

Protocol changes
----------------

The model found the following faults in the draft, and the protocol is
changed as follows.

1. An end holds back DATA after every restart of its state (core reset, link
   relock or a RESYNC received), and only a DATA or CONTROL frame from the peer
   releases it. A RESYNC_ACK does not release it, because the peer can still be
   repeating RESYNC when it sends one (M2).
2. After a core reset or a relock, the end sends its first RESYNC only after
   one replay timeout, and it ignores any RESYNC_ACK that arrives before that
   RESYNC is sent. A RESYNC_ACK still in flight from before the reset would
   otherwise bring it UP while the peer keeps its old state (M3). The replay
   timeout must therefore be longer than the link round trip.
3. While UP with nothing unacknowledged, an end whose peer still holds unused
   credit (granted count above the frames received in a class) keeps its
   replay timer running, and on expiry it sends a CONTROL frame. A lost
   CONTROL frame otherwise leaves the peer without the credit or without the
   release from its hold (M4). This is the "credits outstanding" busy flag of
   the tunnel's clock gate.
4. An end that receives a RESYNC owes a CONTROL frame, which it sends as soon
   as it is UP, so that the peer's hold ends without waiting for a timeout.
5. A frame takes its credit when it enters the tunnel's transmit queue. The
   proxy answers OUT and PING with NAK while its endpoint's class has no
   credit, and the far proxy issues IN tokens only with a credit in hand. With
   the credit taken at sending instead, a bulk frame without credit at the head
   of the queue blocks the endpoint 0 frame behind it (M5).
6. A relock flushes the end's own proxy slots just as a core reset does.
   Otherwise the granted counts restart at their initial values while the old
   slots are still full (M6).
7. A duplicate DATA frame makes the receiver owe an acknowledgment. With
   this rule switched off (``MODEL_FAULT=4``) scenario 3 still passed,
   because rule 3 also repairs a lost acknowledgment, but the rule costs
   nothing and shortens the recovery.

Decisions
---------

These choices were made while writing the models and belong in the
specification.

- A NAK travels only in a CONTROL frame. A CONTROL frame is sent only when
  an acknowledgment, credit or NAK is owed and no DATA frame is eligible,
  except that a NAK goes out at once.
- A RESYNC_ACK that is owed is kept as a flag and sent when the transmitter is
  free, so the receive side never waits for the transmit side.
- The ack and credit fields of a header are applied one cycle after the header
  is registered. A replay restart (timeout or NAK) in the same cycle as an ack
  restarts from the base after that ack, through a bypass (P1).
- When an ack moves the base past the send pointer, the send pointer moves to
  the new base, so acknowledged frames are not sent again (P2).
- A replay restart during a frame lets that frame finish, and the next frame
  starts from the base.
- An ack for the frame that the mux is sending frees its entry at once, and
  the frame finishes as a duplicate. Its words cannot be overwritten, because
  the mux reads one word in every cycle of a frame and reads win the single
  port, so no busy bit is needed. This holds only while the mux never pauses
  inside a frame.
- Ingress reads the credit count from its register, one cycle after a header
  updates it, which can only delay a frame.

Counterexamples
---------------

Each fault can be switched back on with ``MODEL_FAULT=N make model``, and the
run then fails. We ran each link fault in scenario 3, and each pipeline
fault, and saw the error below. The cases are also listed in ``tests/cases/protocol_cases.txt``.

.. list-table::
   :header-rows: 1

   * - case
     - ``MODEL_FAULT``
     - error seen
     - scenario
   * - M1
     - 1 (link)
     - prefetch slot written while full
     - A DATA frame is accepted, and the sender replays it before the ack
       arrives. The replay is taken as new data instead of a duplicate.
   * - M2
     - 2 (link)
     - acknowledgment of a frame never sent
     - Both ends resynchronize at once and each repeats RESYNC once. Each gets
       the other's RESYNC_ACK and leaves its hold. The far end sends DATA,
       which we accept and acknowledge. Then our repeated RESYNC reaches the
       far end and clears it, and our ack refers to a frame it no longer has.
   * - M3
     - 7 (link)
     - acknowledgment of a frame never sent
     - The far end sends RESYNC, takes a core reset while our RESYNC_ACK is
       in flight, and comes UP on that stale RESYNC_ACK without having sent a
       RESYNC since. We never cleared for it, and our next CONTROL
       acknowledges data it never sent.
   * - M4
     - 3 (link)
     - deadlock
     - After a resynchronization the CONTROL frame that would end the far
       end's hold is lost, and our tunnel has nothing else to send. The far
       end holds its DATA for ever. The same stop follows when the CONTROL
       frame returning a credit is lost in a one-way IN stream.
   * - M5
     - 5 (link)
     - liveness: transfers complete
     - The far end queues two bulk IN payloads and then one for endpoint 0.
       Our host never reads the bulk endpoint, the second bulk frame waits
       for credit at the head of the queue, and the endpoint 0 frame behind
       it never leaves.
   * - M6
     - 6 (link)
     - prefetch slot written while full
     - Our host has not yet read a full bulk slot when the link relocks. The
       granted count restarts at one and the far end sends into the full
       slot.
   * - P1
     - 1 (pipeline)
     - freed retransmit entry sent
     - An ack that frees the oldest frame is applied in the same cycle as a
       replay timeout, and the restart uses the old base.
   * - P2
     - 3 (pipeline)
     - freed retransmit entry sent
     - An ack moves the base past the send pointer, and the mux then sends
       the acknowledged frame.

Results
-------

``make model`` on the current models gave the following, 8.5 minutes in
all. Times are wall clock with four threads and include the liveness check.

.. list-table::
   :header-rows: 1

   * - model
     - scenario
     - states
     - seconds
     - result
   * - link
     - 1
     - 7,792,172
     - 170
     - pass
   * - link
     - 2
     - 10,952,296
     - 218
     - pass
   * - link
     - 3
     - 6,221,426
     - 103
     - pass
   * - tunnel_pipeline
     - 1
     - 2,552
     - under 1
     - pass

Left out
--------

The models were cut down to stay within five minutes each, and they leave out
the following.

- Only two resets are allowed in a run of scenarios 1 and 3, and none in
  scenario 2, which would otherwise run far past the limit. Scenario 2 also
  has two payloads each way, where three were tried first.
- Timers are not timed. A timeout can fire at any moment, and the wait after a
  reset (change 2) is modelled as "no stale RESYNC or RESYNC_ACK left", which
  rests on the replay timeout exceeding the round trip.
- One tunnel pair only, without the deficit round robin across tunnels, the
  through path or the hop count.
- The crossings between tunnel and proxy are modelled as instant. A slot-free
  or OUT-acknowledged notice still in its FIFO when a flush happens would
  return a credit or flip a toggle for a slot or packet that no longer
  exists, so a flush must also empty both notice FIFOs. This is not checked.
- The host's own data toggle is not modelled. After a flush the proxy's toggle
  for a pending OUT context stays unflipped while the host has already
  flipped its own on NYET, so the next OUT is taken as a retry and dropped.
  This needs a decision in the proxy specification.
- The pipeline model has no incoming DATA, so the receive sequence check and
  the prefetch write are covered only by the message model.
