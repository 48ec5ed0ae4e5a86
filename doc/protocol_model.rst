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
stands for a CRC error. Either end can take a core reset at any step, and the
link can be lost. An outage is one step of the model, in which every frame on
the link is lost in both directions and each end that is UP owes a probe for
the link-up, while one that is resynchronizing carries on. Both ends keep
their state. The tunnels go on sending during a real outage, and every frame
they send is lost. That is the same as sending the frame after the outage step
and losing it, so the model needs no state for the outage itself, and a core
reset inside the outage is the same as one just after it. The RTL sends its
probe only from UP, just as the model does.

One replay timer per end runs only while the end has work. It runs while
RESYNCING, while a sent frame is unacknowledged (the replay), and while the end
is UP with nothing unacknowledged but a DATA frame waiting, either for credit
or behind its hold (the probe, change 3). On expiry it replays, repeats the
RESYNC or sends a probe. Expiry is not timed and can happen at any moment the
timer runs. The one exception is that a new probe waits until the previous one
has left the link, because the timeout is longer than the round trip.

Every frame type is handled explicitly in every state. DATA and CONTROL
received while resynchronizing are dropped, and RESYNC_ACK received while UP is
ignored. Anything else that the protocol does not allow stops the run with an
error:

- an acknowledgment of a frame that was never sent,
- a credit count beyond the receiver's slots,
- a prefetch slot written while full,
- a payload delivered twice, out of order, or skipped without having been
  discarded by a resynchronization, which only a core reset starts, so every
  payload crosses a link loss exactly once,
- a retransmit entry freed before the peer accepted its payload, or freed
  twice (this is the OUT toggle flipping twice).

Two properties are checked once faults have stopped, so that a reset cannot
stand in for the repair of a lost frame. From every state the pair must be
able to reach rest, where both ends are UP, every transfer is done, nothing is
in flight or owed and neither timer runs. Scenario 3 can never rest, because
its far end waits for credit for ever, so there we check only that every
transfer the host can take still completes. The verifier reports a state in
which no rule can fire as a deadlock, unless it is the state at rest.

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

The link model is run in four scenarios.

.. list-table::
   :header-rows: 1

   * - scenario
     - traffic
     - resets
   * - 1, one-way IN
     - 5 bulk payloads from the far end, none back, so acks and credits
       travel only on CONTROL frames and the sequence numbers wrap
     - 1 core reset or link loss
   * - 2, two-way at zero credits
     - 2 bulk payloads each way with one credit, so both ends run out, and
       only one frame in flight each way
     - none
   * - 3, endpoint 0
     - 2 bulk payloads and 1 endpoint 0 payload from the far end, and our host
       never reads the bulk endpoint
     - 2 core resets or link losses
   * - 4, idle
     - none
     - 2 core resets or link losses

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

1. An end holds back DATA after every restart of its state (core reset, a
   rise of ``ENABLE`` or a RESYNC received), and only a DATA or CONTROL frame from the peer
   releases it. A RESYNC_ACK does not release it, because the peer can still be
   repeating RESYNC when it sends one (M2).
2. After a core reset or an ``ENABLE`` rise, the end sends its first RESYNC only after
   one replay timeout, and it ignores any RESYNC_ACK that arrives before that
   RESYNC is sent. A RESYNC_ACK still in flight from before the reset would
   otherwise bring it UP while the peer keeps its old state (M3). The replay
   timeout must therefore be longer than the link round trip.
3. An end that is UP with nothing unacknowledged runs its replay timer while a
   DATA frame waits for credit, or waits behind the hold. On expiry it sends a
   probe, which is a CONTROL frame with NAK set and its usual ack and credits.
   An end that receives a NAK with nothing unacknowledged answers with a
   CONTROL frame, and with frames unacknowledged it replays them as for any
   NAK. A lost CONTROL frame otherwise leaves the peer without the credit or
   without the release from its hold (M4, M7). With nothing to send and
   nothing unacknowledged no timer runs, so an idle tunnel's clock gate can
   close. This replaces the first form of the rule, a keepalive CONTROL frame
   every timeout while the peer held unused credit, which kept every UP tunnel
   clocked (M9).
4. An end that receives a RESYNC owes a CONTROL frame, which it sends as soon
   as it is UP, so that the peer's hold ends without waiting for a timeout.
5. A frame takes its credit when it is queued. The proxy keeps a mirror of the
   far end's credit for each class, fed by a CREDIT notice for every credit the
   far end grants, and answers OUT and PING with NAK while the class has none.
   The far proxy issues IN tokens only with a credit in hand. With the credit
   taken at sending instead, a bulk frame without credit at the head of the
   queue blocks the endpoint 0 frame behind it (M5).
6. A link loss and the following link-up restart nothing. Both ends keep
   their rings, sequence numbers, counts and slots, and at link-up an end that
   is UP sends a probe, so the acks and credits lost in the outage come back
   within one round trip. The first form of the protocol restarted both ends
   at every link-up. A frame that the peer had accepted but not yet
   acknowledged was then dropped from the ring, and one that it had not yet
   received was lost after the host had seen NYET for it (M6). The earlier
   repair of that form, flushing the slots at a relock, is no longer needed.
7. A duplicate DATA frame makes the receiver owe an acknowledgment. With
   this rule switched off (``MODEL_FAULT=4``) scenario 3 passed in the first
   form of the model, because the keepalive also repaired a lost
   acknowledgment. The rule costs nothing and shortens the recovery.

Decisions
---------

These choices were made while writing the models and belong in the
specification.

- A NAK travels only in a CONTROL frame. A CONTROL frame is sent only when
  an acknowledgment, credit or NAK is owed and no DATA frame is eligible,
  except that a NAK goes out at once.
- A RESYNC_ACK that is owed is kept as a flag and sent when the transmitter is
  free, so the receive side never waits for the transmit side.
- A packet that the proxy refuses for lack of credit counts as a DATA frame
  waiting for credit (change 3). Because of change 5, no frame without credit
  ever reaches the tunnel, so the tunnel must learn of the refusal from the
  proxy. If it sees only its own queue, a lost CONTROL frame returning the
  last credit stops a one-way stream for good (M4). The tunnel RTL takes a
  simpler signal for it: a class is starved when every credit that the peer
  granted in it is taken by a queued packet, and a starved tunnel probes.
  Every state in which the model's proxy refuses a packet for lack of credit
  is a starved state, so the tunnel probes at least where the model does. It
  also probes while starved with no packet refused, which costs clock power
  only in a tunnel whose far host has stopped reading. The model itself keeps
  the narrower rule and was not run with the wider one.
- An end whose peer never frees a slot keeps probing once per timeout, so its
  clock keeps running. Only a tunnel with no work is idle.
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

Each fault can be switched back on with ``MODEL_FAULT=N make model``, and
``MODEL_SCENARIOS`` picks the link scenarios to run. The run then fails in the
scenario given below. The cases are also listed in
``tests/cases/protocol_cases.txt``.

.. list-table::
   :header-rows: 1

   * - case
     - ``MODEL_FAULT``
     - error seen
     - trace
   * - M1
     - 1 (link), scenario 3
     - prefetch slot written while full
     - A DATA frame is accepted, and the sender replays it before the ack
       arrives. The replay is taken as new data instead of a duplicate.
   * - M2
     - 2 (link), scenario 3
     - acknowledgment of a frame never sent
     - Both ends resynchronize at once and each repeats RESYNC once. Each gets
       the other's RESYNC_ACK and leaves its hold. The far end sends DATA,
       which we accept and acknowledge. Then our repeated RESYNC reaches the
       far end and clears it, and our ack refers to a frame it no longer has.
   * - M3
     - 7 (link), scenario 3
     - acknowledgment of a frame never sent
     - The far end sends RESYNC, takes a core reset while our RESYNC_ACK is
       in flight, and comes UP on that stale RESYNC_ACK without having sent a
       RESYNC since. We never cleared for it, and our next CONTROL
       acknowledges data it never sent.
   * - M4
     - 8 (link, probe only for a queued frame), scenario 1
     - deadlock
     - The far end sends one DATA frame and uses its only credit. Our host
       reads the slot, and the CONTROL frame returning the credit is lost.
       The far end's next payload waits for credit outside its queue, so it
       never probes, and we have nothing to send.
   * - M5
     - 5 (link), scenario 3
     - liveness: transfers complete
     - The far end queues two bulk IN payloads and then one for endpoint 0.
       Our host never reads the bulk endpoint, the second bulk frame waits
       for credit at the head of the queue, and the endpoint 0 frame behind
       it never leaves.
   * - M6
     - 6 (link, restart at link-up), scenario 1
     - payload lost by a link loss
     - The far end queues a payload and the link goes down before the frame
       leaves. At link-up both ends restart, and the payload is dropped from
       the ring although no core reset happened.
   * - M7
     - 3 (link, no probe), scenario 3
     - deadlock
     - Both ends resynchronize at once. We come UP first and send the CONTROL
       frame that we owe for the far end's RESYNC, but it arrives while the
       far end is still RESYNCING and is dropped. The far end comes UP held,
       queues its payloads and waits for ever, since we have nothing to send.
       No loss is needed.
   * - M9
     - 9 (link, keepalive instead of probe), scenario 4
     - liveness: pair comes to rest
     - With no traffic at all, each end still sees unused credit at its peer
       and repeats a CONTROL frame every timeout, so its timer never stops.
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

M1 to M3 and M5 were run against the first form of the model, with the
keepalive. M4, M7 and M9 were run on the model with the probe, and M6 on the
model with the outage.

Results
-------

``make model`` on the current models gave the following, 295 seconds in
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
     - 3,072,220
     - 69
     - pass
   * - link
     - 2
     - 2,013,524
     - 34
     - pass
   * - link
     - 3
     - 12,184,166
     - 190
     - pass
   * - link
     - 4
     - 62,206
     - 1
     - pass
   * - tunnel_pipeline
     - 1
     - 2,552
     - 1
     - pass

With the outage, scenario 1 grew from 2,630,136 states and scenario 3 from
10,989,920, against the model in which a link-up restarted both ends.
``MODEL_FAULT=6 MODEL_SCENARIOS=1`` stops after 1,716 states with the error of
M6.

Scenario 4 also passes without any probe (``MODEL_FAULT=3``), since an idle
pair has nothing for a lost CONTROL frame to hold up.

Left out
--------

The models were cut down to stay within five minutes each, and they leave out
the following.

- Scenario 1 allows one core reset or outage, scenario 2 none, and scenarios 3
  and 4 two. Scenario 2 also allows only one frame in flight each way, and so
  never loses the link. An outage spread over several model steps ran past
  five minutes, in scenario 1 with one core reset and one outage allowed, and
  in scenario 3 with frames sent and lost during the outage. Both were
  stopped, which is why the outage is a single step. With the probe,
  scenario 1 with two resets ran past five minutes, and scenario 2 with two
  frames in flight had passed 40 million states when it was stopped. We also
  ran scenario 1 once with two resets and four payloads, which passed with
  5,635,826 states in 213 seconds on two threads.
- Timers are not timed. A timeout can fire at any moment, and the wait after a
  reset (change 2) is modelled as "no stale RESYNC or RESYNC_ACK left", which
  rests on the replay timeout exceeding the round trip.
- One tunnel pair only, without the deficit round robin across tunnels, the
  through path or the hop count.
- The crossings between tunnel and proxy are modelled as instant. The proxy's
  credit mirror is therefore always equal to the tunnel's own count and is not
  a separate state. The ingress FIFO is not modelled, so the flush mark that
  keeps packets queued before a flush from being sent after it is not
  checked, and neither is a notice still in its FIFO at a flush.
- A reset of the proxy alone, the toggle flip of flushed OUT contexts, the
  corrupted CRC of IN data cut by a flush and the release of slot 0 by a
  SETUP belong to the proxy and are not modelled. The host's data toggle is
  not modelled either.
- The pipeline model has no incoming DATA, so the receive sequence check and
  the prefetch write are covered only by the message model. It has no probe.
