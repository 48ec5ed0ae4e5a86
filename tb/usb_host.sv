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

  // line states and their bus meaning
  localparam logic [1:0] LINE_SE0 = 2'b00;
  localparam logic [1:0] LINE_J   = 2'b01;
  localparam logic [1:0] LINE_K   = 2'b10;

  // SE0 this long on a full-speed port is a bus reset to the device (3.0 us)
  localparam int SE0_RESET_CYCLES = 180;

  // answer codes of the host tasks
  localparam int ANSWER_NONE  = 0;
  localparam int ANSWER_ACK   = 1;
  localparam int ANSWER_NAK   = 2;
  localparam int ANSWER_NYET  = 3;
  localparam int ANSWER_DATA  = 4;
  localparam int ANSWER_OTHER = 5;

  // PHY settings that the scenario may change
  int          proxy_latency;
  bit          send_hold;
  bit          rx_stalls;
  bit          tx_stalls;
  int          latency_seen_min;
  int          latency_seen_max;
  int          answers_seen;
  int          min_gap;

  // the bus: what the host drives, and the device's chirp
  bit          host_signalling;
  logic [1:0]  host_line;
  bit          reset_meant;
  bit          chirp_on;
  real         chirp_start_ns;
  real         chirp_end_ns;
  int          se0_cycles;
  real         packet_end_ns;
  bit          sof_on;
  logic [10:0] sof_frame;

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
    send_hold        = 0;
    rx_stalls        = 1;
    tx_stalls        = 1;
    latency_seen_min = 1000;
    latency_seen_max = -1;
    answers_seen     = 0;
    min_gap          = 8;
    host_signalling  = 0;
    host_line        = LINE_SE0;
    reset_meant      = 0;
    chirp_on         = 0;
    chirp_start_ns   = -1.0;
    chirp_end_ns     = -1.0;
    se0_cycles       = 0;
    packet_end_ns    = 0.0;
    sof_on           = 0;
    sof_frame        = 0;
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

  // Line state as the PHY sees the bus: the device's chirp K over anything the host drives, and
  // with the bus idle J while the full-speed pull-up is on, SE0 otherwise.
  function automatic logic [1:0] bus_line();
    if (chirp_on)
      return LINE_K;
    if (host_signalling)
      return host_line;
    return term_select === 1'b1 ? LINE_J : LINE_SE0;
  endfunction

  // PHY
  always @(posedge clk) begin
    bit chirping;
    cycle++;

    // transmit side: what the proxy drove in the cycle before this edge
    if (tx_valid && rx_active)
      fail($sformatf("port %0d tx_valid while rx_active", PORT));
    if (tx_valid && in_reset)
      fail($sformatf("port %0d tx_valid while utmi_rst_n is asserted", PORT));

    // op_mode 10 with tx_valid is the device's chirp, not a packet
    chirping = tx_valid && op_mode === 2'b10 && !tx_busy;
    if (chirping) begin
      if (tx_data !== 8'h00)
        fail($sformatf("port %0d chirp with tx_data %02x", PORT, tx_data));
      if (!chirp_on)
        chirp_start_ns = $realtime;
      chirp_on = 1;
    end
    else if (chirp_on) begin
      chirp_on     = 0;
      chirp_end_ns = $realtime;
    end

    if (tx_valid && !tx_busy && !chirping) begin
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
      tx_ready <= chirping;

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
        line_state <= bus_line();
        if (!tx_busy && !tx_valid)
          idle_cycles++;
        if (send_done != send_requests && idle_cycles >= min_gap && !tx_busy && !tx_valid && !answer_window
            && !send_hold && !host_signalling) begin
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
          line_state <= bus_line();
          rx_state  = RX_IDLE;
          idle_cycles = 0;
          packet_end_ns = $realtime;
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

  // PHY controls

  function automatic string controls();
    return $sformatf("op_mode %b xcvr_select %b term_select %b suspend_m %b", op_mode, xcvr_select, term_select,
                     suspend_m);
  endfunction

  function automatic bit full_speed();
    return op_mode === 2'b00 && xcvr_select === 2'b01 && term_select === 1'b1 && suspend_m === 1'b1;
  endfunction

  function automatic bit chirp_mode();
    return op_mode === 2'b10 && xcvr_select === 2'b00 && term_select === 1'b1 && suspend_m === 1'b1;
  endfunction

  function automatic bit high_speed();
    return op_mode === 2'b00 && xcvr_select === 2'b00 && term_select === 1'b0 && suspend_m === 1'b1;
  endfunction

  function automatic bit suspended();
    return op_mode === 2'b00 && xcvr_select === 2'b01 && term_select === 1'b1 && suspend_m === 1'b0;
  endfunction

  // Only the four combinations of a high-speed device are allowed, and SE0 on an attached
  // full-speed port must come from a bus reset that the scenario means.
  always @(posedge clk) begin
    if (!in_reset && cycle > 200 && !full_speed() && !chirp_mode() && !high_speed() && !suspended())
      fail($sformatf("port %0d PHY controls %s", PORT, controls()));
    if (!in_reset && line_state == LINE_SE0 && xcvr_select === 2'b01 && term_select === 1'b1 && !reset_meant) begin
      se0_cycles++;
      if (se0_cycles == SE0_RESET_CYCLES)
        fail($sformatf("port %0d SE0 for 3 us on an attached full-speed port, which the device takes for a bus reset",
                       PORT));
    end
    else
      se0_cycles = 0;
  end

  // microframe SOF every 125 us, so that a high-speed port stays out of suspend
  always begin
    repeat (7500) @(posedge clk);
    if (sof_on && !in_reset) begin
      bus_take();
      token(PID_SOF, sof_frame[6:0], sof_frame[10:7], 0);
      bus_give();
      sof_frame++;
    end
  end

  // Host signalling. Each task returns an empty text when the device behaved as USB 2.0 and
  // UTMI+ require, or else what went wrong.

  function automatic void drive_line(logic [1:0] state);
    host_signalling = 1;
    host_line       = state;
  endfunction

  function automatic void release_line();
    host_signalling = 0;
  endfunction

  // The bus reset's SE0 is on. The device must chirp K between chirp_after_ns and chirp_by_ns
  // after since_ns for 1.0 ms at least, and select high-speed terminations only after three
  // K J pairs of the host. The host then ends the reset in high-speed idle.
  task automatic chirp_handshake(input real since_ns, input real chirp_after_ns, input real chirp_by_ns,
                                 input real host_chirp_ns, output string error);
    real k_start;
    real k_length;
    real chirp_begin;
    real switched;
    int  chirps;
    error = "";
    while (!chirp_on && $realtime - since_ns < chirp_by_ns && !failed)
      @(posedge clk);
    if (!chirp_on) begin
      error = $sformatf("no chirp K within %0.1f us (%s)", chirp_by_ns / 1000.0, controls());
      return;
    end
    k_start = chirp_start_ns;
    if (k_start - since_ns < chirp_after_ns) begin
      error = $sformatf("chirp K %0.2f us into the SE0, earliest %0.2f us", (k_start - since_ns) / 1000.0,
                        chirp_after_ns / 1000.0);
      return;
    end
    while (chirp_on && !failed) begin
      @(posedge clk);
      if (chirp_on && !chirp_mode()) begin
        error = $sformatf("chirp K with %s", controls());
        return;
      end
      if ($realtime - k_start > 7_000_000.0) begin
        error = "chirp K still on after 7 ms";
        return;
      end
    end
    k_length = chirp_end_ns - k_start;
    if (k_length < 1_000_000.0) begin
      error = $sformatf("chirp K of %0.1f us, at least 1000 us", k_length / 1000.0);
      return;
    end
    @(posedge clk);
    if (!chirp_mode()) begin
      error = $sformatf("%s after the chirp K, before the host's chirps", controls());
      return;
    end

    // host chirps, K then J, until the device has switched and a pair is complete
    #(10_000.0);
    chirps   = 0;
    switched = -1.0;
    while (chirps < 16 && !failed) begin
      drive_line(chirps % 2 == 0 ? LINE_K : LINE_J);
      chirp_begin = $realtime;
      while ($realtime - chirp_begin < host_chirp_ns) begin
        @(posedge clk);
        if (switched < 0.0 && term_select === 1'b0) begin
          switched = $realtime;
          if (chirps < 5 || $realtime - chirp_begin < 2_500.0) begin
            error = $sformatf("high-speed terminations %0.2f us into host chirp %0d, before K J K J K J",
                              ($realtime - chirp_begin) / 1000.0, chirps + 1);
            return;
          end
        end
      end
      chirps++;
      if (switched >= 0.0 && chirps % 2 == 0)
        break;
    end
    drive_line(LINE_SE0);
    if (switched < 0.0) begin
      error = $sformatf("no high-speed terminations after %0d host chirps (%s)", chirps, controls());
      return;
    end
    repeat (4) @(posedge clk);
    if (!high_speed()) begin
      error = $sformatf("%s after the handshake, expected high speed", controls());
      return;
    end
    release_line();
    note($sformatf("port %0d: chirp K %0.1f us, high speed after %0d host chirps", PORT, k_length / 1000.0,
                   chirps));
  endtask

  // bus reset from the full-speed attached state
  task automatic bus_reset(input real host_chirp_ns, output string error);
    real since;
    if (!full_speed()) begin
      error = $sformatf("not attached at full speed before the bus reset (%s)", controls());
      return;
    end
    reset_meant = 1;
    drive_line(LINE_SE0);
    since = $realtime;
    bus_reset_contexts();
    chirp_handshake(since, 2_500.0, 100_000.0, host_chirp_ns, error);
    reset_meant = 0;
  endtask

  // Bus reset from high speed: the SE0 looks like idle until the device reverts to full speed
  // after 3.0 to 3.125 ms, and it takes the SE0 that it then samples for a reset.
  task automatic bus_reset_from_high_speed(input real host_chirp_ns, output string error);
    real idle_from;
    real reverted;
    error = "";
    if (!high_speed()) begin
      error = $sformatf("not in high speed before the bus reset (%s)", controls());
      return;
    end
    reset_meant = 1;
    drive_line(LINE_SE0);
    idle_from = packet_end_ns;
    while (xcvr_select !== 2'b01 && $realtime - idle_from < 3_200_000.0 && !failed)
      @(posedge clk);
    reverted = $realtime;
    if (xcvr_select !== 2'b01 || reverted - idle_from < 3_000_000.0 || reverted - idle_from > 3_126_000.0) begin
      error = $sformatf("full-speed revert %0.1f us after the bus went idle, expected 3000 to 3125 us (%s)",
                        (reverted - idle_from) / 1000.0, controls());
      return;
    end
    bus_reset_contexts();
    chirp_handshake(reverted, 100_000.0, 1_000_000.0, host_chirp_ns, error);
    reset_meant = 0;
  endtask

  // With no bus activity the device reverts to full speed after 3.0 to 3.125 ms, finds J, and
  // lowers suspend_m.
  task automatic expect_suspend(output string error);
    real idle_from;
    real reverted;
    error = "";
    idle_from = packet_end_ns;
    while (xcvr_select !== 2'b01 && $realtime - idle_from < 3_200_000.0 && !failed) begin
      @(posedge clk);
      if (suspend_m !== 1'b1) begin
        error = "suspend_m low before the revert to full speed";
        return;
      end
    end
    reverted = $realtime;
    if (xcvr_select !== 2'b01 || reverted - idle_from < 3_000_000.0 || reverted - idle_from > 3_126_000.0) begin
      error = $sformatf("full-speed revert %0.1f us after the bus went idle, expected 3000 to 3125 us (%s)",
                        (reverted - idle_from) / 1000.0, controls());
      return;
    end
    while (suspend_m !== 1'b0 && $realtime - idle_from < 10_000_000.0 && !failed) begin
      @(posedge clk);
      if (suspend_m === 1'b1 && !full_speed()) begin
        error = $sformatf("%s after the revert", controls());
        return;
      end
    end
    @(posedge clk);
    if (!suspended() || line_state != LINE_J) begin
      error = $sformatf("not suspended %0.1f us after the bus went idle (%s, line state %b)",
                        ($realtime - idle_from) / 1000.0, controls(), line_state);
      return;
    end
    note($sformatf("port %0d: full speed after %0.1f us of idle, suspend_m low %0.1f us later", PORT,
                   (reverted - idle_from) / 1000.0, ($realtime - reverted) / 1000.0));
  endtask

  // Resume: K from the host wakes the device, and the SE0 that ends it returns to high speed.
  task automatic resume(input real k_ns, output string error);
    real start;
    error = "";
    drive_line(LINE_K);
    start = $realtime;
    while (suspend_m !== 1'b1 && $realtime - start < 10_000.0 && !failed)
      @(posedge clk);
    if (suspend_m !== 1'b1) begin
      error = $sformatf("suspend_m still low 10 us into the resume K (%s)", controls());
      return;
    end
    while ($realtime - start < k_ns)
      @(posedge clk);
    drive_line(LINE_SE0);
    start = $realtime;
    while (!high_speed() && $realtime - start < 2_000.0 && !failed)
      @(posedge clk);
    if (!high_speed()) begin
      error = $sformatf("not back in high speed 2 us after the resume K (%s)", controls());
      return;
    end
    release_line();
  endtask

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

  // Direction of the latest SETUP to endpoint 0 of each device. In a control write the OUT and
  // PING tokens on endpoint 0 belong to the data stage and leave the status packet in slot 0.
  bit write_stage[int];

  function automatic bit control_write(logic [6:0] address);
    return write_stage.exists(int'(address)) && write_stage[int'(address)];
  endfunction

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
    if (endpoint == 0 && (pid == PID_SETUP || !control_write(address)))
      in_slot0_spoiled(PORT, address);
    if (endpoint == 0 && pid == PID_SETUP && payload.size() > 0)
      write_stage[int'(address)] = !payload[0][7];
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
    if (endpoint == 0 && !control_write(address))
      in_slot0_spoiled(PORT, address);
    token(PID_PING, address, endpoint, 1);
    wait_answer(answer, reply);
    bus_give();
  endtask

  task automatic in_transaction(input logic [6:0] address, input logic [3:0] endpoint, input bit acknowledge,
                                output int answer, output bit toggle, output logic [7:0] payload[$],
                                input bit ack_damaged = 0);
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
        send_packet(ack, 0, ack_damaged);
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

  // OUT contexts that a standard request reinitializes once its SETUP is acknowledged, and
  // those that then take the next packet whatever its toggle
  out_record   reset_by[int];
  bit          reset_unsync[int];
  bit          unsync[int];

  // interface of each OUT endpoint in every configuration descriptor that the proxy has read,
  // by configuration value and context key, and the configuration each device was set to
  int          described[int];
  int          configured[int];

  // The proxy keeps its records, one for each OUT context and configuration, in a pool of
  // RECORDS in the order it took them (pool_key, pool_configuration), and marks a context that
  // had to drop one (dropped). SetInterface makes an OUT context that is not placed because of a
  // dropped record lost: its tokens get NAK until a request resets it or a bus reset.
  localparam int RECORDS = 2 * EP_CONTEXTS;
  int          pool_key[$];
  int          pool_configuration[$];
  bit          dropped[int];
  bit          lost[int];

  // IN data taken with a damaged ACK, which the proxy may send again
  typedef logic [7:0] byte_queue_t[$];
  bit          repeat_ok[int];
  byte_queue_t taken[int];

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

  // The proxy applies a standard request when the SETUP's acknowledgment reaches it, after
  // those of every earlier packet. A SETUP lost in a flush takes its request with it.
  function automatic void settle_reset(int key);
    out_record r;
    if (!reset_by.exists(key) || record_state(reset_by[key], $realtime) != 2)
      return;
    r = reset_by[key];
    reset_by.delete(key);
    if (pending[key] != null && record_state(pending[key], $realtime) == 2)
      resolve(key);
    if (r.flushed_ns >= 0.0 && (r.acked_ns < 0.0 || r.flushed_ns < r.acked_ns)) begin
      toggle_known[key] = 0;
      return;
    end
    proxy_toggle[key] = 0;
    toggle_known[key] = 1;
    learned_ns[key]   = $realtime;
    unsync[key]       = reset_unsync[key];
  endfunction

  function automatic void toggle_reset(int key, out_record r, bit unsynchronized);
    reset_by[key]     = r;
    reset_unsync[key] = unsynchronized;
  endfunction

  function automatic int described_key(int configuration, int key);
    return configuration * 4096 + key;
  endfunction

  // A record of a configuration that the context has is written again. A new one takes the next
  // place of the pool; with none, it takes the first record of its context when it is the
  // device's configuration and is otherwise dropped, and either way the context is marked.
  function automatic void hold_record(logic [6:0] address, int key, int configuration, int number);
    int found;
    int own;
    found = -1;
    own   = -1;
    foreach (pool_key[i]) begin
      if (pool_key[i] == key && own < 0)
        own = i;
      if (pool_key[i] == key && pool_configuration[i] == configuration)
        found = i;
    end
    if (found < 0) begin
      if (pool_key.size() < RECORDS) begin
        pool_key.push_back(key);
        pool_configuration.push_back(configuration);
      end
      else begin
        dropped[key] = 1;
        if (own >= 0 && configured.exists(int'(address)) && configured[int'(address)] == configuration) begin
          described.delete(described_key(pool_configuration[own], key));
          pool_configuration[own] = configuration;
        end
        else
          return;
      end
    end
    described[described_key(configuration, key)] = number;
  endfunction

  // A configuration descriptor that went to the host through the proxy replaces what the proxy
  // knew of that configuration's endpoints, whatever its index and interface numbers, and the
  // records of the device's other configurations stay. A parsed OUT endpoint without a context
  // gets a fresh one while any is free. An empty descriptor clears every record of the device.
  function automatic void describe(logic [6:0] address, logic [7:0] bytes[$]);
    int keys[$];
    int position;
    int number;
    int configuration;
    bit seen_interface;
    configuration = bytes.size() > 5 ? int'(bytes[5]) : -1;
    foreach (described[key])
      if ((key % 2048) / 16 == int'(address) && (configuration < 0 || key / 4096 == configuration))
        keys.push_back(key);
    foreach (keys[i])
      described.delete(keys[i]);
    position = 0;
    seen_interface = 0;
    while (position + 2 < bytes.size() && bytes[position] >= 2) begin
      if (bytes[position + 1] == 8'h04) begin
        number = int'(bytes[position + 2]);
        seen_interface = 1;
      end
      else if (bytes[position + 1] == 8'h05 && seen_interface && !bytes[position + 2][7] &&
               bytes[position + 2][3:0] != 4'd0) begin
        int key;
        key = context_key(address, bytes[position + 2][3:0], 1'b0);
        if (context_touch(key))
          hold_record(address, key, configuration, number);
      end
      position += int'(bytes[position]);
    end
  endfunction

  // ClearFeature(ENDPOINT_HALT), SetConfiguration and SetInterface in the data of an accepted
  // SETUP: the host's own toggles go to DATA0 for the endpoints concerned, and the proxy's
  // OUT contexts follow. On SetInterface the proxy resets the endpoints that the record of the
  // selected configuration puts in the interface, leaves the other recorded ones alone and marks
  // the rest unsynchronized.
  function automatic void setup_request(out_record r);
    logic [7:0] bytes[$];
    int         mask;
    bit         interface_change;
    int         key;
    bytes = r.payload;
    if (bytes.size() != 8)
      return;
    mask = 0;
    interface_change = 0;
    case ({bytes[0], bytes[1]})
      REQUEST_CLEAR_HALT:
        if (bytes[2] == 0 && bytes[3] == 0) begin
          key = context_key(r.address, bytes[4][3:0], bytes[4][7]);
          if (bytes[4][7])
            in_toggle[key] = 0;
          else begin
            host_toggle[key] = 0;
            if (allocated.exists(key))
              toggle_reset(key, r, 0);
          end
        end
      REQUEST_SET_CONFIG: begin
        mask = 32'h0000_FFFE;
        configured[int'(r.address)] = int'(bytes[2]);
      end
      REQUEST_SET_INTERFACE: begin
        mask = far[PORT].interface_mask(r.address, bytes[4]);
        interface_change = 1;
      end
      default: ;
    endcase
    if (mask == 0)
      return;
    foreach (allocated[k]) begin
      int endpoint;
      endpoint = k % 16;
      if ((k % 2048) / 16 != int'(r.address) || endpoint == 0)
        continue;
      if (k >= 2048) begin
        if (mask[endpoint])
          in_toggle[k] = 0;
      end
      else begin
        bit unknown;
        bit named;
        int record;
        record  = configured.exists(int'(r.address)) ? described_key(configured[int'(r.address)], k) : -1;
        unknown = interface_change && !described.exists(record);
        named   = interface_change && described.exists(record) && described[record] == int'(bytes[4]);
        if (mask[endpoint])
          host_toggle[k] = 0;
        if (interface_change && unknown && dropped.exists(k))
          lost[k] = 1;
        else if (interface_change ? unknown || named : mask[endpoint]) begin
          toggle_reset(k, r, unknown);
          if (!unknown)
            lost.delete(k);
        end
      end
    end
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

    // a lost context is answered as if every context were in use
    if (lost.exists(key) && !is_setup)
      return allowed | (1 << ANSWER_NAK);

    // a SETUP needs no credit, only room in the queue, which holds one more than OUT may use
    if (is_setup) begin
      if (surely < MAX_OUT_FRAMES + 1)
        allowed |= 1 << ANSWER_ACK;
      if (maybe >= MAX_OUT_FRAMES + 1)
        allowed |= 1 << ANSWER_NONE;
      return allowed;
    end

    // a packet needs a far-end credit of its class
    cls = (key % 16 == 0) ? CLASS_EP0 : CLASS_GENERAL;
    if (credit_maybe(PORT, cls) <= 0 && !credit_loose[PORT])
      return allowed | (1 << ANSWER_NAK);
    if (credit_sure(PORT, cls, now) <= 0 || credit_loose[PORT])
      allowed |= 1 << ANSWER_NAK;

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
    if (state == 1 || !known || reset_by.exists(key))
      allowed |= (1 << ANSWER_NYET) | (1 << ANSWER_ACK);
    else if (unsync.exists(key) && unsync[key])
      allowed |= 1 << ANSWER_NYET;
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
      settle_reset(key);
      out_transaction(setup ? PID_SETUP : PID_OUT, address, endpoint, toggle, payload, 0, answer);
      allowed = allowed_out(key, toggle, 0, setup);
      if (((allowed >> answer) & 1) == 0) begin
        string what;
        what = "OUT";
        if (setup)
          what = "SETUP";
        fail($sformatf("port %0d %s to address %0d endpoint %0d with DATA%0d got %s, allowed mask %b (%s)", PORT,
                       what, address, endpoint, toggle, answer_name(answer), allowed, context_state(key)));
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
        pending[key]      = r;
        proxy_toggle[key] = toggle;
        toggle_known[key] = 1;
        learned_ns[key]   = $realtime;
        host_toggle[key]  = setup ? 1'b1 : !toggle;
        unsync[key]       = 0;
        // the data or status stage starts with DATA1, on a new IN context as well
        if (setup && context_touch(context_key(address, endpoint, 1)))
          in_toggle[context_key(address, endpoint, 1)] = 1;
        if (setup)
          setup_request(r);
        if (setup)
          in_setup_taken(PORT, address, endpoint);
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
    // a lost context answers NAK to the end, which allowed_out has checked at every try
    if (lost.exists(key))
      return;
    fail($sformatf("port %0d OUT to address %0d endpoint %0d not accepted after %0d tries", PORT, address,
                   endpoint, tries));
  endtask

  // IN until data arrives or the tries run out. The data is checked against what the far
  // end sent for this endpoint.
  task automatic receive_in(input logic [6:0] address, input logic [3:0] endpoint, input int tries,
                            output bit got, output logic [7:0] payload[$], input bit acknowledge = 1,
                            input bit ack_damaged = 0);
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
      in_transaction(address, endpoint, acknowledge, answer, toggle, payload, ack_damaged);
      if (answer == ANSWER_DATA) begin
        // the data that went with a damaged ACK comes again with its PID, and the host drops it
        if (toggle != in_toggle[key] && repeat_ok.exists(key) && repeat_ok[key] && payload == taken[key]) begin
          repeat_ok[key] = 0;
          note($sformatf("port %0d IN address %0d endpoint %0d: DATA%0d repeated after the damaged ACK, dropped",
                         PORT, address, endpoint, toggle));
          repeat (10 + $urandom_range(30)) @(posedge clk);
          continue;
        end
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
          repeat_ok[key] = ack_damaged;
          taken[key]     = payload;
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
    reset_by.delete();
    unsync.delete();
    described.delete();
    configured.delete();
    pool_key.delete();
    pool_configuration.delete();
    dropped.delete();
    lost.delete();
    repeat_ok.delete();
    write_stage.delete();
    contexts = 0;
  endfunction

  // A bus reset clears every context of the proxy and restarts its tunnel, which loses the
  // queued packets and the data in the slots.
  function automatic void bus_reset_contexts();
    forget_contexts();
    in_bus_reset(PORT, $realtime);
  endfunction

  initial contexts = 0;

endmodule
