// Device side of the link states of one UTMI+ port: attach at full speed, bus
// reset, the high-speed detection handshake, suspend and resume. We watch
// line_state and rx_active and set the PHY's mode from registers, while one
// shared down-counter times whichever state is active and a short run counter
// filters the line. Everything here stays on the free utmi_clk.
module usb_link_state (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [1:0] line_state,
  input  logic       rx_active,

  // UTMI+ controls
  output logic [1:0] op_mode,
  output logic [1:0] xcvr_select,
  output logic       term_select,
  output logic       suspend_m,

  // to the proxy
  output logic       chirp,
  output logic       packets_on,
  output logic       bus_reset
);

  localparam logic [1:0] LINE_SE0 = 2'b00;
  localparam logic [1:0] LINE_J   = 2'b01;
  localparam logic [1:0] LINE_K   = 2'b10;

  localparam logic [1:0] OP_NORMAL = 2'b00;
  localparam logic [1:0] OP_CHIRP  = 2'b10;
  localparam logic [1:0] XCVR_HS   = 2'b00;
  localparam logic [1:0] XCVR_FS   = 2'b01;

  // counts at 60 MHz
  localparam int RESET_CYCLES      = 180;      // 3.0 us, TWTRSTFS at least 2.5 us
  localparam int HOST_CHIRP_CYCLES = 152;      // 2.53 us, TFILT 2.5 us with 1% for the clock
  localparam int HOST_CHIRP_RUNS   = 6;        // K J K J K J
  localparam int CHIRP_CYCLES      = 66_000;   // 1.1 ms, TUCH at least 1.0 ms
  localparam int HOST_CHIRP_WINDOW = 120_000;  // 2.0 ms, TWTFS 1.0 to 2.5 ms
  localparam int IDLE_CYCLES       = 180_600;  // 3.01 ms, TWTREV 3.0 to 3.125 ms with the clock's tolerance
  localparam int REVERT_CYCLES     = 7_500;    // 125 us, TWTRSTHS 100 to 875 us

  localparam int TIMER_WIDTH = $clog2(IDLE_CYCLES);
  localparam int RUN_WIDTH   = $clog2(RESET_CYCLES + 1);

  typedef enum logic [2:0] {
    ATTACHED_FS,
    CHIRP_K,
    WAIT_HOST_CHIRP,
    HS,
    REVERT,
    REVERT_SAMPLE,
    SUSPENDED,
    RESUME
  } link_state_t;

  link_state_t            state_q;
  link_state_t            state_next;
  logic [TIMER_WIDTH-1:0] timer_q;
  logic [TIMER_WIDTH-1:0] timer_start;
  logic                   timer_load;
  logic                   timer_done;
  logic [1:0]             line_last_q;
  logic [RUN_WIDTH-1:0]   run_q;
  logic [RUN_WIDTH-1:0]   run_next;
  logic [2:0]             host_chirps_q;
  logic                   same_line;
  logic                   reset_seen;
  logic                   resume_seen;
  logic                   host_chirp_seen;
  logic                   host_chirps_done;
  logic                   activity;

  // line runs
  // The run count saturates at RESET_CYCLES, and each event fires only in the
  // cycle its count is reached. An SE0 that outlasts the handshake of a
  // full-speed host is therefore not taken as a second reset.
  assign same_line = line_state == line_last_q;

  always_comb begin
    if (!same_line) begin
      run_next = RUN_WIDTH'(1);
    end else if (run_q == RUN_WIDTH'(RESET_CYCLES)) begin
      run_next = run_q;
    end else begin
      run_next = run_q + RUN_WIDTH'(1);
    end
  end

  assign reset_seen  = line_state == LINE_SE0 && run_next == RUN_WIDTH'(RESET_CYCLES) && run_q != run_next;
  assign resume_seen = line_state == LINE_K && run_next == RUN_WIDTH'(HOST_CHIRP_CYCLES);

  // host chirp sequence
  // Even counts expect K and odd counts J. A run of the wrong kind or a short
  // one is ignored.
  assign host_chirp_seen  = run_next == RUN_WIDTH'(HOST_CHIRP_CYCLES)
                            && line_state == (host_chirps_q[0] ? LINE_J : LINE_K);
  assign host_chirps_done = host_chirp_seen && host_chirps_q == 3'(HOST_CHIRP_RUNS - 1);

  assign activity   = rx_active || line_state != LINE_SE0;
  assign timer_done = timer_q == '0;

  // next state
  always_comb begin
    state_next = state_q;
    unique case (state_q)
      ATTACHED_FS: begin
        if (reset_seen) state_next = CHIRP_K;
      end
      CHIRP_K: begin
        if (timer_done) state_next = WAIT_HOST_CHIRP;
      end
      WAIT_HOST_CHIRP: begin
        if (host_chirps_done) begin
          state_next = HS;
        end else if (timer_done) begin
          state_next = ATTACHED_FS;
        end
      end
      HS: begin
        if (timer_done && !activity) state_next = REVERT;
      end
      REVERT: begin
        if (timer_done) state_next = REVERT_SAMPLE;
      end
      REVERT_SAMPLE: begin
        if (line_state == LINE_J) begin
          state_next = SUSPENDED;
        end else if (line_state == LINE_K) begin
          state_next = RESUME;
        end else if (reset_seen) begin
          state_next = CHIRP_K;
        end
      end
      SUSPENDED: begin
        if (reset_seen) begin
          state_next = CHIRP_K;
        end else if (resume_seen) begin
          state_next = RESUME;
        end
      end
      RESUME: begin
        if (line_state != LINE_K) state_next = HS;
      end
    endcase
  end

  // state timer
  always_comb begin
    unique case (state_next)
      CHIRP_K:         timer_start = TIMER_WIDTH'(CHIRP_CYCLES - 1);
      WAIT_HOST_CHIRP: timer_start = TIMER_WIDTH'(HOST_CHIRP_WINDOW - 1);
      HS:              timer_start = TIMER_WIDTH'(IDLE_CYCLES - 1);
      REVERT:          timer_start = TIMER_WIDTH'(REVERT_CYCLES - 1);
      default:         timer_start = '0;
    endcase
  end

  assign timer_load = state_next != state_q || (state_q == HS && activity);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_q <= '0;
    end else if (timer_load) begin
      timer_q <= timer_start;
    end else if (!timer_done) begin
      timer_q <= timer_q - TIMER_WIDTH'(1);
    end
  end

  // The SE0 count after a revert starts when the 125 us wait ends, not when
  // the SE0 began, so the run restarts on entering REVERT_SAMPLE.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_last_q   <= LINE_SE0;
      run_q         <= '0;
      host_chirps_q <= 3'd0;
    end else begin
      line_last_q <= line_state;
      if (state_next == REVERT_SAMPLE && state_q != REVERT_SAMPLE) begin
        run_q <= '0;
      end else begin
        run_q <= run_next;
      end
      if (state_q != WAIT_HOST_CHIRP) begin
        host_chirps_q <= 3'd0;
      end else if (host_chirp_seen) begin
        host_chirps_q <= host_chirps_q + 3'd1;
      end
    end
  end

  // state and outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= ATTACHED_FS;
      op_mode     <= OP_NORMAL;
      xcvr_select <= XCVR_FS;
      term_select <= 1'b1;
      suspend_m   <= 1'b1;
      chirp       <= 1'b0;
      packets_on  <= 1'b1;
      bus_reset   <= 1'b0;
    end else begin
      state_q     <= state_next;
      op_mode     <= (state_next == CHIRP_K || state_next == WAIT_HOST_CHIRP) ? OP_CHIRP : OP_NORMAL;
      xcvr_select <= (state_next == CHIRP_K || state_next == WAIT_HOST_CHIRP || state_next == HS) ? XCVR_HS : XCVR_FS;
      term_select <= state_next != HS;
      suspend_m   <= state_next != SUSPENDED;
      chirp       <= state_next == CHIRP_K;
      packets_on  <= state_next == ATTACHED_FS || state_next == HS;
      bus_reset   <= state_next == CHIRP_K && state_q != CHIRP_K;
    end
  end

endmodule
