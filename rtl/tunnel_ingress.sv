// OUT and SETUP packets from the ingress FIFO into the retransmit ring
module tunnel_ingress
  import istres_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        drain,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_last,
  output logic        in_ready,

  input  logic        table_full,
  input  logic        write_taken,
  output logic        write_valid,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,

  output logic        commit,
  output logic [8:0]  commit_start,
  output logic [31:0] commit_trailer,
  output logic        mark_seen,
  output logic        bus_reset_seen,

  output logic        ingress_busy
);

  logic [8:0]  write_pointer;
  logic [8:0]  packet_start;
  logic        in_packet;
  logic        dropping;

  logic        buffer_valid;
  logic        buffer_trailer;
  logic [8:0]  buffer_address;
  logic [31:0] buffer_data;

  logic        buffer_drains;
  logic        start_ok;
  logic        pop;
  logic        keep;
  logic        good_trailer;
  logic        mark;
  logic        bus_reset_mark;

  // one-word buffer in front of the ring port
  assign write_valid    = buffer_valid & ~buffer_trailer;
  assign write_address  = buffer_address;
  assign write_data     = buffer_data;
  assign commit         = buffer_valid & buffer_trailer;
  assign commit_start   = buffer_address;
  assign commit_trailer = buffer_data;

  // A trailer leaves the buffer in one cycle, after the last payload word has
  // been written, so the frame is complete in the ring when it is committed.
  assign buffer_drains = buffer_trailer | write_taken;

  // New packets wait while the frame table is full, or while a commit is
  // still on its way to the table. A drain and a mark never wait, because
  // they commit nothing, so a bus reset is taken even with the table full.
  assign start_ok = in_packet | drain | (in_last & (mark | bus_reset_mark)) | ~(table_full | commit);

  assign in_ready = start_ok & (~buffer_valid | buffer_drains);
  assign pop      = in_valid & in_ready;

  // A packet that starts while the tunnel is disabled is dropped whole, and
  // so is every packet that a drain touches. A link loss drops nothing, since
  // no flush follows it. The flush mark is a trailer of
  // its own and ends the drain. The bus reset mark is one as well, and it
  // restarts the tunnel whether or not a drain is under way.
  assign mark           = in_data[TRAILER_KIND_LSB +: 2] == KIND_FLUSH_MARK;
  assign bus_reset_mark = in_data[TRAILER_KIND_LSB +: 2] == KIND_BUS_RESET;
  assign keep           = ~drain & (in_packet ? ~dropping : enable);
  assign good_trailer   = keep & ~mark & ~bus_reset_mark & ~in_data[TRAILER_BAD_BIT];
  assign mark_seen      = pop & in_last & mark;

  assign ingress_busy = buffer_valid | bus_reset_seen;

  // The restart comes one cycle after the pop, since the drain that it starts
  // feeds back into in_ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_reset_seen <= 1'b0;
    end else begin
      bus_reset_seen <= pop & in_last & bus_reset_mark;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      packet_start   <= '0;
      in_packet      <= 1'b0;
      dropping       <= 1'b0;
      buffer_valid   <= 1'b0;
      buffer_trailer <= 1'b0;
      buffer_address <= '0;
    end else if (pop && !in_last) begin
      in_packet      <= 1'b1;
      dropping       <= ~keep;
      buffer_valid   <= keep;
      buffer_trailer <= 1'b0;
      buffer_address <= write_pointer;
      if (keep) begin
        write_pointer <= write_pointer + 9'd1;
      end
    end else if (pop) begin
      in_packet      <= 1'b0;
      dropping       <= 1'b0;
      buffer_valid   <= good_trailer;
      buffer_trailer <= 1'b1;
      buffer_address <= packet_start;
      if (good_trailer) begin
        packet_start <= write_pointer;
      end else begin
        write_pointer <= packet_start;
      end
    end else if (buffer_drains) begin
      buffer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      buffer_data <= in_data;
    end
  end

endmodule
