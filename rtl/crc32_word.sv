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
  function automatic logic [31:0][63:0] step_masks();
    logic [31:0][63:0] state;
    logic [63:0]       feedback;
    for (int position = 0; position < 32; position++) begin
      state[position] = 64'd1 << position;
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      feedback = state[0] ^ (64'd1 << (32 + bit_index));
      for (int position = 0; position < 31; position++) begin
        state[position] = state[position + 1] ^ (CRC32_POLY_REFLECTED[position] ? feedback : 64'd0);
      end
      state[31] = CRC32_POLY_REFLECTED[31] ? feedback : 64'd0;
    end
    return state;
  endfunction

  localparam logic [31:0][63:0] MASKS = step_masks();

  always_comb begin
    for (int position = 0; position < 32; position++) begin
      crc_out[position] = ^(MASKS[position] & {data, crc_in});
    end
  end

endmodule
