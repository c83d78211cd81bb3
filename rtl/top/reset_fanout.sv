// Reset synchronizer and fan-out register

module reset_fanout (
  input  logic clk,
  input  logic rst_n,
  output logic rst_out_n
);

  logic sync_rst_n;

  reset_sync u_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .sync_rst_n(sync_rst_n)
  );

  always_ff @(posedge clk) begin
    rst_out_n <= sync_rst_n;
  end

endmodule
