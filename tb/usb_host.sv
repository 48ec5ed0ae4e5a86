// UTMI+ PHY and high-speed USB host on one port
`timescale 1ns/1ps

module usb_host #(
  parameter int PORT        = 0,
  parameter int EP_CONTEXTS = 16
) (
  input  logic       clk,
  input  logic [7:0] tx_data,
  input  logic       tx_valid,
  output logic       tx_ready,
  output logic [7:0] rx_data,
  output logic       rx_valid,
  output logic       rx_active,
  output logic       rx_error,
  output logic [1:0] line_state,
  input  logic [1:0] op_mode,
  input  logic [1:0] xcvr_select,
  input  logic       term_select,
  input  logic       suspend_m,
  input  logic       in_reset
);

  import istres_pkg::*;
  import istres_reference::*;
  import istres_bench::*;

  localparam int ANSWER_WAIT = 24;
  localparam int MIN_GAP     = 8;

  // answer codes of the host tasks
  localparam int ANSWER_NONE  = 0;
  localparam int ANSWER_ACK   = 1;
  localparam int ANSWER_NAK   = 2;
  localparam int ANSWER_NYET  = 3;
  localparam int ANSWER_DATA  = 4;
  localparam int ANSWER_OTHER = 5;

  // PHY settings that the scenario may change
  int          proxy_latency;
  bit          rx_stalls;
  bit          tx_stalls;
  int          latency_seen_min;
  int          latency_seen_max;
  int          answers_seen;
  logic [1:0]  idle_line_state;

  longint      cycle;

  // host to device
  logic [7:0]  send_bytes[$];
  bit          send_error;
  bit          send_needs_answer;
  int          send_requests;
  int          send_done;
  int          send_index;
  int          idle_cycles;
  longint      last_byte_cycle;
  typedef enum logic [1:0] {RX_IDLE, RX_LEAD, RX_BYTES} rx_state_t;
  rx_state_t   rx_state;

  // device to host
  bit          answer_window;
  bit          answer_timed_out;
  bit          tx_busy;
  int          ready_delay;
  logic [7:0]  tx_bytes[$];
  logic [7:0]  answer_bytes[$];
  int          answers_done;
  bit          last_valid;
  bit          last_ready;
  logic [7:0]  last_data;

  initial begin
    proxy_latency    = PROXY_LATENCY;
    rx_stalls        = 1;
    tx_stalls        = 1;
    latency_seen_min = 1000;
    latency_seen_max = -1;
    answers_seen     = 0;
    idle_line_state  = 2'b00;
    cycle            = 0;
    send_requests    = 0;
    send_done        = 0;
    answers_done     = 0;
    rx_state         = RX_IDLE;
    idle_cycles      = 100;
    answer_window    = 0;
    answer_timed_out = 0;
    tx_busy          = 0;
    last_valid       = 0;
    last_ready       = 0;
    tx_ready         = 0;
    rx_data          = 0;
    rx_valid         = 0;
    rx_active        = 0;
    rx_error         = 0;
    line_state       = 2'b00;
  end

  // PHY
  always @(posedge clk) begin
    cycle++;

    // transmit side: what the proxy drove in the cycle before this edge
    if (tx_valid && rx_active)
      fail($sformatf("port %0d tx_valid while rx_active", PORT));
    if (tx_valid && in_reset)
      fail($sformatf("port %0d tx_valid while utmi_rst_n is asserted", PORT));
    if (tx_valid && !tx_busy) begin
      int latency;
      latency = int'(cycle - 1 - last_byte_cycle);
      tx_busy = 1;
      tx_bytes.delete();
      ready_delay = 2 + int'($urandom_range(2));
      if (!answer_window)
        fail($sformatf("port %0d proxy transmits with no token to answer", PORT));
      answer_window = 0;
      answers_seen++;
      if (latency < latency_seen_min) latency_seen_min = latency;
      if (latency > latency_seen_max) latency_seen_max = latency;
      if (latency > PROXY_LATENCY_MAX)
        fail($sformatf("port %0d answer after %0d utmi_clk cycles, limit %0d", PORT, latency, PROXY_LATENCY_MAX));
      if (proxy_latency >= 0 && latency != proxy_latency)
        fail($sformatf("port %0d answer after %0d utmi_clk cycles, specified %0d", PORT, latency, proxy_latency));
    end
    if (tx_busy) begin
      if (last_valid && !last_ready && tx_valid && tx_data != last_data)
        fail($sformatf("port %0d tx_data changed before tx_ready", PORT));
      if (tx_valid && tx_ready)
        tx_bytes.push_back(tx_data);
      if (!tx_valid) begin
        if (last_valid && !last_ready && !in_reset)
          fail($sformatf("port %0d tx_valid fell before the PHY took the byte", PORT));
        answer_bytes = tx_bytes;
        answers_done++;
        tx_busy = 0;
        idle_cycles = 0;
      end
    end
    last_valid = tx_valid;
    last_ready = tx_ready;
    last_data  = tx_data;

    if (tx_busy && tx_valid) begin
      if (ready_delay > 0) begin
        ready_delay--;
        tx_ready <= 1'b0;
      end
      else
        tx_ready <= !(tx_stalls && $urandom_range(15) == 0);
    end
    else
      tx_ready <= 1'b0;

    if (answer_window && !tx_busy && !tx_valid && cycle - last_byte_cycle > ANSWER_WAIT) begin
      answer_window    = 0;
      answer_timed_out = 1;
    end

    // receive side
    rx_error <= 1'b0;
    case (rx_state)
      RX_IDLE: begin
        rx_valid <= 1'b0;
        rx_active <= 1'b0;
        line_state <= idle_line_state;
        if (!tx_busy && !tx_valid)
          idle_cycles++;
        if (send_done != send_requests && idle_cycles >= MIN_GAP && !tx_busy && !tx_valid && !answer_window) begin
          rx_active  <= 1'b1;
          line_state <= 2'b01;
          send_index = 0;
          rx_state   = RX_LEAD;
        end
      end
      RX_LEAD: begin
        rx_state = RX_BYTES;
      end
      RX_BYTES: begin
        if (send_index == send_bytes.size()) begin
          rx_valid  <= 1'b0;
          rx_active <= 1'b0;
          line_state <= idle_line_state;
          rx_state  = RX_IDLE;
          idle_cycles = 0;
          if (send_needs_answer) begin
            answer_window    = 1;
            answer_timed_out = 0;
          end
          send_done++;
        end
        else if (rx_stalls && send_index > 0 && $urandom_range(15) == 0) begin
          rx_valid <= 1'b0;
        end
        else begin
          rx_valid <= 1'b1;
          rx_data  <= send_bytes[send_index];
          if (send_error && send_index == send_bytes.size() - 1)
            rx_error <= 1'b1;
          send_index++;
          if (send_index == send_bytes.size())
            last_byte_cycle = cycle;
        end
      end
      default: rx_state = RX_IDLE;
    endcase
  end

  // PHY controls after reset
  always @(posedge clk) begin
    if (!in_reset && cycle > 200 && (op_mode !== 2'b00 || xcvr_select !== 2'b00 || term_select !== 1'b0 || suspend_m !== 1'b1))
      fail($sformatf("port %0d PHY controls op_mode %b xcvr_select %b term_select %b suspend_m %b",
                     PORT, op_mode, xcvr_select, term_select, suspend_m));
  end

  // packet level

  task automatic send_packet(input logic [7:0] bytes[$], input bit needs_answer, input bit corrupt = 0);
    int ticket;
    send_bytes        = bytes;
    send_needs_answer = needs_answer;
    send_error        = corrupt;
    send_requests++;
    ticket = send_requests;
    while (send_done != ticket)
      @(posedge clk);
  endtask

  task automatic wait_answer(output int answer, output logic [7:0] bytes[$]);
    int answers_before;
    answers_before = answers_done;
    while (answers_done == answers_before && !answer_timed_out && !tx_busy)
      @(posedge clk);
    if (tx_busy || answers_done != answers_before) begin
      while (answers_done == answers_before)
        @(posedge clk);
      bytes = answer_bytes;
      // a packet cut by utmi_rst_n counts as no answer
      if (bytes.size() == 0) begin
        if (!relaxed($realtime) && !in_reset)
          fail($sformatf("port %0d empty packet from the proxy", PORT));
        answer = ANSWER_NONE;
      end
      else if (bytes.size() == 1 && bytes[0] == PID_ACK)  answer = ANSWER_ACK;
      else if (bytes.size() == 1 && bytes[0] == PID_NAK)  answer = ANSWER_NAK;
      else if (bytes.size() == 1 && bytes[0] == PID_NYET) answer = ANSWER_NYET;
      else if (bytes[0] == PID_DATA0 || bytes[0] == PID_DATA1) answer = ANSWER_DATA;
      else answer = ANSWER_OTHER;
    end
    else begin
      answer = ANSWER_NONE;
      bytes.delete();
    end
    answer_timed_out = 0;
  endtask

  task automatic token(input logic [7:0] pid, input logic [6:0] address, input logic [3:0] endpoint,
                       input bit needs_answer);
    logic [7:0] bytes[$];
    token_bytes(pid, address, endpoint, bytes);
    send_packet(bytes, needs_answer);
  endtask

  // one transaction at a time on the bus, in the order asked for
  int tickets;
  int serving;
  initial begin
    tickets = 0;
    serving = 0;
  end

  task automatic bus_take();
    int ticket;
    ticket = tickets;
    tickets++;
    while (serving != ticket)
      @(posedge clk);
  endtask

  function automatic void bus_give();
    serving++;
  endfunction

  task automatic out_transaction(input logic [7:0] pid, input logic [6:0] address, input logic [3:0] endpoint,
                                 input bit toggle, input logic [7:0] payload[$], input bit corrupt,
                                 output int answer);
    logic [7:0] bytes[$];
    logic [7:0] reply[$];
    bus_take();
    void'(context_touch(context_key(address, endpoint, 0)));
    token(pid, address, endpoint, 0);
    data_bytes(toggle, payload, bytes);
    if (corrupt)
      bytes[1] = bytes[1] ^ 8'h01;
    send_packet(bytes, 1);
    wait_answer(answer, reply);
    bus_give();
  endtask

  task automatic ping_transaction(input logic [6:0] address, input logic [3:0] endpoint, output int answer);
    logic [7:0] reply[$];
    bus_take();
    void'(context_touch(context_key(address, endpoint, 0)));
    token(PID_PING, address, endpoint, 1);
    wait_answer(answer, reply);
    bus_give();
  endtask

  task automatic in_transaction(input logic [6:0] address, input logic [3:0] endpoint, input bit acknowledge,
                                output int answer, output bit toggle, output logic [7:0] payload[$]);
    logic [7:0]  reply[$];
    logic [15:0] crc;
    logic [7:0]  ack[$];
    bus_take();
    void'(context_touch(context_key(address, endpoint, 1)));
    token(PID_IN, address, endpoint, 1);
    wait_answer(answer, reply);
    payload.delete();
    toggle = 0;
    if (answer == ANSWER_DATA) begin
      // a packet cut by utmi_rst_n counts as a bad one
      if (reply.size() < 3) begin
        if (!relaxed($realtime) && !in_reset)
          fail($sformatf("port %0d data packet of %0d bytes", PORT, reply.size()));
        answer = ANSWER_OTHER;
        bus_give();
        return;
      end
      toggle = (reply[0] == PID_DATA1);
      for (int i = 1; i < reply.size() - 2; i++)
        payload.push_back(reply[i]);
      crc = crc16(payload);
      // a flush spoils the packet being sent with an inverted CRC16, and the host asks again
      if (reply[reply.size()-2] != crc[7:0] || reply[reply.size()-1] != crc[15:8]) begin
        if (!relaxed($realtime))
          fail($sformatf("port %0d IN data with a bad CRC16", PORT));
        answer = ANSWER_OTHER;
        bus_give();
        return;
      end
      if (acknowledge) begin
        ack.push_back(PID_ACK);
        repeat (2 + $urandom_range(3)) @(posedge clk);
        send_packet(ack, 0);
      end
    end
    bus_give();
  endtask

  // Host model of the endpoint contexts. The proxy's toggle and pending state follow the
  // far end's acknowledgments, which the host sees only with some delay, so an answer is
  // checked against every state the proxy may be in.

  bit          host_toggle[int];
  bit          proxy_toggle[int];
  bit          toggle_known[int];
  real         learned_ns[int];
  out_record   pending[int];
  bit          in_toggle[int];
  out_record   outstanding[$];
  int          contexts;
  bit          allocated[int];

  function automatic int context_key(logic [6:0] address, logic [3:0] endpoint, bit direction);
    return int'(direction) * 2048 + int'(address) * 16 + int'(endpoint);
  endfunction

  // A token that misses allocates a context whatever the answer. An endpoint-0 IN context
  // starts at DATA1. Returns 0 when every context is in use.
  function automatic bit context_touch(int key);
    if (allocated.exists(key))
      return 1;
    if (contexts >= EP_CONTEXTS)
      return 0;
    allocated[key] = 1;
    contexts++;
    host_toggle[key]  = 0;
    proxy_toggle[key] = 0;
    toggle_known[key] = 1;
    learned_ns[key]   = $realtime;
    in_toggle[key]    = (key / 2048 == 1 && key % 16 == 0);
    pending[key]      = null;
    return 1;
  endfunction

  // 0 surely pending, 1 maybe cleared, 2 surely cleared
  function automatic int record_state(out_record r, real now);
    real cleared;
    if (r == null)
      return 2;
    cleared = -1.0;
    if (r.acked_ns >= 0.0)
      cleared = r.acked_ns;
    if (r.flushed_ns >= 0.0 && (cleared < 0.0 || r.flushed_ns < cleared))
      cleared = r.flushed_ns;
    if (cleared < 0.0)
      return relaxed(now) ? 1 : 0;
    if (now >= cleared + NOTICE_BOUND_NS)
      return 2;
    return 1;
  endfunction

  // toggle change when the record clears: an OUT_ACK and a flush both move it, once
  function automatic int record_flip(out_record r);
    if (r == null)
      return 0;
    return 1;
  endfunction

  function automatic void count_outstanding(real now, output int surely, output int maybe);
    out_record keep[$];
    surely = 0;
    maybe  = 0;
    foreach (outstanding[i]) begin
      int s;
      s = record_state(outstanding[i], now);
      if (s == 0) surely++;
      if (s <= 1) begin
        maybe++;
        keep.push_back(outstanding[i]);
      end
    end
    outstanding = keep;
  endfunction

  function automatic string context_state(int key);
    int surely;
    int maybe;
    count_outstanding($realtime, surely, maybe);
    return $sformatf("pending %0d state %0d acked %0.0f flushed %0.0f, outstanding %0d..%0d, credit %0d..%0d of class %0d",
                     pending[key] != null, record_state(pending[key], $realtime),
                     pending[key] != null ? pending[key].acked_ns : -1.0,
                     pending[key] != null ? pending[key].flushed_ns : -1.0, surely, maybe,
                     credit_sure(PORT, key % 16 == 0, $realtime), credit_maybe(PORT, key % 16 == 0), key % 16 == 0);
  endfunction

  function automatic string answer_name(int answer);
    case (answer)
      ANSWER_NONE: return "no answer";
      ANSWER_ACK:  return "ACK";
      ANSWER_NAK:  return "NAK";
      ANSWER_NYET: return "NYET";
      ANSWER_DATA: return "DATA";
      default:     return "another PID";
    endcase
  endfunction

  // the context is no longer pending in the proxy: take over the toggle it left
  function automatic void resolve(int key);
    int flip;
    if (pending[key] == null)
      return;
    flip = record_flip(pending[key]);
    if (flip == 2)
      toggle_known[key] = 0;
    else
      proxy_toggle[key] = proxy_toggle[key] ^ flip[0];
    if (pending[key].kind == KIND_SETUP && flip == 1)
      proxy_toggle[key] = 1;
    pending[key] = null;
  endfunction

  // Which answers the proxy may give to an OUT (or PING when is_ping) on this context now.
  // Bit n of the result allows answer code n.
  function automatic int allowed_out(int key, bit toggle, bit is_ping, bit is_setup);
    real now;
    int  state;
    int  surely;
    int  maybe;
    int  allowed;
    int  flip;
    bit  expected_toggle;
    bit  known;
    int  cls;
    now = $realtime;
    allowed = 0;
    count_outstanding(now, surely, maybe);
    state = record_state(pending[key], now);
    // around a reset any answer may come, and the host learns the toggle from it
    if (relaxed(now) || in_reset)
      return (1 << ANSWER_NAK) | (1 << ANSWER_NONE) | (is_setup || is_ping ? (1 << ANSWER_ACK)
             : (1 << ANSWER_NYET) | (1 << ANSWER_ACK));
    if (now < tunnel_reset_until_ns || !allocated.exists(key))
      return allowed | (is_setup ? (1 << ANSWER_NONE) : (1 << ANSWER_NAK));

    // a packet needs a far-end credit of its class
    cls = (key % 16 == 0) ? CLASS_EP0 : CLASS_GENERAL;
    if (credit_maybe(PORT, cls) <= 0 && !credit_loose[PORT])
      return allowed | (is_setup ? (1 << ANSWER_NONE) : (1 << ANSWER_NAK));
    if (credit_sure(PORT, cls, now) <= 0 || credit_loose[PORT])
      allowed |= is_setup ? (1 << ANSWER_NONE) : (1 << ANSWER_NAK);

    if (is_setup) begin
      if (surely < MAX_OUT_FRAMES)
        allowed |= 1 << ANSWER_ACK;
      if (maybe >= MAX_OUT_FRAMES)
        allowed |= 1 << ANSWER_NONE;
      return allowed;
    end

    if (state == 0)
      return allowed | (1 << ANSWER_NAK);
    if (state == 1 || maybe >= MAX_OUT_FRAMES)
      allowed |= 1 << ANSWER_NAK;
    if (surely >= MAX_OUT_FRAMES)
      return allowed;
    if (is_ping)
      return allowed | (1 << ANSWER_ACK);

    flip = record_flip(pending[key]);
    known = toggle_known[key] && learned_ns[key] >= relaxed_until_ns && (state == 2 ? flip != 2 : 1);
    expected_toggle = proxy_toggle[key];
    if (pending[key] != null && flip == 1)
      expected_toggle = pending[key].kind == KIND_SETUP ? 1'b1 : !expected_toggle;
    if (state == 1 || !known)
      allowed |= (1 << ANSWER_NYET) | (1 << ANSWER_ACK);
    else if (toggle == expected_toggle)
      allowed |= 1 << ANSWER_NYET;
    else
      allowed |= 1 << ANSWER_ACK;
    return allowed;
  endfunction

  // Bulk or control OUT of one packet, with the PING protocol. Returns once the proxy has
  // accepted the packet (accepted = 1) or dropped it for a toggle mismatch.
  task automatic send_out(input logic [6:0] address, input logic [3:0] endpoint, input logic [7:0] payload[$],
                          input bit setup = 0, input int tries = 400, output bit accepted);
    int        key;
    int        answer;
    int        allowed;
    bit        toggle;
    bit        need_ping;
    out_record r;
    accepted  = 0;
    key       = context_key(address, endpoint, 0);
    void'(context_touch(key));
    need_ping = allocated.exists(key) && pending[key] != null;
    for (int attempt = 0; attempt < tries; attempt++) begin
      if (failed)
        return;
      void'(context_touch(key));
      if (need_ping && !setup) begin
        ping_transaction(address, endpoint, answer);
        allowed = allowed_out(key, 0, 1, 0);
        if (((allowed >> answer) & 1) == 0) begin
          fail($sformatf("port %0d PING to address %0d endpoint %0d got %s, allowed mask %b (%s)", PORT, address,
                         endpoint, answer_name(answer), allowed, context_state(key)));
          return;
        end
        if (answer != ANSWER_ACK) begin
          repeat (20 + $urandom_range(20)) @(posedge clk);
          continue;
        end
        resolve(key);
        need_ping = 0;
      end

      toggle  = setup ? 1'b0 : host_toggle[key];
      out_transaction(setup ? PID_SETUP : PID_OUT, address, endpoint, toggle, payload, 0, answer);
      allowed = allowed_out(key, toggle, 0, setup);
      if (((allowed >> answer) & 1) == 0) begin
        fail($sformatf("port %0d %s to address %0d endpoint %0d with DATA%0d got %s, allowed mask %b (%s)", PORT,
                       setup ? "SETUP" : "OUT", address, endpoint, toggle, answer_name(answer), allowed,
                       context_state(key)));
        return;
      end

      if ((answer == ANSWER_NYET && !setup) || (answer == ANSWER_ACK && setup)) begin
        resolve(key);
        r = new();
        r.port        = PORT;
        r.address     = address;
        r.endpoint    = endpoint;
        r.kind        = setup ? KIND_SETUP : KIND_OUT;
        r.toggle      = toggle;
        r.payload     = payload;
        r.accepted_ns = $realtime;
        r.may_drop    = relaxed($realtime);
        out_accepted(r);
        outstanding.push_back(r);
        credit_taken[PORT][endpoint == 0 ? CLASS_EP0 : CLASS_GENERAL]++;
        if (setup)
          in_slot0_spoiled(PORT, address);
        pending[key]      = r;
        proxy_toggle[key] = toggle;
        toggle_known[key] = 1;
        learned_ns[key]   = $realtime;
        host_toggle[key]  = setup ? 1'b1 : !toggle;
        if (setup && allocated.exists(context_key(address, 0, 1)))
          in_toggle[context_key(address, 0, 1)] = 1;
        accepted = 1;
        return;
      end
      if (answer == ANSWER_ACK) begin
        // toggle mismatch: the proxy dropped the packet and the host moves on
        resolve(key);
        proxy_toggle[key] = !toggle;
        toggle_known[key] = 1;
        learned_ns[key]   = $realtime;
        host_toggle[key]  = !toggle;
        return;
      end
      // with no answer around a reset the packet may still have reached the tunnel
      if (answer == ANSWER_NONE) begin
        r = new();
        r.port        = PORT;
        r.address     = address;
        r.endpoint    = endpoint;
        r.kind        = setup ? KIND_SETUP : KIND_OUT;
        r.toggle      = toggle;
        r.payload     = payload;
        r.accepted_ns = $realtime;
        r.may_drop    = 1;
        out_accepted(r);
      end
      need_ping = 1;
      repeat (10 + $urandom_range(20)) @(posedge clk);
    end
    fail($sformatf("port %0d OUT to address %0d endpoint %0d not accepted after %0d tries", PORT, address,
                   endpoint, tries));
  endtask

  // IN until data arrives or the tries run out. The data is checked against what the far
  // end sent for this endpoint.
  task automatic receive_in(input logic [6:0] address, input logic [3:0] endpoint, input int tries,
                            output bit got, output logic [7:0] payload[$], input bit acknowledge = 1);
    int key;
    int answer;
    bit toggle;
    got = 0;
    key = context_key(address, endpoint, 1);
    if (!context_touch(key)) begin
      in_transaction(address, endpoint, 1, answer, toggle, payload);
      if (answer != ANSWER_NAK)
        fail($sformatf("port %0d IN with every context in use got %s", PORT, answer_name(answer)));
      return;
    end
    for (int attempt = 0; attempt < tries; attempt++) begin
      if (failed)
        return;
      // a utmi_rst_n during the tries clears the contexts at both ends
      void'(context_touch(key));
      in_transaction(address, endpoint, acknowledge, answer, toggle, payload);
      if (answer == ANSWER_DATA) begin
        if (toggle != in_toggle[key] && !relaxed($realtime)) begin
          fail($sformatf("port %0d IN address %0d endpoint %0d: DATA%0d, expected DATA%0d", PORT, address,
                         endpoint, toggle, in_toggle[key]));
          return;
        end
        if (!acknowledge) begin
          if (!in_head_matches(PORT, address, endpoint, payload))
            fail($sformatf("port %0d IN address %0d endpoint %0d: unacknowledged data differs from the oldest sent",
                           PORT, address, endpoint));
          return;
        end
        if (toggle == in_toggle[key]) begin
          in_toggle[key] = !toggle;
          in_arrived(PORT, address, endpoint, payload);
          far[PORT].host_freed[endpoint == 0 ? CLASS_EP0 : CLASS_GENERAL]++;
          got = 1;
          return;
        end
        // around a reset: a repeat of data the host has already taken, acknowledged and dropped

      end
      else if (answer == ANSWER_NONE) begin
        if (!relaxed($realtime) && !in_reset) begin
          fail($sformatf("port %0d IN to address %0d endpoint %0d got no answer", PORT, address, endpoint));
          return;
        end
      end
      else if (answer != ANSWER_NAK && !(answer == ANSWER_OTHER && relaxed($realtime))) begin
        fail($sformatf("port %0d IN to address %0d endpoint %0d got %s", PORT, address, endpoint,
                       answer_name(answer)));
        return;
      end
      repeat (10 + $urandom_range(30)) @(posedge clk);
    end
  endtask

  // the proxies lost their contexts: a fresh start for the host as well
  function automatic void forget_contexts();
    foreach (pending[key])
      pending[key] = null;
    host_toggle.delete();
    proxy_toggle.delete();
    toggle_known.delete();
    learned_ns.delete();
    pending.delete();
    in_toggle.delete();
    allocated.delete();
    outstanding.delete();
    contexts = 0;
  endfunction

  initial contexts = 0;

endmodule
