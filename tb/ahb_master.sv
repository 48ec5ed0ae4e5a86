// AHB-Lite master, the only one on the bus
`timescale 1ns/1ps

module ahb_master (
  input  logic        clk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  import istres_bench::*;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  initial begin
    hsel   = 0;
    haddr  = 0;
    htrans = HTRANS_IDLE;
    hwrite = 0;
    hsize  = 3'd2;
    hwdata = 0;
  end

  bit busy;
  initial busy = 0;

  // Drives change 100 ps after the rising edge. A task resumed at the edge and an NBA from
  // it can reach the slave's flops at that same edge in Verilator, a cycle early.
  task automatic drive_edge();
    @(posedge clk);
    #0.1;
  endtask

  // Back-to-back transfers: each address phase goes out while the previous transfer is in
  // its data phase. waits counts the data-phase cycles with hreadyout low.
  task automatic run(input logic [11:0] address[$], input bit write[$], input logic [2:0] size[$],
                     input logic [31:0] data[$], output logic [31:0] rdata[$], output bit error[$],
                     output int waits[$], input bit first_edge_now = 0);
    int n;
    int issued;
    int data_phase;
    int done;
    bit error_first;
    bit ready_now;
    bit resp_now;
    logic [31:0] data_now;
    n = address.size();
    rdata.delete();
    error.delete();
    waits.delete();
    for (int i = 0; i < n; i++) begin
      rdata.push_back(0);
      error.push_back(0);
      waits.push_back(0);
    end
    while (busy)
      @(posedge clk);
    busy = 1;
    if (!first_edge_now)
      drive_edge();
    hsel   = 1'b1;
    haddr  = address[0];
    htrans = HTRANS_NONSEQ;
    hwrite = write[0];
    hsize  = size[0];
    issued      = 1;
    data_phase  = -1;
    done        = 0;
    error_first = 0;
    while (done < n) begin
      // sample at the falling edge: a task resumed at the rising edge may already see the
      // slave's next state in Verilator
      @(negedge clk);
      ready_now = hreadyout;
      resp_now  = hresp;
      data_now  = hrdata;
      drive_edge();
      if (ready_now) begin
        if (data_phase >= 0) begin
          rdata[data_phase] = data_now;
          error[data_phase] = resp_now;
          if (resp_now && !error_first)
            fail($sformatf("AHB ERROR for address %03x without its first cycle", address[data_phase]));
          done++;
        end
        error_first = 0;
        data_phase = issued - 1;
        if (issued < n + 1 && data_phase < n) begin
          if (write[data_phase])
            hwdata = data[data_phase];
        end
        else
          data_phase = -1;
        if (issued < n) begin
          hsel   = 1'b1;
          haddr  = address[issued];
          htrans = HTRANS_NONSEQ;
          hwrite = write[issued];
          hsize  = size[issued];
          issued++;
        end
        else begin
          hsel   = 1'b0;
          htrans = HTRANS_IDLE;
          hwrite = 1'b0;
          issued = n + 1;
        end
      end
      else begin
        if (data_phase >= 0)
          waits[data_phase]++;
        if (resp_now)
          error_first = 1;
        else if (error_first)
          fail("AHB hresp fell between the two cycles of an ERROR response");
      end
    end
    busy = 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata[$];
    bit          error[$];
    int          waits[$];
    run({address}, {1'b1}, {3'd2}, {value}, rdata, error, waits);
    if (error[0])
      fail($sformatf("AHB write to %03x gave ERROR", address));
    if (waits[0] != 0)
      fail($sformatf("AHB write to %03x took %0d wait states", address, waits[0]));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value);
    logic [31:0] rdata[$];
    bit          error[$];
    int          waits[$];
    run({address}, {1'b0}, {3'd2}, {32'h0}, rdata, error, waits);
    if (error[0])
      fail($sformatf("AHB read of %03x gave ERROR", address));
    if (waits[0] != 0)
      fail($sformatf("AHB read of %03x took %0d wait states", address, waits[0]));
    value = rdata[0];
  endtask

  // one access that must end in the two-cycle ERROR response
  task automatic expect_error(input logic [11:0] address, input bit is_write, input logic [2:0] size);
    logic [31:0] rdata[$];
    bit          error[$];
    int          waits[$];
    run({address}, {is_write}, {size}, {32'h0}, rdata, error, waits);
    if (!error[0])
      fail($sformatf("AHB %s of %03x with hsize %0d was not answered ERROR", is_write ? "write" : "read",
                     address, size));
    else if (waits[0] != 1)
      fail($sformatf("AHB ERROR response to %03x took %0d cycles, not two", address, waits[0] + 1));
  endtask

endmodule
