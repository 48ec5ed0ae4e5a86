// Scoreboards and shared state of the testbench
`timescale 1ns/1ps

package istres_bench;

  import istres_reference::*;

  // run control
  bit    failed;
  string test_name;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("[%0t] BENCH FAIL: %s", $time, reason);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s", $time, text);
  endfunction

  // An OUT or SETUP packet that the proxy accepted, on its way to the far end.
  class out_record;
    int          port;
    logic [6:0]  address;
    logic [3:0]  endpoint;
    logic [1:0]  kind;
    bit          toggle;
    logic [7:0]  payload[$];
    real         accepted_ns;
    bit          may_drop;
    bit          delivered;
    logic [7:0]  seq;
    real         acked_ns;
    real         flushed_ns;

    function new();
      may_drop   = 0;
      delivered  = 0;
      acked_ns   = -1.0;
      flushed_ns = -1.0;
    endfunction

    function string describe();
      return $sformatf("port %0d address %0d endpoint %0d kind %0d toggle %0d, %0d bytes",
                       port, address, endpoint, kind, toggle, payload.size());
    endfunction
  endclass

  // An IN frame that the far end sent, on its way to the host.
  class in_record;
    int          port;
    logic [6:0]  address;
    logic [3:0]  endpoint;
    logic [7:0]  payload[$];
    bit          may_drop;
    bit          stale;
    bit          credited;
    real         sent_ns;

    function new();
      may_drop = 0;
      stale    = 0;
      credited = 0;
      sent_ns  = $realtime;
    endfunction
  endclass

  // A filled slot that no IN token reads is freed by the next IN token of its class that finds
  // nothing for its own endpoint, once it has waited its ticks of 65,536 utmi_clk cycles: 2 for
  // slot 0, SLOT_AGE for the others (255 after reset).
  localparam real SLOT_AGE_TICK_NS = 65536.0 * 16.666;
  int             slot_age_ticks   = 255;

  function automatic real slot_age_ns(int endpoint);
    return SLOT_AGE_TICK_NS * real'(endpoint == 0 ? 2 : slot_age_ticks);
  endfunction

  // A through frame on its way across the block, east or west.
  class thru_record;
    link_frame   frame;
    bit          may_truncate;
    bit          may_vanish;
    bit          must_drop;
    real         sent_ns;

    function new(link_frame f);
      frame        = f;
      may_truncate = 0;
      may_vanish   = 0;
      must_drop    = 0;
      sent_ns      = $realtime;
    endfunction
  endclass

  // marker in H3 of every through frame that the bench makes
  localparam logic [15:0] THRU_TAG = 16'h5448;

  thru_record  thru_to_east[$];
  thru_record  thru_to_west[$];
  int          thru_east_count;
  int          thru_west_count;
  int          thru_truncated_count;

  // Through frames still due on thru_out. One that may be lost whole counts only until it
  // has had time to cross.
  function automatic int thru_west_due();
    int count;
    count = 0;
    foreach (thru_to_west[i])
      if (!thru_to_west[i].may_vanish || $realtime - thru_to_west[i].sent_ns < 5_000.0)
        count++;
    return count;
  endfunction

  // Work for the host of a port. Each port has one worker for OUT and one for IN jobs, so
  // the host tasks are built once per port however often the scenarios call them.
  localparam int JOB_OUT     = 0;
  localparam int JOB_IN      = 1;
  localparam int JOB_IN_ONCE = 2;

  class host_job;
    int          kind;
    logic [6:0]  address;
    logic [3:0]  endpoint;
    logic [7:0]  payload[$];
    bit          setup;
    int          tries;
    bit          acknowledge;
    bit          done;
    bit          result;
    int          answer;

    function new();
      done        = 0;
      result      = 0;
      setup       = 0;
      tries       = 400;
      acknowledge = 1;
    endfunction
  endclass

  host_job     out_jobs[4][$];
  host_job     in_jobs[4][$];

  // far zone, one tunnel each
  far_tunnel   far[4];

  // OUT packets: accepted by a proxy, not yet seen at the far end
  out_record   out_expected[4][$];
  // OUT packets seen at the far end, not yet acknowledged to our tunnel
  out_record   out_unacked[4][$];

  // IN data per port, address and endpoint, in the order the far end sent it
  in_record    in_expected[int][$];

  // totals for the scenarios
  int          out_delivered_count[4];
  int          out_delivered_bytes[4];
  int          in_delivered_count[4];
  int          in_delivered_bytes[4];
  int          in_frames_queued[4];

  // reset and flush bookkeeping
  real         relaxed_until_ns;
  real         tunnel_reset_until_ns;
  real         flush_ns[4];
  real         in_loss_until_ns;

  // bound from a far-end acknowledgment to the proxy seeing it
  localparam real NOTICE_BOUND_NS = 4000.0;

  // bound from the host's handshake for a SETUP to its sequence number in the tunnel
  localparam real SETUP_NUMBERED_NS = 2000.0;

  // Far-end credits as our proxies see them: the running grant of each class since the last
  // restart, logged when a frame carrying it got through (from the far end's RESYNC or
  // RESYNC_ACK on after a restart), and the packets taken against it.
  int          credit_count[4][2][$];
  real         credit_time[4][2][$];
  int          credit_taken[4][2];
  bit          credit_loose[4];

  function automatic void credit_restart(int port, real now);
    for (int c = 0; c < 2; c++) begin
      credit_count[port][c].delete();
      credit_time[port][c].delete();
      credit_count[port][c].push_back(0);
      credit_time[port][c].push_back(now);
      credit_taken[port][c] = 0;
    end
    credit_loose[port] = 0;
  endfunction

  function automatic void credit_delivered(int port, int c, int count, real now);
    if (credit_count[port][c].size() == 0 || credit_count[port][c][$] != count) begin
      credit_count[port][c].push_back(count);
      credit_time[port][c].push_back(now);
    end
  endfunction

  // credits the proxy surely holds, and the most it may hold
  function automatic int credit_sure(int port, int c, real now);
    int count;
    count = 0;
    foreach (credit_count[port][c][i])
      if (credit_time[port][c][i] <= now - NOTICE_BOUND_NS)
        count = credit_count[port][c][i];
    return count - credit_taken[port][c];
  endfunction

  function automatic int credit_maybe(int port, int c);
    if (credit_count[port][c].size() == 0)
      return 0;
    return credit_count[port][c][$] - credit_taken[port][c];
  endfunction

  function automatic int endpoint_key(int port, logic [6:0] address, logic [3:0] endpoint);
    return port * 2048 + int'(address) * 16 + int'(endpoint);
  endfunction

  function automatic bit relaxed(real now);
    return now < relaxed_until_ns;
  endfunction

  // the proxy accepted a packet
  function automatic void out_accepted(out_record r);
    out_expected[r.port].push_back(r);
  endfunction

  // A new DATA frame reached the far end. It must be the oldest packet still expected
  // from that port; packets that a reset may have lost can be skipped.
  function automatic bit same_packet(out_record r, link_frame f, logic [7:0] bytes[$]);
    return r.address == f.address() && r.endpoint == f.endpoint() && r.kind == f.usb_kind()
           && r.toggle == f.toggle() && r.payload == bytes;
  endfunction

  // A new DATA frame reached the far end. It must be the oldest packet still expected from
  // that port, past any that a reset may have lost. A packet that got no answer around a
  // reset can reach the far end as well as its retry, so a frame that matches both is taken
  // as the latest attempt and the earlier copies stay optional.
  function automatic void out_arrived(int port, link_frame f, real now);
    logic [7:0] bytes[$];
    out_record  r;
    int         pick;
    f.payload_bytes(bytes);
    pick = -1;
    foreach (out_expected[port][i]) begin
      if (pick < 0 && same_packet(out_expected[port][i], f, bytes)) begin
        pick = i;
        if (out_expected[port][i].may_drop)
          for (int j = i + 1; j < out_expected[port].size(); j++) begin
            if (same_packet(out_expected[port][j], f, bytes))
              pick = j;
            if (!out_expected[port][j].may_drop)
              break;
          end
      end
      if (pick < 0 && !out_expected[port][i].may_drop) begin
        fail($sformatf("tunnel %0d frame %s does not match the host packet %s", port, f.describe(),
                       out_expected[port][i].describe()));
        return;
      end
    end
    if (pick < 0) begin
      fail($sformatf("tunnel %0d delivered an OUT frame that no host sent: %s", port, f.describe()));
      return;
    end
    r = out_expected[port][pick];
    out_expected[port].delete(pick);
    if (r.kind == istres_pkg::KIND_SETUP)
      latest_setup[endpoint_key(port, r.address, r.endpoint)] = f.seq();
    // A packet skipped here was lost with a flush, so the host stops counting it as outstanding.
    for (int i = 0; i < pick && i < out_expected[port].size(); i++)
      if (out_expected[port][i].may_drop && !same_packet(out_expected[port][i], f, bytes)) begin
        if (out_expected[port][i].flushed_ns < 0)
          out_expected[port][i].flushed_ns = now;
        out_expected[port].delete(i);
        i--;
        pick--;
      end
    r.delivered = 1;
    r.seq = f.seq();
    out_unacked[port].push_back(r);
    out_delivered_count[port]++;
    out_delivered_bytes[port] += bytes.size();
  endfunction

  // packets still expected at the far end that no reset may have lost
  function automatic int out_required(int port);
    int count;
    count = 0;
    foreach (out_expected[port][i])
      if (!out_expected[port][i].may_drop)
        count++;
    return count;
  endfunction

  // the far end told our tunnel, in a frame that got through, that it expects seq next
  function automatic void out_acked(int port, logic [7:0] ack, real now);
    while (out_unacked[port].size() > 0 && distance(ack, out_unacked[port][0].seq) > 0) begin
      out_unacked[port][0].acked_ns = now;
      void'(out_unacked[port].pop_front());
    end
  endfunction

  // a resynchronization of a tunnel: whatever was in flight may be lost
  function automatic void tunnel_flushed(int port, real now);
    foreach (out_expected[port][i]) begin
      out_expected[port][i].may_drop = 1;
      if (out_expected[port][i].flushed_ns < 0)
        out_expected[port][i].flushed_ns = now;
    end
    foreach (out_unacked[port][i])
      if (out_unacked[port][i].flushed_ns < 0)
        out_unacked[port][i].flushed_ns = now;
    out_unacked[port].delete();
    credit_restart(port, now);
    foreach (latest_setup[key])
      if (key / 2048 == port)
        latest_setup.delete(key);
    foreach (in_expected[key])
      if (key / 2048 == port)
        foreach (in_expected[key][i])
          in_expected[key][i].may_drop = 1;
    flush_ns[port] = now;
  endfunction

  // sequence number of the latest SETUP frame to each endpoint, per port, since the last restart
  logic [7:0]  latest_setup[int];

  // An IN frame that the far end built (H3) before it had accepted the latest SETUP to the same
  // endpoint answers a transfer that the host has abandoned. 2: our tunnel surely
  // knows that SETUP and drops the answer, 1: it may know it already, 0: neither. After a bus
  // reset nothing sent before the far end's restart can reach a slot.
  function automatic int answer_staleness(int port, link_frame f);
    int key;
    int staleness;
    if (far[port].bus_reset_due)
      return 2;
    key = endpoint_key(port, f.address(), f.endpoint());
    if (latest_setup.exists(key) && distance(latest_setup[key], f.built()) >= 0)
      return 2;
    // A SETUP that has not reached the far end yet comes after whatever the far end builds now,
    // and our tunnel numbers it within a few cycles of the host's handshake.
    staleness = 0;
    foreach (out_expected[port][i])
      if (out_expected[port][i].kind == istres_pkg::KIND_SETUP && out_expected[port][i].address == f.address()
          && out_expected[port][i].endpoint == f.endpoint()) begin
        if (!out_expected[port][i].may_drop && out_expected[port][i].accepted_ns > flush_ns[port]
            && $realtime - out_expected[port][i].accepted_ns > SETUP_NUMBERED_NS)
          return 2;
        staleness = 1;
      end
    return staleness;
  endfunction

  // The host took a SETUP to (address, endpoint): no data of that endpoint that the far end has
  // sent so far may reach it, whether it sits in a slot (which the SETUP frees) or is still on the
  // link (built before the far end saw this SETUP). Each gives its credit back without a read.
  function automatic void in_setup_taken(int port, logic [6:0] address, logic [3:0] endpoint);
    int key;
    key = endpoint_key(port, address, endpoint);
    if (in_expected.exists(key))
      foreach (in_expected[key][i]) begin
        if (!in_expected[key][i].credited)
          far[port].host_freed[endpoint == 0 ? CLASS_EP0 : CLASS_GENERAL]++;
        in_expected[key][i].credited = 1;
        in_expected[key][i].may_drop = 1;
        in_expected[key][i].stale    = 1;
      end
  endfunction

  function automatic void in_queued(int port, link_frame f);
    in_record r;
    int       key;
    int       staleness;
    int       cls;
    r = new();
    r.port     = port;
    r.address  = f.address();
    r.endpoint = f.endpoint();
    r.may_drop = $realtime < in_loss_until_ns;
    f.payload_bytes(r.payload);
    // a dropped answer gives its credit back at once, with no read by the host
    staleness = answer_staleness(port, f);
    if (staleness > 0) begin
      r.may_drop = 1;
      r.stale    = staleness == 2;
      r.credited = 1;
      cls        = f.cls();
      far[port].host_freed[cls]++;
    end
    key = endpoint_key(port, r.address, r.endpoint);
    in_expected[key].push_back(r);
    in_frames_queued[port]++;
  endfunction

  // A bus reset restarts the port's tunnel and empties every slot, so IN data sent before it
  // must never reach the host. Its queued packets are lost.
  function automatic void in_bus_reset(int port, real now);
    tunnel_flushed(port, now);
    far[port].bus_reset_due = 1;
    foreach (in_expected[key])
      if (key / 2048 == port)
        foreach (in_expected[key][i])
          in_expected[key][i].stale = 1;
  endfunction

  // IN data that the block will free by ageing, with its credit
  function automatic void in_aged(int port, logic [6:0] address, logic [3:0] endpoint);
    int key;
    key = endpoint_key(port, address, endpoint);
    if (in_expected.exists(key))
      foreach (in_expected[key][i]) begin
        if (!in_expected[key][i].credited)
          far[port].host_freed[endpoint == 0]++;
        in_expected[key][i].credited = 1;
        in_expected[key][i].may_drop = 1;
      end
  endfunction

  // IN data in the slots of a port that lost them
  function automatic void in_flushed(int port);
    foreach (in_expected[key])
      if (key / 2048 == port)
        foreach (in_expected[key][i])
          in_expected[key][i].may_drop = 1;
  endfunction

  // IN data that the far end threw away at a resynchronization
  function automatic void in_discarded(int port, link_frame f);
    int key;
    key = endpoint_key(port, f.address(), f.endpoint());
    if (in_expected.exists(key))
      foreach (in_expected[key][i])
        if (in_expected[key][i].payload.size() == int'(f.byte_count()))
          in_expected[key][i].may_drop = 1;
  endfunction

  // the host got new IN data from the proxy
  function automatic void in_arrived(int port, logic [6:0] address, logic [3:0] endpoint, logic [7:0] bytes[$]);
    int       key;
    in_record r;
    key = endpoint_key(port, address, endpoint);
    forever begin
      if (!in_expected.exists(key) || in_expected[key].size() == 0) begin
        fail($sformatf("port %0d address %0d endpoint %0d: IN data of %0d bytes that the far end never sent",
                       port, address, endpoint, bytes.size()));
        return;
      end
      r = in_expected[key].pop_front();
      if (r.payload == bytes && r.stale) begin
        fail($sformatf("port %0d address %0d endpoint %0d: IN data of %0d bytes reached the host, though the far end sent it before a later SETUP or bus reset was acknowledged",
                       port, address, endpoint, bytes.size()));
        return;
      end
      if (r.payload == bytes)
        break;
      if (!r.may_drop && $realtime - r.sent_ns < slot_age_ns(int'(endpoint))) begin
        fail($sformatf("port %0d address %0d endpoint %0d: IN data of %0d bytes differs from the %0d bytes sent",
                       port, address, endpoint, bytes.size(), r.payload.size()));
        return;
      end
    end
    in_delivered_count[port]++;
    in_delivered_bytes[port] += bytes.size();
  endfunction

  function automatic bit in_head_matches(int port, logic [6:0] address, logic [3:0] endpoint, logic [7:0] bytes[$]);
    int key;
    key = endpoint_key(port, address, endpoint);
    if (!in_expected.exists(key))
      return 0;
    foreach (in_expected[key][i]) begin
      if (in_expected[key][i].payload == bytes)
        return 1;
      if (!in_expected[key][i].may_drop)
        return 0;
    end
    return 0;
  endfunction

  // A good SETUP to endpoint 0 frees slot 0 if it holds data for the same device, and so do OUT
  // and PING unless the device is in a control write. The slot may hold it already, so its
  // credit may come back without a read.
  function automatic void in_slot0_spoiled(int port, logic [6:0] address);
    int key;
    key = endpoint_key(port, address, 4'd0);
    if (in_expected.exists(key) && in_expected[key].size() > 0 && !in_expected[key][0].credited) begin
      in_expected[key][0].may_drop = 1;
      in_expected[key][0].credited = 1;
      far[port].host_freed[CLASS_EP0]++;
    end
  endfunction

  function automatic int in_waiting(int port, logic [6:0] address, logic [3:0] endpoint);
    int key;
    key = endpoint_key(port, address, endpoint);
    if (!in_expected.exists(key))
      return 0;
    return in_expected[key].size();
  endfunction

  // Steps of test=gates, for the clock gate probes that a separate check binds into the
  // testbench. Each step drives one wake source, lets the block settle, and then holds a
  // quiet window in which every gate must stay closed.
  typedef enum int {
    GATE_NONE,
    GATE_AHB_READ,
    GATE_AHB_WRITE,
    GATE_FORCE_ON,
    GATE_FORCE_OFF,
    GATE_LINK_DOWN,
    GATE_LINK_UP,
    GATE_OUT,
    GATE_IN,
    GATE_READ,
    GATE_LINE_STATE,
    GATE_RX_ACTIVE,
    GATE_THRU_IN,
    GATE_THRU_LINK,
    GATE_CRC_ERROR
  } gate_source_t;

  typedef enum int {
    PHASE_NONE,
    PHASE_ACTIVE,
    PHASE_HOLD,
    PHASE_SETTLE,
    PHASE_QUIET
  } gate_phase_t;

  gate_source_t gate_source             = GATE_NONE;
  gate_phase_t  gate_phase              = PHASE_NONE;
  int           gate_port               = 0;
  string        gate_step               = "";
  int           gate_changes            = 0;

  // words and notices that the block must have written, for the row gates
  int           ingress_words_written[4] = '{0, 0, 0, 0};
  int           free_notices_written[4]  = '{0, 0, 0, 0};
  int           link_words_sent         = 0;
  int           lock_falls              = 0;

  function automatic void clear_scoreboards();
    for (int p = 0; p < 4; p++) begin
      out_expected[p].delete();
      out_unacked[p].delete();
    end
    in_expected.delete();
  endfunction

endpackage
