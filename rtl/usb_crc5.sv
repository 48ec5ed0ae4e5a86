// USB token CRC5 check over address, endpoint and the received CRC field
module usb_crc5 (
  input  logic [15:0] token,
  output logic        good
);

  localparam logic [4:0] POLY_REFLECTED = 5'h14;

  // 0b01100 in bit-reversed form
  localparam logic [4:0] RESIDUAL = 5'b00110;

  function automatic logic [4:0] remainder(input logic [15:0] bits);
    logic [4:0] crc;
    crc = 5'h1F;
    for (int i = 0; i < 16; i++) begin
      crc = {1'b0, crc[4:1]} ^ ({5{crc[0] ^ bits[i]}} & POLY_REFLECTED);
    end
    return crc;
  endfunction

  assign good = remainder(token) == RESIDUAL;

endmodule
