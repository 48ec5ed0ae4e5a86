-- Tunnel transmit and receive pipelines, one rule firing per core cycle

const
  FAULT: 0;

  WINDOW: 2;
  SEQS: 4;
  CREDS: 4;
  FRAMES: 5;
  LAST: 1;

type
  Seq: 0..SEQS-1;
  Count: 0..CREDS-1;
  Slot: 0..WINDOW-1;
  Word: 0..LAST;

  Entry: record
    valid: boolean;
    tag: array [Word] of Seq;
  end;

  Stage: record
    valid: boolean;
    seq: Seq;
    word: Word;
    tag: Seq;
  end;

var
  -- retransmit ring and pointers
  ring: array [Slot] of Entry;
  base: Seq;
  tail: Seq;
  ptr: Seq;

  -- mux read and capture row
  sending: boolean;
  send_seq: Seq;
  send_word: Word;
  capture: Stage;
  output: Stage;

  -- ingress
  frames_left: 0..FRAMES;
  in_word: Word;
  used: Count;
  peer_credit: Count;

  -- received header, processed in the next cycle
  header_valid: boolean;
  header_ack: Seq;
  header_nak: boolean;
  header_credit: Count;

  -- far end
  peer_rx: Seq;
  peer_slot: boolean;
  peer_granted: Count;

function fwd(a: Seq; b: Seq): Seq;
begin
  return (a + SEQS - b) % SEQS;
end;

function cfwd(a: Count; b: Count): Count;
begin
  return (a + CREDS - b) % CREDS;
end;

function slot_of(s: Seq): Slot;
begin
  return s % WINDOW;
end;

startstate
begin
  undefine ring;
  for i: Slot do
    ring[i].valid := false;
  endfor;
  base := 0;
  tail := 0;
  ptr := 0;
  sending := false;
  undefine send_seq;
  undefine send_word;
  undefine capture;
  capture.valid := false;
  undefine output;
  output.valid := false;
  frames_left := FRAMES;
  in_word := 0;
  used := 0;
  peer_credit := 1;
  header_valid := false;
  undefine header_ack;
  undefine header_nak;
  undefine header_credit;
  peer_rx := 0;
  peer_slot := false;
  peer_granted := 1;
end;

-- One core cycle. The inputs pick the next received header (none, ack,
-- or NAK), its ack and credit offsets, a replay timeout, the loss of a
-- frame that ends this cycle, and the far host reading its slot.
ruleset arrive: 0..2; ack_step: 0..WINDOW; credit_step: 0..1;
        timeout: boolean; lose: boolean; peer_read: boolean do
rule "cycle"
  -- realistic header: running counts never pass what the far end holds
  (arrive = 0 -> (ack_step = 0 & credit_step = 0))
  & (arrive > 0 ->
      ack_step <= fwd(peer_rx, header_valid ? header_ack : base)
      & credit_step <= cfwd(peer_granted, header_valid ? header_credit : peer_credit))
  & (timeout -> ptr != base)
  & (lose -> output.valid & output.word = LAST)
  & (peer_read -> peer_slot)
==>
var
  base_next: Seq;
  ptr_next: Seq;
  restart: boolean;
  read_issued: boolean;
  read_slot: Slot;
  next_capture: Stage;
  freed: boolean;
begin
  -- far end takes the frame that leaves the mux
  if output.valid then
    if output.tag != output.seq then
      error "frame left with words of another frame";
    endif;
    if output.word = LAST & !lose & output.seq = peer_rx then
      if peer_slot then
        error "far slot written while full";
      endif;
      peer_slot := true;
      peer_rx := (peer_rx + 1) % SEQS;
    endif;
  endif;
  if peer_read then
    peer_slot := false;
    peer_granted := (peer_granted + 1) % CREDS;
  endif;

  -- ack and credit from the header registered last cycle
  base_next := base;
  if header_valid then
    base_next := header_ack;
    for i: Slot do
      freed := fwd(header_ack, base) > fwd((base + i) % SEQS, base)
               & fwd((base + i) % SEQS, base) < fwd(tail, base);
      if freed then
        ring[slot_of((base + i) % SEQS)].valid := false;
      endif;
    endfor;
    peer_credit := header_credit;
  endif;

  -- replay restart and send pointer
  restart := timeout | (header_valid & header_nak);
  ptr_next := ptr;
  if restart then
    if FAULT = 1 then
      ptr_next := base;
    else
      ptr_next := base_next;
    endif;
  elsif FAULT != 3 & fwd(ptr, base) < fwd(base_next, base) then
    ptr_next := base_next;
  endif;

  -- capture row to output
  output := capture;

  -- retransmit read, which has the single port ahead of ingress
  read_issued := false;
  undefine next_capture;
  next_capture.valid := false;
  if sending then
    read_issued := true;
    read_slot := slot_of(send_seq);
    next_capture.valid := true;
    next_capture.seq := send_seq;
    next_capture.word := send_word;
    next_capture.tag := ring[read_slot].tag[send_word];
    if send_word = LAST then
      sending := false;
      undefine send_seq;
      undefine send_word;
    else
      send_word := send_word + 1;
    endif;
  elsif ptr_next != tail then
    if !ring[slot_of(ptr_next)].valid then
      error "freed retransmit entry sent";
    endif;
    read_issued := true;
    read_slot := slot_of(ptr_next);
    next_capture.valid := true;
    next_capture.seq := ptr_next;
    next_capture.word := 0;
    next_capture.tag := ring[read_slot].tag[0];
    sending := true;
    send_seq := ptr_next;
    send_word := 1;
    ptr_next := (ptr_next + 1) % SEQS;
  endif;
  capture := next_capture;

  -- ingress write, credit taken at the first word
  -- An entry acknowledged while the mux is still reading it cannot be
  -- overwritten, because the mux reads every cycle of a frame and reads
  -- win the single port.
  if !read_issued & frames_left > 0 & fwd(tail, base_next) < WINDOW
     & !ring[slot_of(tail)].valid
     & (in_word > 0 | cfwd(peer_credit, used) > 0) then
    ring[slot_of(tail)].tag[in_word] := tail;
    if in_word = 0 then
      used := (used + 1) % CREDS;
    endif;
    if in_word = LAST then
      ring[slot_of(tail)].valid := true;
      tail := (tail + 1) % SEQS;
      frames_left := frames_left - 1;
      in_word := 0;
    else
      in_word := in_word + 1;
    endif;
  endif;

  base := base_next;
  ptr := ptr_next;

  -- header arriving this cycle
  if arrive > 0 then
    header_ack := ((header_valid ? header_ack : base) + ack_step) % SEQS;
    header_credit := ((header_valid ? header_credit : peer_credit) + credit_step) % CREDS;
    header_nak := arrive = 2;
    header_valid := true;
  else
    header_valid := false;
    undefine header_ack;
    undefine header_nak;
    undefine header_credit;
  endif;
end;
endruleset;

invariant "window holds every unacknowledged frame"
  fwd(tail, base) <= WINDOW & fwd(ptr, base) <= fwd(tail, base);

invariant "unacknowledged entries stay valid"
  forall i: Slot do
    fwd((base + i) % SEQS, base) >= fwd(tail, base) | ring[slot_of((base + i) % SEQS)].valid
  endforall;

invariant "credit in use within the far slots"
  cfwd(peer_credit, used) <= 1;

liveness "every frame acknowledged"
  frames_left = 0 & base = tail;
