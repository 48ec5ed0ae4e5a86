// CRC-32 advanced by one 32-bit word, lane 0 first
module crc32_word
  import istres_pkg::*;
(
  input  logic [31:0] crc_in,
  input  logic [31:0] data,
  output logic [31:0] crc_out
);

  // Each result bit is the XOR of a fixed set of the 64 input bits. We work
  // the sets out at elaboration so that synthesis sees 32 balanced XOR trees
  // instead of a 32-step serial chain.
  function automatic logic [63:0] input_mask(input int result_bit);
    logic [32*64-1:0] state;
    logic [63:0]      feedback;
    for (int position = 0; position < 32; position++) begin
      state[64*position +: 64] = 64'd1 << position;
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      feedback = state[63:0] ^ (64'd1 << (32 + bit_index));
      for (int position = 0; position < 31; position++) begin
        state[64*position +: 64] = state[64*(position + 1) +: 64] ^
                                   (CRC32_POLY_REFLECTED[position] ? feedback : 64'd0);
      end
      state[64*31 +: 64] = CRC32_POLY_REFLECTED[31] ? feedback : 64'd0;
    end
    return state[64*result_bit +: 64];
  endfunction

  for (genvar position = 0; position < 32; position++) begin : g_bit
    localparam logic [63:0] MASK = input_mask(position);
    assign crc_out[position] = ^(MASK & {data, crc_in});
  end

endmodule
