package istres_pkg;

  // frame types (H0[31:28])
  localparam logic [3:0] FRAME_DATA       = 4'd1;
  localparam logic [3:0] FRAME_CONTROL    = 4'd2;
  localparam logic [3:0] FRAME_RESYNC     = 4'd3;
  localparam logic [3:0] FRAME_RESYNC_ACK = 4'd4;

  // header word 0
  localparam int H0_TYPE_LSB      = 28;
  localparam int H0_HOP_LSB       = 24;
  localparam int H0_TUNNEL_LSB    = 22;
  localparam int H0_NAK_BIT       = 21;
  localparam int H0_CLASS_BIT     = 20;
  localparam int H0_BUS_RESET_BIT = 19;
  localparam int H0_LENGTH_LSB    = 0;

  // header word 3, in a DATA frame from the far end: its acknowledgment count
  // when it built the frame
  localparam int H3_BUILT_ACK_LSB = 0;

  // header word 1
  localparam int H1_SEQ_LSB            = 24;
  localparam int H1_ACK_LSB            = 16;
  localparam int H1_CREDIT_GENERAL_LSB = 8;
  localparam int H1_CREDIT_EP0_LSB     = 0;

  // header word 2, USB transaction
  localparam int H2_ADDR_LSB     = 25;
  localparam int H2_ENDPOINT_LSB = 21;
  localparam int H2_DIR_BIT      = 20;
  localparam int H2_TOGGLE_BIT   = 19;
  localparam int H2_KIND_LSB     = 17;
  localparam int H2_COUNT_LSB    = 0;

  localparam logic [1:0] KIND_OUT   = 2'd0;
  localparam logic [1:0] KIND_SETUP = 2'd1;
  localparam logic [1:0] KIND_IN    = 2'd2;

  // ingress trailer kind that marks the proxy's flush point
  localparam logic [1:0] KIND_FLUSH_MARK = 2'd3;

  // ingress mark of a bus reset, a single trailer word like the flush mark.
  // IN never appears in a trailer, so its code is free here.
  localparam logic [1:0] KIND_BUS_RESET = 2'd2;

  localparam int HEADER_WORDS      = 5;
  localparam int MAX_PAYLOAD_WORDS = 128;

  // PCS words: a K character in lane 0 marks idle and start words
  localparam logic [31:0] PCS_IDLE_WORD  = 32'h0000_00BC;
  localparam logic [31:0] PCS_START_WORD = 32'h0000_00FB;
  localparam logic [3:0]  PCS_CTRL_K0    = 4'b0001;
  localparam logic [7:0]  PCS_SOF_BYTE   = 8'hFB;

  // CRC-32 (IEEE 802.3 polynomial, reflected, init all ones, final inversion)
  localparam logic [31:0] CRC32_POLY_REFLECTED = 32'hEDB8_8320;

  // ingress FIFO trailer (last word of each OUT or SETUP packet)
  localparam int TRAILER_KIND_LSB     = 30;
  localparam int TRAILER_BAD_BIT      = 29;
  localparam int TRAILER_ADDR_LSB     = 22;
  localparam int TRAILER_ENDPOINT_LSB = 18;
  localparam int TRAILER_TOGGLE_BIT   = 17;
  localparam int TRAILER_CONTEXT_LSB  = 12;
  localparam int TRAILER_COUNT_LSB    = 0;

  // notices from a tunnel to its proxy
  localparam int NOTICE_WIDTH = 26;
  localparam logic [1:0] NOTICE_SLOT_FILL = 2'd0;
  localparam logic [1:0] NOTICE_OUT_ACK   = 2'd1;
  localparam logic [1:0] NOTICE_FLUSH     = 2'd2;
  localparam logic [1:0] NOTICE_CREDIT    = 2'd3;
  localparam int NOTICE_TYPE_LSB     = 24;
  localparam int NOTICE_SLOT_LSB     = 22;
  localparam int NOTICE_ADDR_LSB     = 15;
  localparam int NOTICE_ENDPOINT_LSB = 11;
  localparam int NOTICE_CONTEXT_LSB  = 11;
  localparam int NOTICE_COUNT_LSB    = 0;
  localparam int NOTICE_CLASS_BIT    = 22;
  localparam int NOTICE_TOGGLE_BIT   = 10;

  // prefetch slots: slot 0 is kept for endpoint 0
  localparam int SLOTS      = 4;
  localparam int SLOT_WORDS = 128;

  // slot ageing: slot 0 is stale after this many ticks without a fill or
  // read, slots 1 to 3 after the SLOT_AGE register field
  localparam int SLOT_AGE_TICK_CYCLES = 65536;
  localparam int SLOT0_AGE_TICKS      = 2;

  // OUT frames a proxy may have outstanding in its tunnel
  localparam int MAX_OUT_FRAMES = 3;

  // proxy queue of packets on the link, one entry more than OUT may use so
  // that a SETUP always finds room
  localparam int OUT_QUEUE_ENTRIES = MAX_OUT_FRAMES + 1;

  // standard requests that move the toggles of a device
  localparam logic [1:0] REQUEST_NONE      = 2'd0;
  localparam logic [1:0] REQUEST_HALT      = 2'd1;
  localparam logic [1:0] REQUEST_CONFIG    = 2'd2;
  localparam logic [1:0] REQUEST_INTERFACE = 2'd3;

  // register reset values
  localparam logic [15:0] REPLAY_TIMEOUT_RESET = 16'd4096;
  localparam logic [7:0]  DRR_QUANTUM_RESET    = 8'd134;
  localparam logic [3:0]  FAR_HOP_RESET        = 4'd0;
  localparam logic [7:0]  SLOT_AGE_RESET       = 8'd255;

endpackage
