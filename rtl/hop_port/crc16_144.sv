// CRC-16 over a 144-bit word

module crc16_144 (
  input  logic [143:0] data,
  output logic [15:0]  crc
);

  localparam int DATA_BITS = 144;
  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  localparam int ROW_BITS = DATA_BITS + 1;

  // Bit DATA_BITS of each row is the term from the 0xFFFF initial value.
  typedef logic [16*ROW_BITS-1:0] crc_matrix_t;

  // Shift the data in symbolically, bit 143 first, to get each CRC bit as a parity mask.
  function automatic crc_matrix_t crc_matrix();
    crc_matrix_t state;
    crc_matrix_t next_state;
    logic [ROW_BITS-1:0] feedback;
    state = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      state[bit_index*ROW_BITS+DATA_BITS] = 1'b1;
    end
    for (int data_index = DATA_BITS - 1; data_index >= 0; data_index--) begin
      feedback = state[15*ROW_BITS +: ROW_BITS];
      feedback[data_index] = !feedback[data_index];
      next_state[0 +: ROW_BITS] = feedback;
      for (int bit_index = 1; bit_index < 16; bit_index++) begin
        next_state[bit_index*ROW_BITS +: ROW_BITS] = state[(bit_index-1)*ROW_BITS +: ROW_BITS];
        if (POLYNOMIAL[bit_index]) begin
          next_state[bit_index*ROW_BITS +: ROW_BITS] = state[(bit_index-1)*ROW_BITS +: ROW_BITS] ^ feedback;
        end
      end
      state = next_state;
    end
    return state;
  endfunction

  localparam crc_matrix_t MATRIX = crc_matrix();

  // Reduce each mask as a balanced parity tree
  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      crc[bit_index] = (^(data & MATRIX[bit_index*ROW_BITS +: DATA_BITS])) ^ MATRIX[bit_index*ROW_BITS+DATA_BITS];
    end
  end

endmodule
