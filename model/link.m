-- Link protocol between our tunnel (end 0) and the far tunnel (end 1)

const
  FAULT: 0;
  SCENARIO: 1;

  WINDOW: 2;
  SEQS: 4;
  CREDS: 4;
  DEPTH: 2;
  PAYLOADS: 5;
  RESETS: 2;
  RESETS_ONE_WAY: 1;
  RESETS_TWO_WAY: 0;
  DEPTH_TWO_WAY: 1;

  GENERAL: 0;
  EP0: 1;

type
  EndId: 0..1;
  Cls: 0..1;
  Seq: 0..SEQS-1;
  Count: 0..CREDS-1;
  PayId: 0..PAYLOADS-1;
  Kind: enum { DATA, CONTROL, RESYNC, RESYNC_ACK };
  Mode: enum { RESYNCING, UP };

  Frame: record
    kind: Kind;
    seq: Seq;
    ack: Seq;
    nak: boolean;
    credit: array [Cls] of Count;
    cls: Cls;
    pay: PayId;
  end;

  Channel: record
    frames: array [0..DEPTH-1] of Frame;
    count: 0..DEPTH;
  end;

  Entry: record
    pay: PayId;
    cls: Cls;
  end;

  Tunnel: record
    mode: Mode;
    hold: boolean;
    quiet: boolean;

    -- source
    todo: array [Cls] of 0..PAYLOADS;

    -- transmit
    ring: array [0..WINDOW-1] of Entry;
    count: 0..WINDOW;
    sent: 0..WINDOW;
    ptr: 0..WINDOW;
    base: Seq;
    peer_credit: array [Cls] of Count;
    used: array [Cls] of Count;

    -- receive
    rx_expected: Seq;
    slot: array [Cls] of boolean;
    granted: array [Cls] of Count;
    received: array [Cls] of Count;
    ack_owed: boolean;
    credit_owed: boolean;
    nak_owed: boolean;
    resync_ack_owed: boolean;
  end;

var
  tun: array [EndId] of Tunnel;
  link: array [EndId] of Channel;
  faults: boolean;
  resets_left: 0..RESETS;

  -- payload history, indexed by sender
  next_pay: array [EndId] of 0..PAYLOADS;
  delivered_upto: array [EndId] of 0..PAYLOADS;
  delivered: array [EndId] of array [PayId] of boolean;
  acked: array [EndId] of array [PayId] of boolean;
  discarded: array [EndId] of array [PayId] of boolean;

-- scenario
function workload(e: EndId; c: Cls): 0..PAYLOADS;
begin
  if SCENARIO = 1 then
    if e = 1 & c = GENERAL then return 5; endif;
    return 0;
  elsif SCENARIO = 2 then
    if c = GENERAL then return 2; endif;
    return 0;
  elsif SCENARIO = 3 then
    if e = 1 & c = GENERAL then return 2; endif;
    if e = 1 & c = EP0 then return 1; endif;
    return 0;
  else
    return 0;
  endif;
end;

function host_reads(e: EndId; c: Cls): boolean;
begin
  return c = EP0 | SCENARIO != 3;
end;

function initial_credit(c: Cls): Count;
begin
  return 1;
end;

function peer(e: EndId): EndId;
begin
  return 1 - e;
end;

function diff(a: Seq; b: Seq): Seq;
begin
  return (a + SEQS - b) % SEQS;
end;

function cdiff(a: Count; b: Count): Count;
begin
  return (a + CREDS - b) % CREDS;
end;

-- channel
procedure push(dst: EndId; f: Frame);
begin
  assert link[dst].count < DEPTH "channel overflow";
  link[dst].frames[link[dst].count] := f;
  link[dst].count := link[dst].count + 1;
end;

procedure pop(dst: EndId);
begin
  for i: 0..DEPTH-2 do
    link[dst].frames[i] := link[dst].frames[i+1];
  endfor;
  undefine link[dst].frames[DEPTH-1];
  link[dst].count := link[dst].count - 1;
end;

procedure remove_at(dst: EndId; k: 0..DEPTH-1);
begin
  for i: 0..DEPTH-2 do
    if i >= k then
      link[dst].frames[i] := link[dst].frames[i+1];
    endif;
  endfor;
  undefine link[dst].frames[DEPTH-1];
  link[dst].count := link[dst].count - 1;
end;

function room(dst: EndId): boolean;
begin
  return link[dst].count < DEPTH & (SCENARIO != 2 | link[dst].count < DEPTH_TWO_WAY);
end;

-- state reset
procedure restart(e: EndId; flush: boolean);
begin
  alias t: tun[e] do
    for i: 0..WINDOW-1 do
      if i < t.count then
        discarded[e][t.ring[i].pay] := true;
      endif;
      undefine t.ring[i];
    endfor;
    t.count := 0;
    t.sent := 0;
    t.ptr := 0;
    t.base := 0;
    t.rx_expected := 0;
    for c: Cls do
      t.peer_credit[c] := initial_credit(c);
      t.used[c] := 0;
      t.granted[c] := initial_credit(c);
      t.received[c] := 0;
      if flush then
        t.slot[c] := false;
      endif;
    endfor;
    t.ack_owed := false;
    t.credit_owed := false;
    t.nak_owed := false;
  endalias;
end;

-- acknowledgment and credit fields
procedure take_counts(e: EndId; f: Frame);
var n: Seq;
begin
  alias t: tun[e] do
    n := diff(f.ack, t.base);
    if n > t.sent then
      error "acknowledgment of a frame never sent";
    endif;

    for i: 0..WINDOW-1 do
      if i < n then
        if !delivered[e][t.ring[i].pay] then
          error "frame freed before the peer accepted it";
        endif;
        if acked[e][t.ring[i].pay] then
          error "toggle flipped twice";
        endif;
        acked[e][t.ring[i].pay] := true;
      endif;
    endfor;

    for i: 0..WINDOW-1 do
      if i + n < t.count then
        t.ring[i] := t.ring[i + n];
      else
        undefine t.ring[i];
      endif;
    endfor;
    t.count := t.count - n;
    t.sent := t.sent - n;
    if t.ptr > n then t.ptr := t.ptr - n; else t.ptr := 0; endif;
    t.base := (t.base + n) % SEQS;

    for c: Cls do
      if cdiff(f.credit[c], t.used[c]) > 1 then
        error "credit beyond the peer's slots";
      endif;
      t.peer_credit[c] := f.credit[c];
    endfor;

    if f.nak then
      t.ptr := 0;
      if t.sent = 0 then
        t.credit_owed := true;
      endif;
    endif;
  endalias;
end;

procedure accept(e: EndId; f: Frame);
var s: EndId;
begin
  s := peer(e);
  alias t: tun[e] do
    if t.slot[f.cls] then
      error "prefetch slot written while full";
    endif;
    if f.pay < delivered_upto[s] then
      error "payload delivered twice or out of order";
    endif;
    for q: PayId do
      if q >= delivered_upto[s] & q < f.pay & !discarded[s][q] then
        error "payload skipped";
      endif;
    endfor;
    delivered[s][f.pay] := true;
    delivered_upto[s] := f.pay + 1;

    t.slot[f.cls] := true;
    t.received[f.cls] := (t.received[f.cls] + 1) % CREDS;
    t.rx_expected := (t.rx_expected + 1) % SEQS;
    t.ack_owed := true;
  endalias;
end;

function counts_frame(e: EndId; k: Kind): Frame;
var f: Frame;
begin
  undefine f;
  f.kind := k;
  f.ack := tun[e].rx_expected;
  for c: Cls do
    f.credit[c] := tun[e].granted[c];
  endfor;
  f.nak := false;
  return f;
end;

function bare_frame(k: Kind): Frame;
var f: Frame;
begin
  undefine f;
  f.kind := k;
  return f;
end;

function has_credit(e: EndId; c: Cls): boolean;
begin
  return cdiff(tun[e].peer_credit[c], tun[e].used[c]) > 0;
end;

function data_ready(e: EndId): boolean;
begin
  alias t: tun[e] do
    return t.mode = UP & !t.hold & t.ptr < t.count
      & (FAULT != 5 | t.ptr < t.sent
         | cdiff(t.peer_credit[t.ring[t.ptr].cls], t.used[t.ring[t.ptr].cls]) > 0);
  endalias;
end;

-- A source held back for lack of credit counts as a DATA frame ready. In
-- the design that is an OUT or PING that the proxy refused with NAK.
function probe_wanted(e: EndId): boolean;
begin
  alias t: tun[e] do
    return t.mode = UP & t.sent = 0
      & ((t.hold & t.ptr < t.count)
         | (FAULT != 8 & exists c: Cls do t.todo[c] > 0 & !has_credit(e, c) endexists));
  endalias;
end;

function keepalive_wanted(e: EndId): boolean;
begin
  return FAULT = 9 & tun[e].mode = UP & tun[e].sent = 0
    & exists c: Cls do cdiff(tun[e].granted[c], tun[e].received[c]) > 0 endexists;
end;

function timer_runs(e: EndId): boolean;
begin
  return tun[e].mode = RESYNCING | (tun[e].mode = UP & tun[e].sent > 0)
    | (FAULT != 3 & probe_wanted(e)) | keepalive_wanted(e);
end;

function at_rest(): boolean;
begin
  return !faults
    & forall e: EndId do
        tun[e].mode = UP & tun[e].count = 0 & link[e].count = 0 & !timer_runs(e)
        & !tun[e].ack_owed & !tun[e].credit_owed & !tun[e].nak_owed
        & !tun[e].resync_ack_owed
        & forall c: Cls do tun[e].todo[c] = 0 & (!tun[e].slot[c] | !host_reads(e, c)) endforall
      endforall;
end;

startstate
begin
  undefine link;
  for e: EndId do
    link[e].count := 0;
    undefine tun[e];
    tun[e].mode := RESYNCING;
    tun[e].hold := FAULT != 2;
    tun[e].quiet := true;
    for c: Cls do
      tun[e].todo[c] := workload(e, c);
      tun[e].slot[c] := false;
    endfor;
    tun[e].count := 0;
    restart(e, true);
    tun[e].resync_ack_owed := false;
    next_pay[e] := 0;
    delivered_upto[e] := 0;
    for p: PayId do
      delivered[e][p] := false;
      acked[e][p] := false;
      discarded[e][p] := false;
    endfor;
  endfor;
  faults := true;
  if SCENARIO = 1 then
    resets_left := RESETS_ONE_WAY;
  elsif SCENARIO = 2 then
    resets_left := RESETS_TWO_WAY;
  else
    resets_left := RESETS;
  endif;
end;

ruleset e: EndId do

  -- source
  ruleset c: Cls do
    rule "enqueue"
      tun[e].mode = UP & tun[e].todo[c] > 0 & tun[e].count < WINDOW
      & (FAULT = 5 | has_credit(e, c))
    ==>
    begin
      alias t: tun[e] do
        t.ring[t.count].pay := next_pay[e];
        t.ring[t.count].cls := c;
        t.count := t.count + 1;
        t.todo[c] := t.todo[c] - 1;
        next_pay[e] := next_pay[e] + 1;
        if FAULT != 5 then
          t.used[c] := (t.used[c] + 1) % CREDS;
        endif;
      endalias;
    end;

    rule "host reads slot"
      tun[e].slot[c] & host_reads(e, c)
    ==>
    begin
      tun[e].slot[c] := false;
      tun[e].granted[c] := (tun[e].granted[c] + 1) % CREDS;
      tun[e].credit_owed := true;
    end;
  endruleset;

  -- transmit
  rule "send data"
    data_ready(e) & room(peer(e))
  ==>
  var f: Frame;
  begin
    alias t: tun[e] do
      f := counts_frame(e, DATA);
      f.seq := (t.base + t.ptr) % SEQS;
      f.cls := t.ring[t.ptr].cls;
      f.pay := t.ring[t.ptr].pay;
      if t.ptr = t.sent then
        if FAULT = 5 then
          t.used[f.cls] := (t.used[f.cls] + 1) % CREDS;
        endif;
        t.sent := t.sent + 1;
      endif;
      t.ptr := t.ptr + 1;
      t.ack_owed := false;
      t.credit_owed := false;
      push(peer(e), f);
    endalias;
  end;

  rule "send control"
    tun[e].mode = UP & (tun[e].ack_owed | tun[e].credit_owed | tun[e].nak_owed)
    & (tun[e].nak_owed | !data_ready(e)) & room(peer(e))
  ==>
  var f: Frame;
  begin
    f := counts_frame(e, CONTROL);
    f.nak := tun[e].nak_owed;
    tun[e].ack_owed := false;
    tun[e].credit_owed := false;
    tun[e].nak_owed := false;
    push(peer(e), f);
  end;

  rule "send resync"
    tun[e].mode = RESYNCING & tun[e].quiet & room(peer(e))
  ==>
  begin
    push(peer(e), bare_frame(RESYNC));
  end;

  rule "send resync ack"
    tun[e].resync_ack_owed & room(peer(e))
  ==>
  begin
    tun[e].resync_ack_owed := false;
    push(peer(e), bare_frame(RESYNC_ACK));
  end;

  -- timers
  rule "replay timeout"
    tun[e].mode = UP & tun[e].sent > 0 & tun[e].ptr > 0
  ==>
  begin
    tun[e].ptr := 0;
  end;

  -- The first RESYNC after a reset waits one replay timeout, so that every
  -- RESYNC_ACK answering a RESYNC from before the reset has arrived and been
  -- dropped. The guard stands for that timeout exceeding the round trip.
  rule "reset wait over"
    tun[e].mode = RESYNCING & !tun[e].quiet
    & !tun[peer(e)].resync_ack_owed
    & forall k: 0..DEPTH-1 do
        (k >= link[e].count | link[e].frames[k].kind != RESYNC_ACK)
        & (k >= link[peer(e)].count | link[peer(e)].frames[k].kind != RESYNC)
      endforall
  ==>
  begin
    tun[e].quiet := true;
  end;

  -- A probe is not sent while the previous one is still on the link,
  -- because the timeout exceeds the round trip.
  rule "probe timeout"
    FAULT != 3 & probe_wanted(e) & !tun[e].nak_owed
    & forall k: 0..DEPTH-1 do
        k >= link[peer(e)].count | link[peer(e)].frames[k].kind != CONTROL
        | !link[peer(e)].frames[k].nak
      endforall
  ==>
  begin
    tun[e].nak_owed := true;
  end;

  rule "keepalive timeout"
    keepalive_wanted(e) & !tun[e].credit_owed
  ==>
  begin
    tun[e].credit_owed := true;
  end;

  -- receive
  rule "receive"
    link[e].count > 0
  ==>
  var f: Frame; d: Seq;
  begin
    f := link[e].frames[0];
    pop(e);
    alias t: tun[e] do
      switch f.kind
      case RESYNC:
        restart(e, true);
        t.hold := true;
        t.credit_owed := true;
        t.resync_ack_owed := true;

      case RESYNC_ACK:
        if t.mode = RESYNCING & t.quiet then
          t.mode := UP;
          t.credit_owed := true;
          if FAULT = 2 then
            t.hold := false;
          endif;
        endif;

      case CONTROL:
        if t.mode = UP then
          t.hold := false;
          take_counts(e, f);
        endif;

      case DATA:
        if t.mode = UP then
          t.hold := false;
          take_counts(e, f);
          d := diff(t.rx_expected, f.seq);
          if d = 0 then
            accept(e, f);
          elsif d <= SEQS / 2 then
            if FAULT = 1 then
              accept(e, f);
            elsif FAULT != 4 then
              t.ack_owed := true;
            endif;
          else
            t.nak_owed := true;
          endif;
        endif;

      else
        error "unknown frame type";
      endswitch;
    endalias;
  end;

  -- faults
  ruleset k: 0..DEPTH-1 do
    rule "lose frame"
      faults & k < link[e].count
    ==>
    begin
      remove_at(e, k);
    end;
  endruleset;

  rule "core reset"
    faults & resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    restart(e, true);
    tun[e].mode := RESYNCING;
    tun[e].hold := FAULT != 2;
    tun[e].quiet := FAULT = 7;
    tun[e].resync_ack_owed := false;
  end;

endruleset;

-- A loss of lock is one step: every frame on the link is lost both ways,
-- and at the link-up each end that is UP owes a probe, while one that is
-- resynchronizing carries on. Frames sent during the outage are lost, which
-- is the same as sending them after this step and losing them, and a core
-- reset inside the outage is the same as one just after it. An outage
-- counts against the reset budget. MODEL_FAULT=6 restarts both ends at the
-- link-up, as the first form of the protocol did.
rule "link outage"
  faults & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for e: EndId do
    while link[e].count > 0 do
      pop(e);
    endwhile;
  endfor;
  for e: EndId do
    if FAULT = 6 then
      for i: 0..WINDOW-1 do
        if i < tun[e].count then
          if !delivered[e][tun[e].ring[i].pay] then
            error "payload lost by a link loss";
          endif;
        endif;
      endfor;
      restart(e, true);
      tun[e].mode := RESYNCING;
      tun[e].hold := true;
      tun[e].quiet := false;
      tun[e].resync_ack_owed := false;
    elsif tun[e].mode = UP then
      tun[e].nak_owed := true;
    endif;
  endfor;
end;

rule "faults end"
  faults
==>
begin
  faults := false;
end;

-- The verifier reports a deadlock in any state without an enabled rule,
-- so this rule lets only the state at rest pass.
rule "at rest"
  at_rest()
==>
begin
end;

-- checks
invariant "credit in use within the peer's slots"
  forall e: EndId do forall c: Cls do
    cdiff(tun[e].peer_credit[c], tun[e].used[c]) <= 1
  endforall endforall;

invariant "unacknowledged frames never freed"
  forall e: EndId do forall i: 0..WINDOW-1 do
    i >= tun[e].count | !acked[e][tun[e].ring[i].pay]
  endforall endforall;

invariant "send pointer within the ring"
  forall e: EndId do
    tun[e].ptr <= tun[e].sent & tun[e].sent <= tun[e].count
  endforall;

-- Checked only once faults have stopped, so that a reset cannot stand in
-- for the repair of a lost frame.
liveness "transfers complete"
  faults | SCENARIO != 3
  | forall e: EndId do forall c: Cls do
      !host_reads(peer(e), c)
      | (tun[e].todo[c] = 0 & !tun[peer(e)].slot[c]
         & forall i: 0..WINDOW-1 do i >= tun[e].count | tun[e].ring[i].cls != c endforall)
    endforall endforall;

-- Rest includes every transfer done, so scenario 3, whose far end waits
-- for credit for ever, is the only one left to the check above.
liveness "pair comes to rest"
  faults | SCENARIO = 3 | at_rest();
