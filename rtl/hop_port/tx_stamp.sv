// CRC stamp and link output (TX3)

module tx_stamp
  import router_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [CREDIT_HI:0]   tx_word,
  input  logic                 tx_zero,
  output logic [WORD_BITS-1:0] link_tx_word
);

  logic [15:0] crc;

  crc16_144 u_crc (
    .data (tx_word),
    .crc  (crc)
  );

  // Send all zeros while the link is held in reset
  always_ff @(posedge clk) begin
    if (!rst_n || tx_zero) begin
      link_tx_word <= '0;
    end else begin
      link_tx_word <= {crc, tx_word};
    end
  end

endmodule
