// Dual-clock FIFO with words in write-domain flops, qualified by Gray pointers
// that cross through four-stage synchronisers on the ungated clock of each
// side, so a stopped region still learns of new data. A 32-word FIFO reads
// through registered one-hot word selects instead of a pointer-driven mux.
// Each side is reset by its own domain only, and the crossing_reset halves
// that clear and block it for the other domain's reset sit outside, because
// the FIFOs of one port slice share them.
module async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 3,
  parameter bit ROW_GATES  = 1'b0
) (
  // unused without ROW_GATES
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             test_enable,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic             wr_clk,
  input  logic             wr_sync_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,
  input  logic             wr_block,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,

  input  logic             rd_clk,
  input  logic             rd_sync_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  input  logic             rd_block,
  input  logic             rd_reset_wake,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  output logic             rd_wake
);

  localparam int DEPTH      = 2 ** DEPTH_LOG2;
  localparam int PTR        = DEPTH_LOG2 + 1;
  localparam int STAGES     = 4;
  localparam int GATED_ROWS = ROW_GATES ? DEPTH : 0;

  // One register of word selects sits next to the storage, and the resizer
  // splits its 33 AND terms into buffered groups within the kit's fanout of 8.
  // Each further copy would cost 32 scan flops, which the floorplan has no
  // room for.
  localparam bit ONE_HOT_READ = (DEPTH == 32);
  localparam int COPIES       = 1;
  localparam int COPY_BITS    = (WIDTH + COPIES - 1) / COPIES;

  // A packed array, because Yosys reads an unpacked one as a memory and
  // cannot map a memory with a write clock per row.
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic           push;
  logic [PTR-1:0] wr_binary;
  logic [PTR-1:0] wr_binary_next;
  logic [PTR-1:0] wr_gray;
  logic [PTR-1:0] wr_gray_next;
  logic [PTR-1:0] rd_gray_synced;
  logic [PTR-1:0] full_pattern;
  logic           wr_ready_q;

  logic           pop;
  logic [PTR-1:0] rd_binary;
  logic [PTR-1:0] rd_binary_next;
  logic [PTR-1:0] rd_gray;
  logic [PTR-1:0] wr_gray_synced;

  // write side
  assign wr_ready       = wr_ready_q & ~wr_block;
  assign push           = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + PTR'(push);
  assign wr_gray_next   = wr_binary_next ^ (wr_binary_next >> 1);

  // Full when the writer is one lap ahead: the two top Gray bits differ.
  assign full_pattern = {~rd_gray_synced[PTR-1:PTR-2], rd_gray_synced[PTR-3:0]};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary  <= '0;
      wr_gray    <= '0;
      wr_ready_q <= 1'b0;
    end else if (wr_clear) begin
      wr_binary  <= '0;
      wr_gray    <= '0;
      wr_ready_q <= 1'b0;
    end else begin
      wr_binary  <= wr_binary_next;
      wr_gray    <= wr_gray_next;
      wr_ready_q <= (wr_gray_next != full_pattern);
    end
  end

  // storage
  // With ROW_GATES each word is written on a clock of its own, gated by its
  // write strobe, in place of an enable mux on every bit.
  for (genvar row = 0; row < GATED_ROWS; row++) begin : gen_row
    logic row_write;
    logic row_clk;

    assign row_write = push && (wr_binary[DEPTH_LOG2-1:0] == DEPTH_LOG2'(row));

    clock_gate u_cg_row (
      .clk         (wr_clk),
      .enable      (row_write),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      storage[row] <= wr_data;
    end
  end

  if (!ROW_GATES) begin : gen_enable
    always_ff @(posedge wr_clk) begin
      if (push) begin
        storage[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
      end
    end
  end

  cdc_sync #(
    .WIDTH  (PTR),
    .STAGES (STAGES)
  ) u_rd_gray_sync (
    .clk   (wr_sync_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  // read side
  cdc_sync #(
    .WIDTH  (PTR),
    .STAGES (STAGES)
  ) u_wr_gray_sync (
    .clk   (rd_sync_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  assign rd_valid       = (wr_gray_synced != rd_gray) & ~rd_block;
  assign pop            = rd_valid & rd_ready;
  assign rd_binary_next = rd_binary + PTR'(pop);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_clear) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // read mux
  // The select registers follow the next read pointer, clear included, so
  // rd_data always equals storage[rd_binary].
  if (ONE_HOT_READ) begin : gen_one_hot
    logic [DEPTH_LOG2-1:0] select_index;
    logic [DEPTH-1:0]      select_next;

    assign select_index = rd_clear ? '0 : rd_binary_next[DEPTH_LOG2-1:0];
    assign select_next  = DEPTH'(1) << select_index;

    for (genvar copy = 0; copy < COPIES; copy++) begin : gen_copy
      localparam int LOW  = copy * COPY_BITS;
      localparam int HIGH = ((LOW + COPY_BITS < WIDTH) ? LOW + COPY_BITS : WIDTH) - 1;

      logic [DEPTH-1:0]           select;
      logic [DEPTH-1:0][HIGH:LOW] term;
      logic [HIGH:LOW]            part;

      // keep: the copies are equal, and synthesis would merge them otherwise
      (* keep *)
      always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
          select <= DEPTH'(1);
        end else begin
          select <= select_next;
        end
      end

      for (genvar row = 0; row < DEPTH; row++) begin : gen_term
        assign term[row] = storage[row][HIGH:LOW] & {(HIGH - LOW + 1){select[row]}};
      end

      always_comb begin
        part = '0;
        for (int row = 0; row < DEPTH; row++) begin
          part |= term[row];
        end
      end

      assign rd_data[HIGH:LOW] = part;
    end
  end else begin : gen_index
    assign rd_data = storage[rd_binary[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge rd_sync_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_wake <= 1'b0;
    end else begin
      rd_wake <= rd_valid | rd_reset_wake;
    end
  end

endmodule
