// Replay buffer

module replay_buffer
  import router_pkg::*;
(
  input  logic                 clk,
  input  logic                 write_enable,
  input  logic [5:0]           write_address,
  input  logic [FLIT_BITS-1:0] write_flit,
  input  logic [2:0]           write_credit,
  input  logic                 read_enable,
  input  logic [5:0]           read_address,
  output logic [FLIT_BITS-1:0] read_flit,
  output logic [2:0]           read_credit
);

  localparam int HALF_BITS = FLIT_BITS / 2;

  logic [63:0][2:0] credit_code;

  // Keep flits in the two macros
  sram_1r1w_64x64 u_flit_low (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_flit[HALF_BITS-1:0]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_flit[HALF_BITS-1:0])
  );

  sram_1r1w_64x64 u_flit_high (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_flit[FLIT_BITS-1:HALF_BITS]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_flit[FLIT_BITS-1:HALF_BITS])
  );

  // Keep credit codes in registers, read with the same latency as the macros
  always_ff @(posedge clk) begin
    if (write_enable) begin
      credit_code[write_address] <= write_credit;
    end
    if (read_enable) begin
      read_credit <= credit_code[read_address];
    end
  end

endmodule
