// USB data CRC16, one byte per step, reflected (bit 0 of the byte first)
module usb_crc16 (
  input  logic [15:0] crc,
  input  logic [7:0]  data,
  output logic [15:0] next
);

  localparam logic [15:0] POLY_REFLECTED = 16'hA001;

  always_comb begin
    next = crc;
    for (int i = 0; i < 8; i++) begin
      next = {1'b0, next[15:1]} ^ ({16{next[0] ^ data[i]}} & POLY_REFLECTED);
    end
  end

endmodule
