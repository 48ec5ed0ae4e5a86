// Clock gate probes for test=gates, bound into the testbench top
`timescale 1ns/1ps

module clock_gate_probes;

  import istres_bench::*;

  // Every gate is named by its full path, so a gate that is missing or renamed stops the build.
  // The gates inside the proxies, the receiver and the register block and the FIFO row gates
  // are watched only with NEW_GATES defined.
  localparam int REGIONAL = 6;
`ifdef NEW_GATES
  localparam int GATES = 12;
`else
  localparam int GATES = REGIONAL;
`endif

  localparam int T0 = 0, T1 = 1, T2 = 2, T3 = 3, LINK = 4, REGS = 5;
  localparam int P0 = 6, RX = 10, BUS = 11;

  string name[12] = '{"u_clock_control.u_cg_tunnel0", "u_clock_control.u_cg_tunnel1",
                      "u_clock_control.u_cg_tunnel2", "u_clock_control.u_cg_tunnel3",
                      "u_clock_control.u_cg_link", "u_clock_control.u_cg_regs",
                      "u_proxy0.u_cg_proxy", "u_proxy1.u_cg_proxy", "u_proxy2.u_cg_proxy",
                      "u_proxy3.u_cg_proxy", "u_receiver.u_cg_receiver", "u_reg_block.u_cg_bus"};

  int edges[GATES];
  int core_edges;

  `define WATCH(index, path) \
    always @(posedge istres_utr_tb.dut.path.gated_clk) edges[index]++;

  `WATCH(0, u_clock_control.u_cg_tunnel0)
  `WATCH(1, u_clock_control.u_cg_tunnel1)
  `WATCH(2, u_clock_control.u_cg_tunnel2)
  `WATCH(3, u_clock_control.u_cg_tunnel3)
  `WATCH(4, u_clock_control.u_cg_link)
  `WATCH(5, u_clock_control.u_cg_regs)

  always @(posedge istres_utr_tb.core_clk)
    core_edges++;

  // FIFO row gates: ingress 0 to 3, slot-free 0 to 3, receive
  localparam int FIFOS = 9;
  localparam int RECEIVE = 8;
  int    depth[FIFOS] = '{32, 32, 32, 32, 4, 4, 4, 4, 32};
  string fifo_name[FIFOS] = '{"u_ingress_fifo0", "u_ingress_fifo1", "u_ingress_fifo2", "u_ingress_fifo3",
                              "u_free_fifo0", "u_free_fifo1", "u_free_fifo2", "u_free_fifo3",
                              "u_receiver.u_receive_fifo"};
  int    row_total[FIFOS];
  int    row_edges[FIFOS][32];
  real   row_last_ns[FIFOS];
  int    row_last[FIFOS];

`ifdef NEW_GATES
  `WATCH(6, u_proxy0.u_cg_proxy)
  `WATCH(7, u_proxy1.u_cg_proxy)
  `WATCH(8, u_proxy2.u_cg_proxy)
  `WATCH(9, u_proxy3.u_cg_proxy)
  `WATCH(10, u_receiver.u_cg_receiver)
  `WATCH(11, u_reg_block.u_cg_bus)

  // A row gate opens only in the cycle in which its word is written, so at most one row of a
  // FIFO passes any one edge.
  function automatic void row_edge(int fifo, int row);
    if (row_total[fifo] > 0 && row_last_ns[fifo] == $realtime && row_last[fifo] != row)
      fail($sformatf("rows %0d and %0d of %s open on the same edge", row_last[fifo], row, fifo_name[fifo]));
    row_last_ns[fifo] = $realtime;
    row_last[fifo]    = row;
    row_total[fifo]++;
    row_edges[fifo][row]++;
  endfunction

  for (genvar i = 0; i < 32; i++) begin : gen_wide
    always @(posedge istres_utr_tb.dut.u_ingress_fifo0.gen_row[i].u_cg_row.gated_clk) row_edge(0, i);
    always @(posedge istres_utr_tb.dut.u_ingress_fifo1.gen_row[i].u_cg_row.gated_clk) row_edge(1, i);
    always @(posedge istres_utr_tb.dut.u_ingress_fifo2.gen_row[i].u_cg_row.gated_clk) row_edge(2, i);
    always @(posedge istres_utr_tb.dut.u_ingress_fifo3.gen_row[i].u_cg_row.gated_clk) row_edge(3, i);
    always @(posedge istres_utr_tb.dut.u_receiver.u_receive_fifo.gen_row[i].u_cg_row.gated_clk) row_edge(RECEIVE, i);
  end

  for (genvar i = 0; i < 4; i++) begin : gen_narrow
    always @(posedge istres_utr_tb.dut.u_free_fifo0.gen_row[i].u_cg_row.gated_clk) row_edge(4, i);
    always @(posedge istres_utr_tb.dut.u_free_fifo1.gen_row[i].u_cg_row.gated_clk) row_edge(5, i);
    always @(posedge istres_utr_tb.dut.u_free_fifo2.gen_row[i].u_cg_row.gated_clk) row_edge(6, i);
    always @(posedge istres_utr_tb.dut.u_free_fifo3.gen_row[i].u_cg_row.gated_clk) row_edge(7, i);
  end

  // A pending transmit keeps the proxy's gate open: every utmi_clk edge with tx_valid high
  // must reach the transmitter, or it could not see tx_ready. Sampled on the falling edge,
  // where tx_valid holds the value that the next rising edge sees.
  logic [3:0] tx_valid;
  int         tx_edges[4];
  assign tx_valid = {istres_utr_tb.utmi_tx_valid[3], istres_utr_tb.utmi_tx_valid[2],
                     istres_utr_tb.utmi_tx_valid[1], istres_utr_tb.utmi_tx_valid[0]};

  always @(negedge istres_utr_tb.utmi_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (tx_edges[p] >= 0 && edges[P0 + p] == tx_edges[p])
        fail($sformatf("%s missed a utmi_clk edge with utmi%0d_tx_valid high", name[P0 + p], p));
      tx_edges[p] = tx_valid[p] ? edges[P0 + p] : -1;
    end
  end
`endif

  // Gates that the step's wake source must open (clock_control's table for the regional
  // gates, the proxy, receiver and register-block wake sources for the others). Other gates
  // may open as well.
  function automatic bit must_open(gate_source_t source, int port, int gate);
    int tunnel;
    int proxy;
    tunnel = T0 + port;
    proxy  = P0 + port;
    case (source)
      GATE_AHB_READ, GATE_AHB_WRITE:
        return gate == BUS;
      GATE_FORCE_ON:
        return gate == port || gate <= T3 || gate == REGS || gate == BUS;
      GATE_FORCE_OFF:
        return gate <= T3 || gate == REGS || gate == BUS;
      GATE_LINK_DOWN:
        return gate <= T3 || gate == BUS;
      GATE_LINK_UP:
        return gate <= T3 || gate == LINK || gate == RX || gate == BUS;
      GATE_OUT, GATE_IN:
        return gate == proxy || gate == tunnel || gate == LINK || gate == RX || gate == BUS;
      GATE_READ:
        return gate == proxy || gate == tunnel;
      GATE_LINE_STATE, GATE_RX_ACTIVE:
        return gate == proxy;
      GATE_THRU_IN:
        return gate == REGS || gate == LINK || gate == BUS;
      GATE_THRU_LINK:
        return gate == RX || gate == LINK || gate == REGS;
      GATE_CRC_ERROR:
        return gate == RX || gate == LINK || gate == tunnel || gate == BUS;
      default:
        return 0;
    endcase
  endfunction

  // phase bookkeeping
  gate_phase_t  phase;
  gate_source_t source;
  int           port;
  string        step;
  int           step_base[GATES];
  int           phase_base[GATES];
  int           core_base;
  int           row_base[FIFOS];
  int           row_base_quiet[FIFOS];
  int           ingress_base[4];
  int           free_base[4];
  int           link_base;
  int           lock_base;
  bit           started;
  int           steps_checked;
  int           quiet_checked;

  initial begin
    phase         = PHASE_NONE;
    started       = 0;
    steps_checked = 0;
    quiet_checked = 0;
    core_edges    = 0;
    foreach (edges[g])
      edges[g] = 0;
    foreach (row_total[f]) begin
      row_total[f]   = 0;
      row_last[f]    = -1;
      row_last_ns[f] = -1.0;
      foreach (row_edges[f][r])
        row_edges[f][r] = 0;
    end
`ifdef NEW_GATES
    foreach (tx_edges[p])
      tx_edges[p] = -1;
`endif
  end

  // Row writes since the first step against the words the block must have written.
  function automatic void rows_match();
`ifdef NEW_GATES
    for (int p = 0; p < 4; p++) begin
      if (row_total[p] - row_base[p] != ingress_words_written[p] - ingress_base[p])
        fail($sformatf("%s row gates passed %0d edges for %0d words written, after step \"%s\"", fifo_name[p],
                       row_total[p] - row_base[p], ingress_words_written[p] - ingress_base[p], step));
      if (row_total[4 + p] - row_base[4 + p] != free_notices_written[p] - free_base[p])
        fail($sformatf("%s row gates passed %0d edges for %0d slot-free notices, after step \"%s\"",
                       fifo_name[4 + p], row_total[4 + p] - row_base[4 + p], free_notices_written[p] - free_base[p],
                       step));
    end
    // each frame word from the far end, and the error entry of each loss of lock
    if (row_total[RECEIVE] - row_base[RECEIVE] != link_words_sent - link_base + lock_falls - lock_base)
      fail($sformatf("%s row gates passed %0d edges for %0d frame words and %0d losses of lock, after step \"%s\"",
                     fifo_name[RECEIVE], row_total[RECEIVE] - row_base[RECEIVE], link_words_sent - link_base,
                     lock_falls - lock_base, step));
`endif
  endfunction

  function automatic void phase_ends();
    case (phase)
      PHASE_HOLD:
        if (edges[port] - phase_base[port] != core_edges - core_base)
          fail($sformatf("%s passed %0d of %0d core_clk edges with its FORCE_ON bit set", name[port],
                         edges[port] - phase_base[port], core_edges - core_base));
      PHASE_SETTLE: begin
        if (source != GATE_NONE) begin
          for (int g = 0; g < GATES; g++)
            if (must_open(source, port, g) && edges[g] == step_base[g])
              fail($sformatf("%s did not open for step \"%s\"", name[g], step));
          steps_checked++;
        end
        if (started)
          rows_match();
      end
      PHASE_QUIET: begin
        for (int g = 0; g < GATES; g++)
          if (edges[g] != phase_base[g])
            fail($sformatf("%s passed %0d edges in the quiet window after step \"%s\"", name[g],
                           edges[g] - phase_base[g], step));
        for (int f = 0; f < FIFOS; f++)
          if (row_total[f] != row_base_quiet[f])
            fail($sformatf("%s row gates passed %0d edges in the quiet window after step \"%s\"", fifo_name[f],
                           row_total[f] - row_base_quiet[f], step));
        quiet_checked++;
      end
      default: ;
    endcase
  endfunction

  function automatic void phase_starts();
    phase  = gate_phase;
    source = gate_source;
    port   = gate_port;
    step   = gate_step;
    foreach (phase_base[g])
      phase_base[g] = edges[g];
    core_base = core_edges;
    foreach (row_base_quiet[f])
      row_base_quiet[f] = row_total[f];
    if (phase == PHASE_ACTIVE)
      foreach (step_base[g])
        step_base[g] = edges[g];
    // the count of written words starts with the first settled block
    if (!started && phase == PHASE_QUIET) begin
      started = 1;
      foreach (row_base[f])
        row_base[f] = row_total[f];
      foreach (ingress_base[p]) begin
        ingress_base[p] = ingress_words_written[p];
        free_base[p]    = free_notices_written[p];
      end
      link_base = link_words_sent;
      lock_base = lock_falls;
    end
  endfunction

  // Every row must have been written at least once by the end of the run.
  function automatic void run_ends();
`ifdef NEW_GATES
    for (int f = 0; f < FIFOS; f++)
      for (int r = 0; r < depth[f]; r++)
        if (row_edges[f][r] == 0)
          fail($sformatf("%s row %0d never opened", fifo_name[f], r));
`endif
    if (GATES > REGIONAL)
      $display("GATES CHECKED %0d steps, %0d quiet windows, %0d gates and the FIFO rows", steps_checked,
               quiet_checked, GATES);
    else
      $display("GATES CHECKED %0d steps, %0d quiet windows, %0d gates", steps_checked, quiet_checked, GATES);
  endfunction

  initial
    forever begin
      @(gate_changes);
      phase_ends();
      phase_starts();
      if (phase == PHASE_NONE && step == "end")
        run_ends();
    end

endmodule

bind istres_utr_tb clock_gate_probes u_clock_gate_probes ();
