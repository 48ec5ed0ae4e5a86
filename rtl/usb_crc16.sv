// USB data CRC16, one byte per step, reflected (bit 0 of the byte first)
module usb_crc16 (
  input  logic [15:0] crc,
  input  logic [7:0]  data,
  output logic [15:0] next
);

  localparam logic [15:0] POLY_REFLECTED = 16'hA001;

  function automatic logic [15:0] step(input logic [15:0] value, input logic [7:0] bits);
    logic [15:0] result;
    result = value;
    for (int i = 0; i < 8; i++) begin
      result = {1'b0, result[15:1]} ^ ({16{result[0] ^ bits[i]}} & POLY_REFLECTED);
    end
    return result;
  endfunction

  assign next = step(crc, data);

endmodule
