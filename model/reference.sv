// Reference model of the far zone's tunnels, the link coding and the USB answers
`timescale 1ns/1ps

package istres_reference;

  import istres_pkg::*;

  // PCS words
  localparam logic [3:0]  PCS_K_LANE0 = 4'b0001;
  localparam logic [31:0] PCS_IDLE    = 32'h0000_00BC;
  localparam logic [31:0] PCS_START   = 32'h0000_00FB;

  // USB packet identifiers, check nibble included
  localparam logic [7:0] PID_OUT   = 8'hE1;
  localparam logic [7:0] PID_IN    = 8'h69;
  localparam logic [7:0] PID_SOF   = 8'hA5;
  localparam logic [7:0] PID_SETUP = 8'h2D;
  localparam logic [7:0] PID_DATA0 = 8'hC3;
  localparam logic [7:0] PID_DATA1 = 8'h4B;
  localparam logic [7:0] PID_ACK   = 8'hD2;
  localparam logic [7:0] PID_NAK   = 8'h5A;
  localparam logic [7:0] PID_STALL = 8'h1E;
  localparam logic [7:0] PID_NYET  = 8'h96;
  localparam logic [7:0] PID_PING  = 8'hB4;

  // proxy answer, utmi_clk cycles from the last byte of the host packet to the first tx_valid
  localparam int PROXY_LATENCY_MAX = 8;
  localparam int PROXY_LATENCY     = 7;

  // standard requests that reinitialize data toggles (bmRequestType, bRequest)
  localparam logic [15:0] REQUEST_CLEAR_HALT    = 16'h0201;
  localparam logic [15:0] REQUEST_SET_CONFIG    = 16'h0009;
  localparam logic [15:0] REQUEST_SET_INTERFACE = 16'h010B;

  // credit classes and their slots at each end
  localparam int CLASS_GENERAL = 0;
  localparam int CLASS_EP0     = 1;

  function automatic int class_slots(int cls);
    return (cls == CLASS_EP0) ? 1 : 3;
  endfunction

  // counts are modulo 256, read as signed distances
  function automatic int distance(logic [7:0] a, logic [7:0] b);
    logic [7:0] d;
    d = a - b;
    return (d >= 8'd128) ? int'(d) - 256 : int'(d);
  endfunction

  // CRC-32, lane 0 first, each byte least significant bit first
  function automatic logic [31:0] crc32_step(logic [31:0] crc, logic [31:0] word);
    for (int i = 0; i < 32; i++) begin
      if (crc[0] ^ word[i])
        crc = (crc >> 1) ^ CRC32_POLY_REFLECTED;
      else
        crc = crc >> 1;
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_words(logic [31:0] words[$]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (words[i])
      crc = crc32_step(crc, words[i]);
    return ~crc;
  endfunction

  // USB CRC5 over address and endpoint, placed as the token's last five bits
  function automatic logic [4:0] crc5(logic [10:0] field);
    logic [4:0] crc;
    logic       feedback;
    crc = 5'h1F;
    for (int i = 0; i < 11; i++) begin
      feedback = field[i] ^ crc[4];
      crc = {crc[3:0], 1'b0};
      if (feedback)
        crc = crc ^ 5'b00101;
    end
    crc = ~crc;
    return {crc[0], crc[1], crc[2], crc[3], crc[4]};
  endfunction

  // USB CRC16, sent low byte first
  function automatic logic [15:0] crc16(logic [7:0] data[$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (data[i]) begin
      for (int b = 0; b < 8; b++) begin
        if (crc[0] ^ data[i][b])
          crc = (crc >> 1) ^ 16'hA001;
        else
          crc = crc >> 1;
      end
    end
    return ~crc;
  endfunction

  function automatic logic [7:0] pid_of_toggle(bit toggle);
    return toggle ? PID_DATA1 : PID_DATA0;
  endfunction

  // packet bytes as the PHY hands them to the link
  function automatic void token_bytes(logic [7:0] pid, logic [6:0] addr, logic [3:0] endpoint,
                                      ref logic [7:0] bytes[$]);
    logic [10:0] field;
    logic [15:0] body;
    field = {endpoint, addr};
    body  = {crc5(field), field};
    bytes = {};
    bytes.push_back(pid);
    bytes.push_back(body[7:0]);
    bytes.push_back(body[15:8]);
  endfunction

  function automatic void data_bytes(bit toggle, logic [7:0] payload[$], ref logic [7:0] bytes[$]);
    logic [15:0] crc;
    crc = crc16(payload);
    bytes = {};
    bytes.push_back(pid_of_toggle(toggle));
    foreach (payload[i])
      bytes.push_back(payload[i]);
    bytes.push_back(crc[7:0]);
    bytes.push_back(crc[15:8]);
  endfunction

  // payload bytes into frame words, first byte in lane 0, last word padded with zeros
  function automatic void pack_words(logic [7:0] payload[$], ref logic [31:0] words[$]);
    logic [31:0] word;
    words = {};
    word = '0;
    foreach (payload[i]) begin
      word[8*(i%4) +: 8] = payload[i];
      if (i % 4 == 3) begin
        words.push_back(word);
        word = '0;
      end
    end
    if (payload.size() % 4 != 0)
      words.push_back(word);
  endfunction

  // Frame on the link: header and payload words, then the CRC word.
  class link_frame;
    logic [31:0] word[$];
    logic [31:0] crc;
    // acknowledgment count of the far end when it built the frame, if the scenario sets it
    int          built_ack;

    function new();
      word      = {};
      crc       = '0;
      built_ack = -1;
    endfunction

    function link_frame copy();
      link_frame f;
      f = new();
      f.word      = word;
      f.crc       = crc;
      f.built_ack = built_ack;
      return f;
    endfunction

    // header fields
    function logic [3:0] kind();          return word[0][31:28]; endfunction
    function logic [3:0] hop();           return word[0][27:24]; endfunction
    function logic [1:0] tunnel();        return word[0][23:22]; endfunction
    function bit         nak();           return word[0][21];    endfunction
    function bit         cls();           return word[0][20];    endfunction
    function logic [7:0] length();        return word[0][7:0];   endfunction
    function logic [7:0] seq();           return word[1][31:24]; endfunction
    function logic [7:0] ack();           return word[1][23:16]; endfunction
    function logic [7:0] credit(int c);   return c == CLASS_EP0 ? word[1][7:0] : word[1][15:8]; endfunction
    function logic [6:0] address();       return word[2][31:25]; endfunction
    function logic [3:0] endpoint();      return word[2][24:21]; endfunction
    function bit         direction();     return word[2][20];    endfunction
    function bit         toggle();        return word[2][19];    endfunction
    function logic [1:0] usb_kind();      return word[2][18:17]; endfunction
    function logic [9:0] byte_count();    return word[2][9:0];   endfunction
    function bit         bus_reset();     return word[0][19];    endfunction
    function logic [7:0] built();         return word[3][7:0];   endfunction

    function logic [31:0] good_crc();
      return crc32_words(word);
    endfunction

    function bit crc_ok();
      return crc == crc32_words(word);
    endfunction

    function void seal();
      crc = crc32_words(word);
    endfunction

    function void set_counts(logic [7:0] ack_count, logic [7:0] general, logic [7:0] ep0);
      word[1][23:0] = {ack_count, general, ep0};
    endfunction

    function void set_hop(logic [3:0] hop_count);
      word[0][27:24] = hop_count;
    endfunction

    // payload bytes by the byte count in H2
    function void payload_bytes(ref logic [7:0] bytes[$]);
      bytes = {};
      for (int i = 0; i < int'(byte_count()); i++) begin
        if (HEADER_WORDS + i / 4 < word.size())
          bytes.push_back(word[HEADER_WORDS + i / 4][8*(i%4) +: 8]);
      end
    endfunction

    // same frame apart from the counts of H1, which are filled in at each sending
    function bit same_content(link_frame other);
      if (other.word.size() != word.size())
        return 0;
      foreach (word[i]) begin
        if (i == 1) begin
          if (other.word[1][31:24] != word[1][31:24])
            return 0;
        end
        else if (other.word[i] != word[i])
          return 0;
      end
      return 1;
    endfunction

    function string describe();
      return $sformatf("type %0d hop %0d tunnel %0d nak %0d class %0d length %0d seq %0d ack %0d credits %0d/%0d h2 %08x",
                       kind(), hop(), tunnel(), nak(), cls(), length(), seq(), ack(), credit(CLASS_GENERAL),
                       credit(CLASS_EP0), word.size() > 2 ? word[2] : 32'h0);
    endfunction
  endclass

  function automatic link_frame make_frame(logic [3:0] kind, logic [3:0] hop, logic [1:0] tunnel,
                                           bit cls, logic [31:0] h2, logic [31:0] payload[$]);
    link_frame f;
    f = new();
    f.word.push_back({kind, hop, tunnel, 1'b0, cls, 12'h000, 8'(payload.size())});
    f.word.push_back('0);
    f.word.push_back(h2);
    f.word.push_back('0);
    f.word.push_back('0);
    foreach (payload[i])
      f.word.push_back(payload[i]);
    return f;
  endfunction

  function automatic logic [31:0] usb_header(logic [6:0] addr, logic [3:0] endpoint, bit direction,
                                             bit toggle, logic [1:0] kind, int count);
    return {addr, endpoint, direction, toggle, kind, 7'h00, 10'(count)};
  endfunction

  // Through forwarding: hop count less one, CRC corrected by the change.
  function automatic link_frame forwarded(link_frame f);
    link_frame out;
    out = f.copy();
    out.set_hop(f.hop() - 4'd1);
    out.crc = f.crc ^ crc32_words(f.word) ^ crc32_words(out.word);
    return out;
  endfunction

  // An acknowledgment is in our tunnel, and a frame that the tunnel decides on after it is on
  // the link, within this time after the far end's frame ends, even behind a full frame of
  // another source.
  localparam real ACK_ROUND_TRIP_NS = 2_000.0;

  // One tunnel of the far zone. It runs the link protocol against our tunnel of the same
  // index and checks every frame it gets from us.
  class far_tunnel;
    int unsigned index;
    logic [3:0]  hop;
    real         timeout_ns;
    real         our_timeout_ns;

    // protocol state
    bit          up;
    bit          resyncing;
    bit          quiet;
    bit          hold;
    bit          resync_ack_owed;
    bit          ack_owed;
    bit          credit_owed;
    bit          nak_owed;
    real         resync_sent_ns;
    real         last_sent_ns;

    // transmit side, IN frames for our tunnel
    link_frame   ring[$];
    int          sent;
    int          pointer;
    logic [7:0]  base;
    logic [7:0]  peer_credit[2];
    logic [7:0]  used[2];
    real         oldest_sent_ns;
    link_frame   todo[2][$];
    link_frame   discarded[$];

    // receive side, OUT frames from our tunnel
    logic [7:0]  rx_expected;
    logic [7:0]  granted[2];
    logic [7:0]  received[2];
    int          occupied[2];
    link_frame   history[256];
    real         seen_ns[256];

    // what the checks of our tunnel need
    bit          gap_made;
    bit          loss_possible;
    bit          expect_resync;
    bit          resync_allowed;
    bit          peer_up;
    bit          link_probe_due;
    bit          link_probe_owed;
    real         link_up_ns;
    real         answer_due_ns;
    bit          hold_resync_ack;
    real         last_probe_ns;
    int          probes_sent;
    int          probes_received;
    int          granted_total[2];
    real         acked_at_ns[256];
    real         last_any_data_ns;
    real         last_data_start_ns;
    real         frame_start_ns;
    logic [7:0]  ack_sent;
    real         ack_advanced_ns;
    real         goback_ns;
    real         nak_sent_ns;
    bit          seen_counts;
    logic [7:0]  last_ack;
    logic [7:0]  last_data_seq;
    bit          any_data;
    int          host_freed[2];
    bit          strict_credit;

    // statistics for the scenarios
    int          resyncs_received;
    int          link_probes_received;
    int          link_probes_sent;
    int          resync_acks_received;
    int          naks_received;
    int          replays_seen;
    int          replays_sent;
    int          data_accepted;
    int          duplicates_received;
    int          controls_received;
    int          frames_received;

    // scenario knobs
    bit          freeze_ack;
    logic [7:0]  frozen_ack;
    int          window;
    real         ack_margin_ns;

    // Far devices: the IN toggle of each address and endpoint, the endpoints of each
    // interface, and how long the device takes to empty a slot of each class.
    bit          device_toggle[int];
    int          interface_endpoints[int];
    int          bus_resets_taken;
    bit          bus_reset_due;
    bit          bus_reset_seen;
    real         take_min_ns[2];
    real         take_max_ns[2];
    real         take_due_ns[2][$];

    function new(int unsigned tunnel_index, logic [3:0] hop_count, real timeout, real our_timeout);
      index            = tunnel_index;
      hop              = hop_count;
      timeout_ns       = timeout;
      our_timeout_ns   = our_timeout;
      window           = 4;
      up               = 1;
      resyncing        = 0;
      quiet            = 1;
      hold             = 0;
      loss_possible    = 0;
      expect_resync    = 0;
      resync_allowed   = 1;
      peer_up          = 0;
      link_probe_due   = 0;
      link_probe_owed  = 0;
      link_up_ns       = 0;
      answer_due_ns    = -1.0;
      hold_resync_ack  = 0;
      last_probe_ns    = -1.0e12;
      probes_sent      = 0;
      probes_received  = 0;
      last_any_data_ns = -1.0e12;
      last_data_start_ns = -1.0e12;
      frame_start_ns   = 0;
      ack_sent         = 0;
      ack_advanced_ns  = 0;
      goback_ns        = 0;
      resync_ack_owed  = 0;
      strict_credit    = 1;
      freeze_ack       = 0;
      frozen_ack       = 0;
      ack_margin_ns    = 4000.0;
      last_sent_ns     = 0;
      nak_sent_ns      = -1.0e12;
      resyncs_received = 0;
      link_probes_received = 0;
      link_probes_sent = 0;
      resync_acks_received = 0;
      naks_received    = 0;
      replays_seen     = 0;
      replays_sent     = 0;
      data_accepted    = 0;
      duplicates_received = 0;
      controls_received = 0;
      frames_received  = 0;
      bus_resets_taken = 0;
      bus_reset_due    = 0;
      bus_reset_seen   = 0;
      for (int c = 0; c < 2; c++) begin
        take_min_ns[c] = 0.0;
        take_max_ns[c] = 0.0;
      end
      foreach (seen_ns[i])
        seen_ns[i] = 0;
      restart();
    endfunction

    // sequence, acknowledgment, credit and retransmit state back to its start; the far
    // device's slots are flushed as well
    function void restart();
      foreach (ring[i])
        discarded.push_back(ring[i]);
      ring.delete();
      sent        = 0;
      pointer     = 0;
      base        = 0;
      rx_expected = 0;
      // Our tunnel may keep slots in doubt across a restart, so its grants are known only
      // from the first H1 that it sends afterwards.
      for (int c = 0; c < 2; c++) begin
        peer_credit[c] = 8'd0;
        used[c]        = 0;
        take_due_ns[c].delete();
        granted[c]     = (c == CLASS_EP0) ? 8'd1 : 8'd3;
        received[c]    = 0;
        occupied[c]    = 0;
        host_freed[c]  = 0;
        granted_total[c] = class_slots(c);
      end
      foreach (acked_at_ns[i])
        acked_at_ns[i] = -1.0;
      ack_sent = 0;
      strict_credit = 1;
      ack_owed    = 0;
      credit_owed = 0;
      nak_owed    = 0;
      gap_made    = 0;
      seen_counts = 0;
      last_ack    = 0;
      any_data    = 0;
      foreach (history[i])
        history[i] = null;
    endfunction

    // The far end resynchronizes on its own, as after its core reset. Like our tunnel it
    // waits one timeout before its first RESYNC and takes no RESYNC_ACK until then.
    function void start_resync(real now);
      restart();
      link_probe_owed = 0;
      answer_due_ns   = -1.0;
      up              = 0;
      resyncing       = 1;
      quiet           = 0;
      hold            = 1;
      resync_ack_owed = 0;
      resync_sent_ns  = now;
    endfunction

    // Our side was core-reset or its ENABLE bit rose: a RESYNC is due from our tunnel.
    function void our_restart();
      resync_allowed = 1;
      peer_up        = 0;
      link_probe_due = 0;
      answer_due_ns  = -1.0;
    endfunction

    // The link is back after an outage. Nothing restarts. Each end that is up sends a probe,
    // and we wait for the one of our tunnel if it was up.
    function void link_returned(real now);
      link_up_ns = now;
      link_probe_due = peer_up;
      if (up && !resyncing) begin
        nak_owed        = 1;
        link_probe_owed = 1;
      end
    endfunction

    // IN data from a far device carries the device's toggle, which flips with each packet
    function void queue_in(link_frame f);
      int key;
      key = int'(f.address()) * 16 + int'(f.endpoint());
      if (!device_toggle.exists(key))
        device_toggle[key] = (f.endpoint() == 0);
      queue_in_toggle(f, device_toggle[key]);
      device_toggle[key] = !device_toggle[key];
    endfunction

    // IN data that the device made with this toggle, earlier than the device state shows
    function void queue_in_toggle(link_frame f, bit toggle);
      f.word[2][19] = toggle;
      todo[f.cls()].push_back(f);
    endfunction

    // endpoint mask of an interface; without an entry every endpoint but 0 belongs to it
    function int interface_mask(logic [6:0] address, logic [7:0] number);
      int key;
      key = int'(address) * 256 + int'(number);
      return interface_endpoints.exists(key) ? interface_endpoints[key] : 32'h0000_FFFE;
    endfunction

    // A SETUP reaches the device: its data or status stage starts with DATA1, and the
    // standard requests below return IN toggles to DATA0.
    function void device_setup(link_frame f);
      logic [7:0] bytes[$];
      logic [6:0] address;
      int         mask;
      address = f.address();
      device_toggle[int'(address) * 16 + int'(f.endpoint())] = 1;
      f.payload_bytes(bytes);
      if (bytes.size() != 8)
        return;
      mask = 0;
      case ({bytes[0], bytes[1]})
        REQUEST_CLEAR_HALT:
          if (bytes[2] == 0 && bytes[3] == 0 && bytes[4][7])
            mask = 1 << bytes[4][3:0];
        REQUEST_SET_CONFIG:    mask = 32'h0000_FFFE;
        REQUEST_SET_INTERFACE: mask = interface_mask(address, bytes[4]);
        default: ;
      endcase
      for (int e = 1; e < 16; e++)
        if (mask[e])
          device_toggle[int'(address) * 16 + e] = 0;
    endfunction

    // a device that needs between min_ns and max_ns for each packet of a class
    function void take_time(int c, real min_ns, real max_ns);
      take_min_ns[c] = min_ns;
      take_max_ns[c] = max_ns;
    endfunction

    function int in_backlog();
      return todo[0].size() + todo[1].size() + ring.size();
    endfunction

    // the far device empties one slot, which grants our tunnel a credit
    function bit free_slot(int c);
      if (occupied[c] == 0)
        return 0;
      if (take_due_ns[c].size() > 0) begin
        if (take_due_ns[c][0] > $realtime)
          return 0;
        void'(take_due_ns[c].pop_front());
      end
      occupied[c]--;
      granted[c]++;
      granted_total[c]++;
      credit_owed = 1;
      return 1;
    endfunction

    // one of our DATA frames that the bench threw away on the link
    function void lost(link_frame f);
      if (f.kind() == FRAME_CONTROL && f.nak())
        link_probe_due = 0;
      if (f.kind() == FRAME_DATA && up && !resyncing) begin
        any_data      = 1;
        last_data_seq = f.seq();
        seen_ns[f.seq()] = 0;
      end
    endfunction

    // After a restart each end takes the other's granted counts from its RESYNC or RESYNC_ACK.
    function string take_restart_counts(link_frame f);
      for (int c = 0; c < 2; c++) begin
        if (distance(f.credit(c), 8'd0) < 0 || distance(f.credit(c), 8'd0) > class_slots(c))
          return $sformatf("tunnel %0d restarts with %0d credits of class %0d granted, beyond its %0d slots", index,
                           f.credit(c), c, class_slots(c));
        peer_credit[c] = f.credit(c);
      end
      return "";
    endfunction

    // acknowledgment and credit fields of a frame from our tunnel
    function string take_counts(link_frame f, ref int freed);
      int n;
      freed = 0;
      n = int'(8'(f.ack() - base));
      if (n > sent)
        return $sformatf("tunnel %0d acknowledges sequence %0d, but only %0d frames from %0d were sent",
                         index, f.ack(), sent, base);
      if (seen_counts && distance(f.ack(), last_ack) < 0)
        return $sformatf("tunnel %0d acknowledgment went back from %0d to %0d", index, last_ack, f.ack());
      for (int c = 0; c < 2; c++) begin
        logic [7:0] limit;
        if (distance(f.credit(c), used[c]) > class_slots(c))
          return $sformatf("tunnel %0d grants %0d credits of class %0d after %0d frames, beyond its %0d slots",
                           index, f.credit(c), c, used[c], class_slots(c));
        if (distance(f.credit(c), used[c]) < 0)
          return $sformatf("tunnel %0d credit count %0d of class %0d is below the %0d frames already sent",
                           index, f.credit(c), c, used[c]);
        if (seen_counts && distance(f.credit(c), peer_credit[c]) < 0)
          return $sformatf("tunnel %0d credit count of class %0d went back from %0d to %0d",
                           index, c, peer_credit[c], f.credit(c));
        limit = 8'(class_slots(c) + host_freed[c]);
        if (strict_credit && distance(f.credit(c), limit) > 0)
          return $sformatf("tunnel %0d grants %0d credits of class %0d, but the host freed only %0d slots",
                           index, f.credit(c), c, host_freed[c]);
      end
      seen_counts = 1;
      last_ack = f.ack();
      for (int i = 0; i < n; i++)
        void'(ring.pop_front());
      sent    -= n;
      pointer  = (pointer > n) ? pointer - n : 0;
      base    += 8'(n);
      freed    = n;
      for (int c = 0; c < 2; c++)
        peer_credit[c] = f.credit(c);
      return "";
    endfunction

    // A frame from our tunnel with a good CRC. verdict: 0 taken or dropped, 1 new DATA
    // accepted, 2 duplicate DATA. Returns an error text, empty when the frame is right.
    function string receive(link_frame f, real now, ref int verdict, ref int freed);
      string error;
      int    d;
      int    c;
      real   restart_ns;
      verdict = 0;
      freed   = 0;
      frames_received++;

      if (f.hop() != hop)
        return $sformatf("tunnel %0d frame with hop %0d, expected %0d", index, f.hop(), hop);
      if (f.word[0][18:8] != 0 || (f.bus_reset() && f.kind() != FRAME_RESYNC))
        return $sformatf("tunnel %0d frame with reserved H0 bits %03x", index, f.word[0][19:8]);
      if (f.word[3] != 0 || f.word[4] != 0)
        return $sformatf("tunnel %0d frame with H3 %08x H4 %08x", index, f.word[3], f.word[4]);
      if (f.kind() != FRAME_DATA && f.length() != 0)
        return $sformatf("tunnel %0d frame of type %0d with %0d payload words", index, f.kind(), f.length());
      if (f.kind() != FRAME_DATA && f.seq() != 0)
        return $sformatf("tunnel %0d frame of type %0d with sequence %0d", index, f.kind(), f.seq());
      if (f.nak() && f.kind() != FRAME_CONTROL)
        return $sformatf("tunnel %0d NAK flag on a frame of type %0d", index, f.kind());

      case (f.kind())
        FRAME_RESYNC: begin
          resyncs_received++;
          // a RESYNC that a bus reset on the port caused resets every device behind the tunnel
          if (f.bus_reset()) begin
            if (!bus_reset_due)
              return $sformatf("tunnel %0d sent RESYNC with the bus-reset flag and no bus reset on its port", index);
            if (!bus_reset_seen)
              bus_resets_taken++;
            bus_reset_seen = 1;
          end
          else if (!resync_allowed)
            return $sformatf("tunnel %0d sent RESYNC with no core reset or ENABLE rise since it came up", index);
          expect_resync   = 0;
          peer_up         = 0;
          link_probe_due  = 0;
          restart();
          if (f.bus_reset())
            device_toggle.delete();
          error = take_restart_counts(f);
          if (error != "")
            return error;
          hold            = 1;
          resync_ack_owed = 1;
          credit_owed     = 1;
        end

        FRAME_RESYNC_ACK: begin
          resync_acks_received++;
          if (resyncing && quiet) begin
            resyncing   = 0;
            up          = 1;
            credit_owed = 1;
            error = take_restart_counts(f);
            if (error != "")
              return error;
          end
        end

        FRAME_CONTROL: begin
          if (expect_resync)
            return $sformatf("tunnel %0d sent CONTROL after its restart before any RESYNC", index);
          if (bus_reset_seen) begin
            bus_reset_due  = 0;
            bus_reset_seen = 0;
          end
          resync_allowed = 0;
          peer_up        = 1;
          answer_due_ns  = -1.0;
          // the probe after a link-up comes outside the probe timer
          if (f.nak() && link_probe_due) begin
            link_probe_due = 0;
            naks_received++;
            link_probes_received++;
            if (!up || resyncing)
              return "";
            controls_received++;
            hold = 0;
            error = take_counts(f, freed);
            if (error != "")
              return error;
            if (sent == 0)
              credit_owed = 1;
            else
              pointer = 0;
            return "";
          end
          if (!up || resyncing)
            return "";
          controls_received++;
          hold = 0;
          error = take_counts(f, freed);
          if (error != "")
            return error;
          if (f.nak()) begin
            naks_received++;
            // a NAK with no gap behind it is a probe, at most one per timeout
            if (!gap_made) begin
              if (now - last_probe_ns < 0.98 * our_timeout_ns)
                return $sformatf("tunnel %0d probes %0.0f ns after its last probe, timeout %0.0f ns",
                                 index, now - last_probe_ns, our_timeout_ns);
              last_probe_ns = now;
              probes_received++;
            end
            if (sent == 0)
              credit_owed = 1;
            else
              pointer = 0;
          end
        end

        FRAME_DATA: begin
          if (expect_resync)
            return $sformatf("tunnel %0d sent DATA after its restart before any RESYNC", index);
          if (bus_reset_seen) begin
            bus_reset_due  = 0;
            bus_reset_seen = 0;
          end
          resync_allowed = 0;
          peer_up        = 1;
          answer_due_ns  = -1.0;
          if (!up || resyncing)
            return "";
          if (f.direction() != 0 || (f.usb_kind() != KIND_OUT && f.usb_kind() != KIND_SETUP))
            return $sformatf("tunnel %0d DATA frame with H2 %08x is not an OUT or SETUP packet", index, f.word[2]);
          if (int'(f.length()) != (int'(f.byte_count()) + 3) / 4)
            return $sformatf("tunnel %0d DATA frame of %0d bytes has %0d payload words",
                             index, f.byte_count(), f.length());
          if (f.cls() != (f.endpoint() == 0))
            return $sformatf("tunnel %0d DATA frame for endpoint %0d in class %0d", index, f.endpoint(), f.cls());
          hold = 0;
          error = take_counts(f, freed);
          if (error != "")
            return error;
          c = f.cls();
          d = int'(8'(rx_expected - f.seq()));

          // go-back-N: only backwards, only after a NAK or the replay timeout
          if (any_data && f.seq() != 8'(last_data_seq + 1)) begin
            if (distance(f.seq(), last_data_seq) <= 0) begin
              replays_seen++;
              if (distance(f.seq(), rx_expected) > 0)
                return $sformatf("tunnel %0d went back to sequence %0d, past the expected %0d",
                                 index, f.seq(), rx_expected);
              // A go-back needs a NAK sent since the last one, or else our timer, which restarts
              // at every DATA frame sent and every acknowledgment that moves, must have run out.
              // Frames are timed by their start on the link. An acknowledgment counts only if
              // it was out for a full round trip before the replay started, since one that had
              // not reached our tunnel when it decided to replay restarted nothing.
              restart_ns = last_data_start_ns;
              if (frame_start_ns - ack_advanced_ns > ACK_ROUND_TRIP_NS && ack_advanced_ns > restart_ns)
                restart_ns = ack_advanced_ns;
              if (nak_sent_ns < goback_ns - 2000.0 && frame_start_ns - restart_ns < 0.98 * our_timeout_ns)
                return $sformatf("tunnel %0d replayed sequence %0d %0.0f ns after an acknowledgment and %0.0f ns after its last DATA frame started, with no NAK and a timeout of %0.0f ns",
                                 index, f.seq(), frame_start_ns - ack_advanced_ns, frame_start_ns - last_data_start_ns,
                                 our_timeout_ns);
              goback_ns = now;
            end
            else if (!loss_possible)
              return $sformatf("tunnel %0d sequence jumped from %0d to %0d", index, last_data_seq, f.seq());
          end
          any_data      = 1;
          last_data_seq = f.seq();
          seen_ns[f.seq()] = now;
          last_any_data_ns = now;
          last_data_start_ns = frame_start_ns;
          loss_possible = 0;

          if (d == 0) begin
            if (distance(received[c], granted[c]) >= 0)
              return $sformatf("tunnel %0d sent DATA sequence %0d of class %0d without a credit (%0d frames, %0d granted)",
                               index, f.seq(), c, received[c], granted[c]);
            history[f.seq()] = f.copy();
            rx_expected++;
            received[c]++;
            occupied[c]++;
            if (take_max_ns[c] > 0.0)
              take_due_ns[c].push_back(now + take_min_ns[c] + (take_max_ns[c] - take_min_ns[c]) * real'($urandom_range(1000)) / 1000.0);
            if (f.usb_kind() == KIND_SETUP)
              device_setup(f);
            ack_owed = 1;
            data_accepted++;
            verdict = 1;
          end
          else if (d <= 128) begin
            if (history[f.seq()] == null || !history[f.seq()].same_content(f))
              return $sformatf("tunnel %0d replayed sequence %0d with other content", index, f.seq());
            if (acked_at_ns[f.seq()] >= 0.0 && now - acked_at_ns[f.seq()] > ack_margin_ns)
              return $sformatf("tunnel %0d sent sequence %0d again %0.0f ns after its acknowledgment went out",
                               index, f.seq(), now - acked_at_ns[f.seq()]);
            duplicates_received++;
            ack_owed = 1;
            verdict = 2;
          end
          else begin
            nak_owed = 1;
          end
        end

        default:
          return $sformatf("tunnel %0d frame of unknown type %0d", index, f.kind());
      endcase
      return "";
    endfunction

    // the counts go out in every frame
    function void stamp(link_frame f);
      f.set_counts(freeze_ack ? frozen_ack : rx_expected, granted[CLASS_GENERAL], granted[CLASS_EP0]);
      f.seal();
    endfunction

    // a frame of ours with this acknowledgment went out undamaged
    function void ack_delivered(logic [7:0] ack, real now);
      while (ack_sent != ack && distance(ack, ack_sent) > 0) begin
        acked_at_ns[ack_sent] = now;
        ack_sent++;
        ack_advanced_ns = now;
      end
    endfunction

    // IN frames wait for the peer's hold or for a credit
    function bit data_waiting();
      for (int c = 0; c < 2; c++)
        if (todo[c].size() > 0 && (hold || distance(peer_credit[c], used[c]) <= 0))
          return 1;
      return 0;
    endfunction

    function link_frame bare(logic [3:0] kind);
      link_frame   f;
      logic [31:0] none[$];
      none = {};
      f = make_frame(kind, 4'd0, 2'(index), 1'b0, 32'h0, none);
      return f;
    endfunction

    // Next frame for our tunnel, or null. is_new marks the first sending of a DATA frame.
    function link_frame next_frame(real now, ref bit is_new);
      link_frame f;
      is_new = 0;

      if (resync_ack_owed && !hold_resync_ack) begin
        resync_ack_owed = 0;
        f = bare(FRAME_RESYNC_ACK);
        stamp(f);
        last_sent_ns = now;
        return f;
      end

      if (resyncing) begin
        if (now - resync_sent_ns >= timeout_ns) begin
          quiet          = 1;
          resync_sent_ns = now;
          f = bare(FRAME_RESYNC);
          stamp(f);
          last_sent_ns = now;
          return f;
        end
        return null;
      end

      // replay timer
      if (sent > 0 && pointer > 0 && now - oldest_sent_ns > timeout_ns)
        pointer = 0;

      // the probe after a link-up goes ahead of any DATA frame
      if (link_probe_owed) begin
        link_probe_owed = 0;
        link_probes_sent++;
        f = bare(FRAME_CONTROL);
        f.word[0][21] = 1'b1;
        nak_sent_ns = now;
        stamp(f);
        ack_owed     = 0;
        credit_owed  = 0;
        nak_owed     = 0;
        last_sent_ns = now;
        return f;
      end

      // probe while IN data waits for the hold or for credit and nothing is unacknowledged
      if (sent == 0 && !nak_owed && now - last_sent_ns > timeout_ns && data_waiting()) begin
        nak_owed = 1;
        probes_sent++;
      end

      if (!hold) begin
        if (pointer < sent) begin
          f = ring[pointer].copy();
          if (pointer == 0)
            oldest_sent_ns = now;
          pointer++;
          replays_sent++;
          stamp(f);
          ack_owed     = 0;
          credit_owed  = 0;
          last_sent_ns = now;
          return f;
        end
        for (int k = 0; k < 2; k++) begin
          int c;
          c = (k == 0) ? CLASS_EP0 : CLASS_GENERAL;
          if (todo[c].size() > 0 && ring.size() < window && distance(peer_credit[c], used[c]) > 0) begin
            f = todo[c].pop_front();
            f.word[1][31:24] = base + 8'(ring.size());
            f.word[3][7:0]   = f.built_ack >= 0 ? 8'(f.built_ack) : rx_expected;
            used[c]++;
            ring.push_back(f.copy());
            if (sent == 0)
              oldest_sent_ns = now;
            sent++;
            pointer = sent;
            f = f.copy();
            stamp(f);
            ack_owed     = 0;
            credit_owed  = 0;
            is_new       = 1;
            last_sent_ns = now;
            return f;
          end
        end
      end

      if (ack_owed || credit_owed || nak_owed) begin
        f = bare(FRAME_CONTROL);
        f.word[0][21] = nak_owed;
        if (nak_owed)
          nak_sent_ns = now;
        stamp(f);
        ack_owed     = 0;
        credit_owed  = 0;
        nak_owed     = 0;
        last_sent_ns = now;
        return f;
      end
      return null;
    endfunction
  endclass

endpackage
